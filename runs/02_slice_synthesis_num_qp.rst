.. ---------------------------------------------------------------
.. 02_slice_synthesis_num_qp.rst  slice size at NUM_QP 256 and 128
.. ---------------------------------------------------------------

=========================================
Run 02: Slice Synthesis at Two Sizes
=========================================

1. Result
=========

The slice RTL was synthesized at ``NUM_QP`` = 256 and 128 with the same
sources and scripts (``make synth-slice NUM_QP=...``). Both runs map to
LVT cells at the slow corner with a 1,111 ps target. The figures are shown
in the following table. Cell counts leave out the six SRAM macros, and
areas are standard cells only, before the scan swap.

.. table:: Slice synthesis

   ==========================  ==============  ==============
   Figure                      NUM_QP = 256    NUM_QP = 128
   ==========================  ==============  ==============
   Standard cells              69,784          58,473
   Flip-flops                  19,063          15,727
   Clock gates (ICGx1)         444             316
   Cell area (um2)             10,338          8,576
   Run time                    113 s           99 s
   ==========================  ==============  ==============

2. Diagnosis
============

Both sizes are well above the planned 26,000 cells, and ``NUM_QP`` = 128
is the nearer. Flip-flops are named after their registers, so the count for
each unit is read from the netlist, as in the following table.

.. table:: Flip-flops by unit

   ================  ==============  ==============
   Unit              NUM_QP = 256    NUM_QP = 128
   ================  ==============  ==============
   ``u_qp_state``    5,697           2,873
   ``u_fetch``       3,853           3,853
   ``u_staging``     2,348           2,348
   ``u_csr``         1,664           1,664
   ``u_picker``      1,061           549
   ``u_icrc``        978             978
   ``u_aligner``     813             813
   ``u_intake``      411             411
   ``u_hdr_gen``     330             330
   others            1,908           1,908
   ================  ==============  ==============

Only the queue-pair state and the picker scale with ``NUM_QP``. The fetch
unit (64 line states and a descriptor queue) and the CSR block (16-entry
destination table and the staging registers) hold more flops than the
plan's estimate, and the logic between flops adds about 2.7 cells a flop.

3. Consequence
==============

The slice outline was sized from the ``NUM_QP`` = 256 netlist (run 03),
because that is the RTL's default. A change of the default is an RTL
decision and would shrink the outline by about 10%.
