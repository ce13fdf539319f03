====================================
Pass with the revised SRAM lead
====================================

This pass starts from the placement of the pass with the wide trunk rule (the same ``placed.odb``,
copied with its hash files into a second build folder) and runs the tree stage of 6bf6180, whose
SRAM branches aim at 70 ps of lead at FF with a minimum of 60 ps (finding R8 revised to 55 ps).
The global and detailed routes use the same scripts as that pass, and the fix stage those of
27b0c55, with every detailed route in a session of its own. ``make finish THREADS=8
ROUTE_THREADS=8`` ran the back end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - clock tree
     - 734
     - setup +0.8 ps, hold 0.0 ps after repair (ECO budgets), 10 hold buffers
   * - global route
     - 2,783
     - no congested gcell; setup +0.7 ps, hold +4.8 ps, 388 slew misses on the global routes
   * - detailed route
     - 3,575
     - 0 violations, 0 antenna violations
   * - extraction
     - 78
     -

Clock tree
==========

The clock report on the tree stage (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM lead (ps)
     - Port registers from the mean (ps)
   * - SS
     - 111.4 to 135.0
     - 24.2
   * - TT
     - 80.1 to 98.4
     - 21.8
   * - FF
     - 62.7 to 78.9
     - 22.2

The SS lead is 25 ps lower than in the pass with the wide trunk rule, and the register clock slew
is at most 32.0 ps at TT.

Global route
============

The hold repair took 1,078 s against 490 s in the earlier pass, and the electrical repair left
388 slew misses against 73::

   groute: before repair
   worst slack max -258.2
   worst slack min -63.0
   groute: 2530 slew and 0 capacitance violations before repair
   groute: 398 slew and 0 capacitance violations after electrical repair
   groute: hold repair 1078 s
   groute: after repair
   worst slack max 0.7
   worst slack min 4.8
   groute: 388 slew and 0 capacitance violations after repair
   groute: cut at x 228.4 um, 9869 horizontal tracks, 4804 used, 5065 free

The worst hold miss before repair is on a scan path in the crossbar
(``u_xbar.g_port[0].skid_q[434]_reg/SI``), -63.0 ps against -24.2 ps in the earlier pass. Why the
slew misses grew was not read.

Fix stage
=========

::

   spef opens: 0 of 97285 nets open in build/peebles_ecc/fix_round.spef
   fix: before round 1
   fix: setup -50.7 ps, hold -8.9 ps, 377 slew and 0 capacitance violations
   fix: 204 repeaters on nets over the slew limit on extracted routes, 1 such nets left to repair_design
   fix: round 1, 562 new or resized cells, 272 removed, 8738 nets to route again

Clock tree on the extracted route
=================================

``scripts/clock_report.tcl`` on ``route.odb`` with its own extraction (scratch build folder)
fails three limits::

   route, corner SS, core_clk register mean 517.6 ps
   SRAM lead over the register mean 99.3 to 149.5 ps
   clock_report: FAILED, a port register at SS is 30.0 ps from the mean, over 30 ps
   route, corner FF, core_clk register mean 324.2 ps
   SRAM lead over the register mean 54.8 to 86.6 ps
   clock_report: FAILED, SRAM lead at FF is 54.8 ps, under 55 ps
   register clock pins: slew at most 106.3 ps (u_scrub.stage_data[0][0]_reg/CLK), 5 over 60 ps
   clock_report: FAILED, 5 register clock pins over 60 ps of slew at TT

The SS lead now has 10.5 ps to spare, but the SRAMs spread over 31.8 ps at FF after routing against
16.2 ps on the tree stage, where the pass with the wide trunk rule kept its spread. Which branches
moved was not read. The slew misses lie on the leaf ``clknet_leaf_30_clknet_regs_centre``, whose
``BUFx16f`` at (214.8, 113.5) um drives 13 registers of the scrub unit between y = 81.4 and
113.5 um, within the 40 um that the tree stage allows a register from its leaf. Its route was not
read. The pass with the wide trunk rule had no register clock pin over 38.6 ps there.

The SRAM clock arrivals and the worst FF hold slack at each SRAM's inputs, read on the same route
as in the earlier pass, show that lane 2's three SRAMs came out late: 54.8, 59.5 and 61.4 ps of
lead at FF, against 62.7 ps or more on the tree stage. Every SRAM input still meets FF hold, by
16.1 ps at least (lane 2, bank 2). Lead less slack is 32.8 to 47.1 ps at the second-row SRAMs (the
scrub SRAM the most) and at most 11.7 ps in the north row, so the revised 55 ps keeps 7.9 ps over
the largest need.

Round 1's route stopped on DRT-1231 in its first session, and the retry, a new session from the
same database with that net's wires removed, stopped on another pin of the same kind::

   fix route: stopped on DRT-1231 at g_lane\[1\].in_data\[140\]_reg/SE, net net7105
   fix rounds: 1, attempt 1 stopped on DRT-1231
   fix route: 1 nets lose their wires first
   fix route: stopped on DRT-1231 at g_lane\[1\].u_bank.entry_data\[279\]_reg/SE, net net7262
   fix rounds: 1, attempt 2 stopped on DRT-1231
   fix route: 2 nets lose their wires first

Both pins are SE pins of scan flops in lane 1 that the round had not touched, on ``scan_en``
distribution nets. The third and last attempt was running when this record was written. Each
route session now computes the access points of every pin before it routes (``pin_access``), since
the router rips up routed nets beside the changes and needs access points for all their pins; that
has not yet run.

The third attempt, with both nets' wires removed, routed round 1 to the end in a session of its
own with 0 violations, and its extraction had no open net. Round 2 then read::

   fix: setup -11.2 ps, hold -0.2 ps, 8 slew and 0 capacitance violations
   fix: round 2, 17 new or resized cells, 8 removed, 404 nets to route again

That session was stopped with round 2's route. The fix stage ran again from the route stage's
extraction with the scripts of 8e1ec96 (``pin_access`` before each route), in the same build
folder. ``pin_access`` did not prevent the stops: round 1 stopped on the same two SE pins in its
first two attempts and routed clean in its third, and round 2 did the same. Round 3 routed clean
at once::

   fix: before round 1
   fix: setup -50.7 ps, hold -8.9 ps, 377 slew and 0 capacitance violations
   fix: round 1, 562 new or resized cells, 272 removed, 8738 nets to route again
   fix: before round 2
   fix: setup -11.2 ps, hold -0.2 ps, 8 slew and 0 capacitance violations
   fix: round 2, 17 new or resized cells, 8 removed, 404 nets to route again
   fix: before round 3
   fix: setup -5.9 ps, hold 2.0 ps, 0 slew and 0 capacitance violations
   fix: round 3, 6 new or resized cells, 6 removed, 147 nets to route again
   fix: before round 4
   fix: setup -2.8 ps, hold 2.0 ps, 0 slew and 0 capacitance violations
   fix rounds: NOT CLEAN, {'rounds': 3, 'cells_changed': 585, 'timing_misses_left': 1,
     'violations': 0, 'all_nets_routed': 1, 'open_nets': 0}

The flow's figures count the ECO port budgets, 100 ps tighter than sign-off's. The finish stage
and the GDS followed. Each route of the stage now names every DRT-1231 pin of its log with the
signal nets of the cells around it (970f2f9), which has not yet run on a pass.
