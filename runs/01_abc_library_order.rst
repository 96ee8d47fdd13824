.. ---------------------------------------------------------------
.. 01_abc_library_order.rst  synthesis stopped in ABC
.. ---------------------------------------------------------------

==================================
Run 01: Synthesis Stopped in ABC
==================================

1. Result
=========

The first synthesis runs of the slice stopped in technology mapping. Yosys
reported the following line and wrote no netlist.

.. code-block:: text

   15.1. Extracting gate netlist of module `\txs_slice' to `<abc-temp-dir>/input.blif'..
   ERROR: ABC failed with status B

2. Cause
========

ABC was rerun by hand on the saved input with the Liberty files in
different orders. It crashed whenever the INVBUF library came first, which
was the order of the kit's own lists. The merged library that ABC builds is smaller with INVBUF
first (596,522 bytes against 655,508), so the header of the first file
decides what the merge keeps. The crash does not depend on the design.

3. Fix
======

``flow/kit.tcl`` lists the SIMPLE library first. ``flow/1_synth.tcl`` also
gives ABC only the combinational libraries, because flops are mapped before
it by ``dfflibmap``. The outcomes are shown in the following table.

.. table:: Library order and ABC outcome

   ===============================  ===================  ===============
   Order passed to ABC              Sequential library   Outcome
   ===============================  ===================  ===============
   INVBUF, SIMPLE, AO, OA           no                   status B
   INVBUF, SIMPLE, AO, OA           yes                  status B
   SIMPLE, INVBUF, AO, OA           yes                  mapped
   SIMPLE, INVBUF, AO, OA           no                   mapped
   ===============================  ===================  ===============

The cause inside ABC was not traced further.
