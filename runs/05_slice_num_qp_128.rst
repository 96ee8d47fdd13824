.. ---------------------------------------------------------------
.. 05_slice_num_qp_128.rst  slice outline for NUM_QP 128
.. ---------------------------------------------------------------

=====================================
Run 05: Slice Outline at NUM_QP 128
=====================================

1. Result
=========

The RTL's default moved to ``NUM_QP`` = 128 after run 02, so the flow now
passes ``NUM_QP`` to synthesis only when it is given on make's command line
and otherwise builds the RTL's default. The outline of run 03 would have
placed the smaller netlist at about 47%, so it was derived again.

2. Outline
==========

Run 04 showed that removing the synthesis buffers and adding the trees
almost cancel, and the placed cell area came out 1% above the synthesized
area plus the scan swap. At ``NUM_QP`` = 128 that is 8,576 um2 plus 1,146
um2 for 15,727 scan flops plus 1%, about 9,820 um2. With 110 um2 of taps
and 7,980 um2 of macros, 54% needs 33,170 um2 of core. At 2:1 that is 477
rows (128.79 um) by 4,770 sites (257.58 um), and the die is 259.74 x 130.95
um. The bank gap is 35.2 um.

3. Figures
==========

The placed slice compares with run 04 as follows (slow corner, placement
parasitics, ideal clocks).

.. table:: Slice placement at both sizes

   ==========================  ==============  ==============
   Figure                      NUM_QP = 256    NUM_QP = 128
   ==========================  ==============  ==============
   Die (um)                    278.64 x 140.67 259.74 x 130.95
   Standard cells              67,054          56,451
   Cell area (um2)             11,853          9,860
   Utilization                 52.1%           54.1%
   Setup WNS (ps)              -351.1          -332.4
   Setup TNS (ps)              -54,266         -47,760
   Hold WNS (ps)               -10.7           -11.8
   SLVT share                  0%              0%
   ==========================  ==============  ==============

The failing endpoints fall in the same units as in run 04, listed in the
following table.

.. table:: Failing endpoints at NUM_QP 128

   ==========================  ==========  ==============
   Endpoints                   Count       Worst (ps)
   ==========================  ==========  ==============
   ``u_fetch``                 171         -332.4
   ``u_icrc``                  89          -307.5
   slice top level             184         -277.0
   ``u_ctx_ram`` pins          128         -120.6
   ``u_picker``                4           -80.3
   ``u_tok_ram`` pins          32          -56.4
   ==========================  ==========  ==============

``make ci-place`` passed on this database in 43 s after the stages, and the
project's floorplan check passed every target (utilization 53.2% at global
placement). Hold is shown with ideal clocks and is not meaningful before
the clock tree.
