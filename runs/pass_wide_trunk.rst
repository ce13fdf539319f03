============================
Pass with the wide trunk rule
============================

The build cache was empty at the start of this pass, so the block was built from synthesis in a
fresh build folder: ``make place`` at baa5b3e, then ``make finish THREADS=8 ROUTE_THREADS=8`` with
the stage scripts of 02a544f (trunk rule of 0.16 um width and 0.096 um spacing) and the fix stage
of 3ffb41c (setup repair aimed 10 ps above zero). Placement is that of 66d77bd's scripts.

Stage times and results
=======================

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to detailed placement
     - 382
     - -65.5 ps after global placement, +1.3 ps after placement repair (ECO budgets, SS)
   * - clock tree
     - 604
     - setup -1.4 ps, hold +0.4 ps after repair, 11 hold buffers
   * - global route
     - 1,815
     - no congested gcell; setup +0.6 ps, hold +3.3 ps, 73 slew misses on the global routes
   * - detailed route
     - 3,258
     - 0 violations after 14 iterations, 0 antenna violations
   * - extraction
     - 54
     -

The global route stage took a third of the previous pass's time, because its first route left no
congestion and no reroute round was needed::

   groute: 0 congested gcells after the first pass
   groute: electrical repair 146 s
   groute: setup repair 95 s
   groute: hold repair 490 s
   groute: cut at x 228.4 um, 9869 horizontal tracks, 4381 used, 5488 free

Hold repair on the global routes found 589 endpoints, the worst at -24.2 ps, and ended at
+3.3 ps. The tree stage's hold repair had added 11 buffers.

Clock tree on the extracted route
=================================

``scripts/clock_report.tcl`` on ``route.odb`` (extracted in its own session, scratch build
folder):

.. list-table::
   :header-rows: 1

   * - Corner
     - Register mean (ps)
     - Port registers from the mean (ps)
     - SRAM lead (ps)
   * - SS
     - 500.4
     - 24.9
     - 138.5 to 164.1
   * - TT
     - 378.1
     - 24.0
     - 99.6 to 121.9
   * - FF
     - 310.7
     - 25.6
     - 78.3 to 100.7

The worst register clock slew is 38.6 ps at TT. The report fails on the SRAM lead at SS only::

   clock_report: FAILED, SRAM lead at SS is 164.1 ps, over 160 ps

On the tree stage the same window read 135.2 to 159.9 ps at SS and 77.2 to 99.6 ps at FF, so the
extracted routes moved it by 4.2 and 1.1 ps. The SRAMs spread over 22.4 ps at FF and 25.6 ps at SS,
so a lead of 75 ps at FF for the latest SRAM puts the earliest at about 164 ps at SS.

SRAM hold at FF
===============

A scratch session on ``route.odb`` with ``route.spef`` read each SRAM's clock arrival and the worst
FF hold slack over its inputs (flow constraints, 10 ps hold uncertainty, SRAM view derated):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead at FF (ps)
     - Worst FF hold slack (ps)
     - Lead less slack (ps)
   * - lane 0, bank 2
     - 93.2
     - 59.9
     - 33.3
   * - lane 1, bank 2
     - 87.1
     - 59.8
     - 27.3
   * - lane 2, bank 2
     - 81.0
     - 50.2
     - 30.8
   * - lane 3, bank 2
     - 95.9
     - 58.1
     - 37.8
   * - scrub
     - 98.1
     - 54.7
     - 43.4
   * - north row (8 SRAMs)
     - 78.2 to 100.7
     - 65.2 to 104.3
     - -5.8 to 14.2

The last column is the lead at which the worst input would just meet hold. The north-row SRAMs'
inputs come through repeaters over the second row, so they need almost no lead. The scrub SRAM
needs the most, 43.4 ps. Finding R8's figure of 75 ps at FF was set from an estimate of the
launching register and path, and it is now 55 ps, which keeps 11.6 ps over the scrub SRAM's need
(6bf6180). The tree aims at 70 ps at FF with a minimum of 60 ps, so the SS lead should fall by
about 20 ps. The clock report's new bound was seen to fail on a copy of ``cts.odb`` whose scrub
SRAM clock pin was moved onto a register leaf::

   clock_report: FAILED, SRAM lead at FF is -124.9 ps, under 55 ps

Fix stage
=========

The fix stage (3ffb41c) started from the route stage's extraction::

   spef opens: 0 of 96445 nets open in build/peebles_ecc/fix_round.spef
   fix: setup -74.8 ps, hold -13.4 ps, 80 slew and 0 capacitance violations
   fix: 42 repeaters on nets over the slew limit on extracted routes, 0 such nets left to repair_design

Round 1 added or resized 393 cells and removed 262. Its detailed route stopped in the second
iteration on a pin that the round had not touched, and the retry in the same session, with that
net's wires removed, stalled::

   [ERROR DRT-1231] Pin g_lane\[3\].u_bank.tag\[61\]_reg/SI does not have access point
   fix: detailed route stopped on DRT-1231 at g_lane\[3\].u_bank.tag\[61\]_reg/SI, net _009449_ is routed again
   [INFO DRT-0199]   Number of violations = 32768.
   [INFO DRT-0199]   Number of violations = 4383.
   ...
   [INFO DRT-0199]   Number of violations = 2060.
   fix: round 1, 393 new or resized cells, 262 removed, 6901 nets routed again, 2060 routing violations

The count stayed at 2,060 from the sixth iteration to the 64th: 762 M2 end-of-line keep-outs, 387
shorts and 263 spacing errors spread over the die, mostly between signal nets. The extraction of
round 1 then read setup +3.9 ps, hold +1.9 ps and 2 slew misses, but round 2's route came back to
the same 2,060 violations within four iterations, so the stage was stopped. The route of 511f192's
fix stage had stalled the same way (2,587) after a retry in the session of a stopped route, with
every signal net routed again. Each detailed route of the fix stage, and each retry, now runs in an
OpenROAD session of its own from the round's database (27b0c55). On a copy of this pass's route,
the new driver ran round 1's repair in its own session (the same 393 cells) and started the route
session from the written database; that route was stopped to free memory for the next pass, so
the retry itself has not yet been seen.

Trial ECO
=========

The trial of 854792b on this pass's global route (4 threads, scratch build folder) moved 825
ports and, since that commit, their 825 port buffers with them::

   trial eco: base 0 congested gcells
   trial eco: base: cut at x 228.4 um, 9869 horizontal tracks, 4468 used, 5401 free
   trial eco: 825 ports moved, 825 port buffers moved with them
   trial eco: eco pins: cut at x 228.4 um, 9869 horizontal tracks, 5342 used, 4527 free
   trial eco: 18 congested gcells
   trial eco: before repair SS ret1 max slack -1195.9

The first trial on this pass, with the buffers left beside the old pins, read -883.1 ps at
``ret1_data[67]`` before repair, where the port buffer ``output18764`` drove 122.6 fF to the pin
with 1,075.7 ps of wire delay, and 14 congested gcells. Moving the buffers with their pins did not
help, so the long wires are not those between a buffer and its pin. Both runs stopped before repair
on errors in the diagnosis code (signal 11 after ``report_checks``, then STA-0100 on a port), which
are fixed. The trial now keeps its database with the ECO pins for a quicker diagnosis.

The third trial (27b0c55) kept the database with the ECO pins and their global routes, which was
read in a scratch session. With its buffer beside the new pin, ``ret1_data[67]``'s net from the
placement buffer beside the register at (215.8, 42.8) um to the port buffer at (184.4, 1.2) um,
73 um apart, has 170 guides over 432.6 um, reaching up to y = 148.2 um, past both macro rows.
The route of ``scrub_data[100]`` runs from its register at x = 232.4 um to an inverter that stayed
beside the old pin at x = 191.3 um, and from there 81 um back along the pin band (y 1.1 to 17.7 um)
to its moved buffer at x = 272.6 um, 224.6 um of guides. In the base, 67 scrub outputs keep one or
two cells besides the buffer within 15 um of the pin, and no ``ret1`` output does. The long
``ret1`` routes are detours around the 18 congested gcells of the south band, and the scrub chains
that double back along the pin band add to that band's load.

Before repair, that trial read (worst setup slack of each group with the ECO budgets, ps)::

   group          SS max    FF max
   rd              -38.7    +212.6
   ret0           +210.8    +319.0
   ret0_ready       +1.8    +193.6
   ret1          -1195.9    -958.8
   ret1_ready      +11.8    +167.8
   scrub         -1302.8    -799.6
   scrub_ready     -21.3    +253.8
   snoop            +1.9    +253.9

The ECO stage and the trial now move every cell of a moved port's own chain (the cells between the
port and its register that serve no other load) that stands within 15 um of the old pin: 825
buffers and 72 further cells on this pass. That trial has not yet run.
