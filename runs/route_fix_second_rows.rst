=====================================================
Detailed route and fix stage with the rows apart
=====================================================

The pass of the current flow (floorplan of 2218852 with the macro rows one M4 pitch apart, global
route stage of ff482e4, fix stage of 354c7bf, 8 threads) was routed in detail from its
``groute.odb`` with ``make finish THREADS=8 ROUTE_THREADS=8``. At global route it had read setup
0.0 ps and hold +1.9 ps (ECO budgets, SS and FF) with 183 slew misses on its global routes.

Detailed route
==============

The route took 7,452 s and ended clean, so the gap between the macro rows removed the four M4
spacing errors of the earlier passes::

   [INFO DRT-0199]   Number of violations = 0.
   droute: 0 violations left
   [INFO ANT-0002] Found 0 net violations.

Fix stage
=========

Extraction took 112 s. The fix stage read the extracted routes and ran its rounds. Every round's
incremental detailed route ended with no violation, and none stopped on DRT-1231::

   fix: before repair
   fix: setup -58.5 ps, hold -12.6 ps, 207 slew and 0 capacitance violations
   fix: round 1, 228 new or resized cells, 138 removed, 4353 nets routed again, 0 routing violations
   fix: setup -11.1 ps, hold -0.1 ps, 163 slew and 0 capacitance violations
   fix: round 2, 12 new or resized cells, 5 removed, 295 nets routed again, 0 routing violations
   fix: setup -11.8 ps, hold 2.1 ps, 163 slew and 0 capacitance violations
   fix: round 3, 0 new or resized cells, 0 removed, 0 nets routed again, 0 routing violations
   fix: setup -14.2 ps, hold 2.1 ps, 163 slew and 0 capacitance violations
   fix: NOT CLEAN after 3 rounds, timing misses left: 1, 0 violations, all nets routed: 1

The stage took 10,154 s. Round 3 changed no cell, yet its detailed route ran for about 50 minutes,
and the extraction after it read setup 2.4 ps worse than after round 2. A round that changes no
cell now ends the rounds before it routes.

The setup misses lie on the return ports' output registers (``ret0_data``, ``ret1_data``) against
the ECO budgets, 100 ps tighter than sign-off's. Setup repair ends each round at +0.05 ps on its
own estimate of the nets that it changed, and the extracted routes of those nets give about
12 ps back.

Slew misses that repair does not see
====================================

The 163 slew misses after round 1 lie on 92 nets, every one at least 43 um from driver to load,
60 of them over 80 um. Most are driven by placement and repair buffers (``BUFx2`` to ``BUFx6f``)
across the second macro row and the south band, and 13 by the second buffer of a read-data delay
chain. ``repair_design`` found 246 and then 202 of them and inserted 51 and then 3 buffers, since
it judges each net, and each buffer that it adds, by the placement estimate. On the extracted
routes of round 1 (scratch session on ``fix_round.odb``):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Driver to loads
     - Slew, estimate
     - Slew, extracted
   * - ``g_lane[0].u_bank.g_bank[0].u_sram.rdata[113]``
     - ``BUFx3_ASAP7_75t_R`` (delay chain)
     - 63 um, 2 loads
     - 76.7 ps
     - 606.1 ps
   * - ``net13418``
     - ``BUFx5_ASAP7_75t_L``
     - 120 um, 2 loads
     - 129.7 ps
     - 470.3 ps

``net13418`` carries 41.8 fF and 8.0 kOhm extracted, where the estimate over its 120 um gives
20.8 fF and 3.9 kOhm. Over all 3,544 two-pin signal nets longer than 30 um, the extracted
capacitance is 1.27 times the estimate at the median and 2.21 times at the 90th percentile, and
the resistance 0.96 and 1.69 times. The misses are the detoured tail, which no scaling of the
estimate would single out.

The fix stage now gives each net that is still over the limit on the extracted routes, after
``repair_design``, one ``BUFx6f`` repeater halfway between its driver and its loads, and leaves
nets with more than four loads, ports and clock nets to repair. On the database of round 2 the
step inserted 91 repeaters and left one net. That database was not routed again with them, so
their effect on the extracted slew is not yet measured.

Congestion reports of incremental routes
========================================

The router keeps the name of its congestion report as a pointer into the caller's string, not as
a copy. In the trial ECO the report of ``global_route -end_incremental`` went to the file named by
the session's first ``global_route``, whatever file the incremental call named, and in the fix
stage, where no full route had run, the reports of rounds 1 and 2 were written to two files with
garbage names in the working folder (each held the one-gcell report below). The global route
stage read its verdict from the file that its incremental call named, which was never written,
so it found no congestion. This pass's ``congestion.rpt`` had been written again near the stage's
end with one gcell of overflow 1 at (187.0, 110.0) um, beside the scrub SRAM, and the detailed
route cleared it.

The flow now holds each report's name in a variable that lives as long as the session. After an
incremental route of the global route stage and of the trial, the report is taken from that
file, the router's warning ``GRT-0115`` (routing finished with congestion) is read as well, and
a congested route that wrote no report counts as one gcell, so a missing report cannot pass.
Where gcells stay congested, the signal nets through them are routed again, twice at most,
before the verdict. A scratch session on ``placed.odb`` with 90% of every layer's capacity taken
away, as a bad input, saw the step count 20,000 congested gcells, route 34,139 nets through them
again twice and return the count, with the report at the name given. The step has not yet run in
a full global route stage.
