.. ---------------------------------------------------------------
.. 13_slice_cts_route.rst  slice clock tree and global route
.. ---------------------------------------------------------------

=========================================
Run 13: Slice Clock Tree, Stopped at Hold
=========================================

1. Result
=========

The clock tree stage (``flow/5_cts.tcl``, ``make slice-cts``) was run on
the placement of run 10b, with the same RTL, SDC and placement scripts, in
a build folder of its own and on four threads. The tree was built, the
memories were tapped as planned and setup was repaired, but hold repair did
not converge. It stopped at the resizer's buffer limit with 11,360 hold
buffers and 54 ps still missing, and the slice tree misses both of its
clock targets. Global route was started once on this database to try
the stage and had not finished after 29 minutes, so it was stopped.
Detailed routing was not run.

.. code-block:: text

   [INFO RSZ-0046] Found 11245 endpoints with hold violations.
           0 |       0 |       0 |  0 |    +0.0% | -88.432 | -84804.969 | u_intake.db_entry[44]_reg/D
       final |       0 |   11360 |  0 |    +4.4% | -54.352 | -22194.324 | u_icrc.state_valid_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11360 hold buffers.

The tree figures at the slow corner, taken after the memories were tapped
and before repair, are compared with the specification's limits in the
following table. Arrivals are the rising clock edge at each pin, with the
5% late derate, and insertion counts from the root buffer's input.

.. table:: Slice clock tree at the slow corner

   ==============================  ==============  ==============
   Figure                          Run 13          Limit
   ==============================  ==============  ==============
   Root buffer input (ps)          22.6
   Earliest flop (ps)              337.5
   Latest flop (ps)                422.6
   Insertion, pin to flop (ps)     400.1           270
   Skew over 15,932 flops (ps)     85.2            80
   Staging bank lead (ps)          50.6 to 68.2    about 60
   Context and token RAM lead (ps) 2.3 and 3.7     0
   ==============================  ==============  ==============

2. Clock tree
=============

The SRAM clock pins are taken off the clock before the tree is built and
hung on it afterwards, because the tree builder otherwise balances the
macros as a tree of their own. Each memory gets a ``BUFx4`` at its pin fed
from the nearest ungated tree net whose driver arrives one tap delay ahead
of the aim, with up to four tries in which the tap delay is measured
again. The four staging banks landed 51 to 68 ps ahead of the mean flop
arrival, and the context and token RAMs within 4 ps of it. A first try
that joined the pins straight to an upper tree net loaded those nets with
long wires. It left the memories 54 to 125 ps late and widened the flop
skew to 119 ps, so the tap buffers stayed.

The tree is deep because the slice has 317 clock gates (``txs_clock_gate``
in the CSR words, queue-pair producer indices, staging write queues,
scheduler and aligner). The tree builder drives the gates as macros on
their own tree of four to five levels and builds two to three more levels
under each gate. The path from the pin to a gated flop is then seven to
nine buffers and a gate, about 400 ps at SS and 0.63 V. The builder added
2,258 clock buffers, 56 of them delay buffers that balance the ungated
flops against the gated ones.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 317 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1680 sinks.
   [INFO CTS-0098] Clock net "clk_core"
   [INFO CTS-0101]  Average sink wire length 183.07 um
   [INFO CTS-0102]  Path depth 4 - 5
   [INFO FLW-0050] 15932 flops on 2633 tree nets, arrival 337.5 to 422.6 ps, mean 384.4 ps

3. Hold
=======

With 85 ps of skew, the 5% early and late derates over about 400 ps of
tree and no reconvergence credit in the report, short paths between flops
on different branches miss hold by up to 88 ps at the slow corner. Most of
them are scan links, which join a flop's ``QN`` straight to the next
``SI``. The input ports miss as well, because their minimum delay of 0
counts from the early mean arrival (360 ps) while the intake flops are
clocked at up to 418 ps. The worst path after repair is shown below.

.. code-block:: text

   299.2  299.2   clock network delay (propagated)
    53.8  353.1 v u_icrc.state_data[92]_reg/QN (SDFHx1_ASAP7_75t_L)
    30.4  383.4 v hold405/Y (BUFx2_ASAP7_75t_R)
   419.3  419.3   clock network delay (propagated)
     0.0  427.3   clock reconvergence pessimism
    10.5  437.9   library hold time
          -54.4   slack (VIOLATED)

Hold buffers are not the fix. The tree must be made shallower and
narrower, for example by giving the gates a wider drive and clustering
their sinks so that a gate drives its flops in one or two levels, or by
merging gates that share an enable. The scan chains can also be ordered by
clock branch so that a link stays inside one gate's flops.

4. Figures
==========

The figures of the placement and of the clock tree stage are shown in the
following table (both corners loaded, placement parasitics, worst of the
two corners).

.. table:: Slice before and after the clock tree

   ==========================  ==============  ==============
   Figure                      Run 10b         Run 13
   ==========================  ==============  ==============
   Clock                       ideal           propagated
   Setup WNS (ps)              +4.5            +21.6
   Setup TNS (ps)              0               0
   Hold WNS (ps)               -9.9            -54.4
   Standard cells              57,073          71,974
   Cell area (um2)             10,005          11,471
   Utilization                 54.5%           59.0%
   SLVT share                  0.1%            0.5%
   ==========================  ==============  ==============

A fresh session on the written database, with the SDC read after the
placement parasitics, gives +13.9 ps of setup and -63.1 ps of hold. The
port budgets then count from a mean arrival of 370.1 ps, where the stage
had read 360.1 ps before repair. Of the 1,997 hold misses in that session,
1,036 are the completion input words of ``u_staging`` (worst -78 ps) and
894 are scan links.

Setup was repaired from -158 ps, where the worst endpoint was the enable
of the fetch unit's clock gate (``u_fetch.u_build_gate.u_icg/ENA``),
which is clocked early because it sits ahead of its flops. The stage took
1,015 s, of which the memory taps took about 6 minutes.

5. Global route
===============

The global route stage (``flow/6_groute.tcl``) ran on the clock tree
database on four threads for 29 minutes with up to 50 congestion
iterations and was stopped before it ended. Its output had been captured
for counting, so the log holds none of the router's lines and no
overflow figure. The stage now writes the router's output to its log and
counts overflow as the entries of the congestion report. The 11,360 hold
buffers raised the cell count by a quarter, and the run is likely to be
shorter once the tree is fixed and they are gone.

6. Not checked
==============

Global route gave no figures, and detailed routing (``flow/7_route.tcl``)
was not run, so there are no overflow count, router violations, routed
slack or GDS. Neither stage has completed a run. The SRAM paths rest on typical-only Liberty with the flow
SDC's 10% derate, so their figures are estimates. Skew and insertion were
measured with the flow's own arrival query at the slow corner and were not
taken through sign-off. The clock tree stage was run before two small
edits of its script (an unused table removed and a comment joined), so a
rerun is needed before its database matches the committed script.
