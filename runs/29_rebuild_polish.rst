.. ---------------------------------------------------------------
.. 29_rebuild_polish.rst  rebuild on a new machine, polish stage probe
.. ---------------------------------------------------------------

=====================================================================
Run 29: Both Levels Rebuilt to Their Route Stage, a Router Polish Probe
=====================================================================

Short excerpts of the runs' reports are kept beside this record as
``29_reports.txt``, and its rows in ``runs.csv`` are 29a to 29i. Run 29 started on a new machine
(15 cores of a 2.0 GHz Xeon, 47 GB) with an empty build folder, on the
sources of commit b57ebf8; the flow changes of section 2 were committed
during the run (0e02619 and b381773) and touch no stage that it ran.
No sign-off run was made in run 29.

1. Rebuild
==========

``make -j2 slice-eco top-route`` rebuilt both levels from an empty
folder; the slice's ECO stage was stopped when it began, since it could
not end before the run's hand-in. Stage times (``flow/stage.sh``) are
about twice run 26's on the older machine, and the two detailed routes,
side by side at nine and six threads, took three times as long:

.. table:: Stage times, run 29 (seconds)

   ====================  ======  =====
   Stage                 Slice   Top
   ====================  ======  =====
   synthesis             73      16
   floorplan and grid    133     74
   placement             364     546
   tree                  738     674
   global route          1,439   930
   detailed route        12,886  7,945
   ====================  ======  =====

The slice's placement and tree gave run 26's figures to the digit
(57,997 and 64,106 cells; setup +42.5 and +3.7 ps). Its global route,
whose inputs are the same files as run 26's, did not: 64,470 cells,
setup +5.6 ps and hold +5.2 ps against 64,486, -4.6 and +5.2 ps. So the
slice's global route does not repeat on this machine, and its routed
figures are new: 52,286 router violations after the first round
(52,213 in run 26) and 13,998 after the second (13,599), setup -9.6 ps
and hold -37.0 ps (flow's timing). The top's place, tree, global route
and route gave run 27's figures to the digit (39,575, 50,216 and 50,378
cells; setup -8.9 ps and 7 gcell edges over at global route; 41,827
router violations after one round, setup +7.6 ps, hold -92.5 ps).

2. Flow changes (commits 0e02619 and b381773)
=============================================

- ``flow/route_polish.tcl``: router rounds in single steps on a routed
  database. Its first round keeps the wires and finds the violations
  (incremental rip-up); then up to ``POLISH_ROUNDS`` rounds route again
  only the tiles that hold violations, with the router's own settings
  for its rounds 3 onwards. The route and ECO stages stop the router
  after its rounds over every tile, which ended near 16,000 violations
  at both levels in runs 27 and 28. On a small routed block, with the
  wires of a tenth of its nets taken up, the first round left 12
  violations and the next none.
- The slice gets ``9_eco`` (its second ECO pass, the command of run
  28's scratch run at twelve threads) and ``10_polish``; its GDS and
  ``views_final`` come from ``10_polish``. The top gets ``10_polish``
  on its second pass, and its Vt hold stage is now ``11_hold``.
- When the polish stage's first start stops with DRT-1231 (a pin
  without an access point), the wires of each named pin's net are
  taken up and the router starts again, up to three times, as in the
  ECO stage.

None of the new stages has run through either level's chain.

3. Polish probe on the top's route stage
========================================

``flow/route_polish.tcl`` ran from a copy of the checkout on the top's
``7_final.odb`` (41,827 violations), six threads, beside the slice's
route. The script of commit 0e02619 stopped 15 minutes in, at the start
of its first round, with DRT-1231 on ``cpl_column_data[993]_reg/SI``.
That of commit b381773 started three times (pin access about 7 minutes
each, 2.1 to 11.6 GB):

.. table:: Polish probe starts on the top's route database

   =======  ======================================  ==========================
   Start    Stopped at                              Pin named by DRT-1231
   =======  ======================================  ==========================
   1        the first tile                          ``cpl_column_data[993]_reg/SI``
   2        after 10% of the round (8,826           ``cpl_column_data[2959]_reg/SI``
            violations so far)
   3        10 minutes into the round               ``u_rdreq_arb.g_slice[6].in_request[90]_reg/SI``
   =======  ======================================  ==========================

It then stopped with FLW-0114, as it must after three starts, and wrote
nothing. Each pin is a scan input whose net has wires, and each start
names one more, so taking up one net a start does not get through a
round on a die with as many violations as this one. Not tried: taking
up, before the first start, the nets of every scan input that has no
free access point, or running the stage on the second ECO pass's
database, where the ECO stage itself got through. No DRC-mode round ran
on either level, so whether such rounds bring the count down is still
open.

4. Not run
==========

The slice's two ECO passes and polish stage, the top's ECO passes,
polish and hold stages, both GDS streams and every sign-off run: the
rebuild's stages took the run's time. The figures of runs 24, 27 and
28 stay the latest sign-off figures. A CI dry run of commit 0e02619
(``.ci/run`` in a fresh clone, empty HOME) passed 9 of 9 steps in
28 min 13 s beside both routes.
