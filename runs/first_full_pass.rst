=====================================
First full pass from a clean checkout
=====================================

``make signoff`` was started from a clean clone of 5227fde with an empty build folder (8 threads):
synthesis, scan, floorplan, placement, the clock tree, global route, detailed route, the fix stage
on extracted routes, GDS, the hand-off views and then ``signoff run`` in both modes with the
project's own checks. The flow times the ports with the ECO budgets (500 ps read returns, 520 ps
return ports), so its slack figures are against those, while sign-off uses the base budgets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 65,159 cells, 29,902 um2
   * - placement
     - 70,429 cells, 51.4% utilization, setup +5.4 ps with ideal clocks, RUDY peak 155%
   * - clock tree, before repair
     - setup -108.4 ps, hold -76.0 ps
   * - clock tree, after repair
     - setup -0.8 ps (TNS -0.8 ps), hold +4.9 ps, 8,559 hold buffers, 34,373 um2 with the SRAMs (54%)
   * - clock report
     - port registers within 20.8 ps of the mean at SS and 15.6 ps at FF; SRAM lead over the
       register mean 106.4 ps at SS and 58.5 ps at FF (finding R8 asks for 75 ps)
   * - global route
     - no overflow after 8 extra rounds, 10.8 min, M4 at 42.9% of its tracks
   * - global-route timing before repair
     - setup -140.9 ps (scrub SRAM write data), hold -36.9 ps (decoder pipeline at FF)
   * - global-route repair
     - setup +0.2 ps after 495 resized cells and 24 buffers; hold +5.0 ps after 2,386 hold buffers
       in 2,280 rounds and about 80 minutes, one scan path (``u_scrub.entry_addr[184]_reg/SI``)
       held at -24.2 ps for most of them
   * - legalization after repair
     - failed: two repair buffers (``wire28157``, ``wire28165``) found no site within the
       default reach of 500 sites and 100 rows (DPL-0036), and ``groute.odb`` was not written

The global route's report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1118466        435011           38.89%             0 /  0 /  0
   M3             1565178        651320           41.61%             0 /  0 /  0
   M4             1195063        512977           42.92%             0 /  0 /  0
   M5             1385948        423541           30.56%             0 /  0 /  0
   M6             1123174        370562           32.99%             0 /  0 /  0
   M7             1154235         96795            8.39%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:10:46

A copy of the tree's database was routed globally on its own (4 threads) to compare the clock
arrivals at FF with the tree stage's estimate of the clock wires (``set_wire_rc -clock -layer
M5``)::

   pin                                         estimate   global route   (ps)
   register mean, core_clk                        283.4          333.1
   g_lane[1].in_data[133]_reg/CLK                 280.3          331.0
   g_lane[1].u_decoder.s1_data[133]_reg/CLK       289.6          338.4
   u_scrub.entry_addr[184]_reg/CLK                304.0          353.6

Every leaf arrives about 50 ps later on global routes. The paths into the decoder's first stage
show where the time goes. A copy of the pass's placement was given a new tree
(``clock_tree_synthesis -distance_between_buffers 60``, otherwise the flow of 47d6e91) and routed
globally on its own. At FF, for ``g_lane[1].in_data[133]_reg`` to ``g_lane[1].u_decoder.s1_data[133]_reg``::

   stage                                   tree estimate   global route   (ps)
   launch, clkbuf_1_0_0_core_clk_regs/Y             24.3           69.1
   capture, clkbuf_0_core_clk/Y                     74.7          105.6
   capture, clkbuf_1_0_0_core_clk/Y                 31.1           44.6
   every other stage of either path          within 5 ps of each other

The change sits on the first levels of the tree. The stock tree puts its roots near the middle of
the die, so the nets of its first three levels are 50 to 100 um long, without repeaters, and the
register branch and the gated branch start from the port buffer's net at different places
(x = 126 um and x = 204 um in the pass's tree). Global route lays them mostly on M4, 1.2 to 1.9
times their half-perimeter (in the pass's ``groute.odb``, ``clknet_0_core_clk_regs`` has a 70 um
half-perimeter and 121 um of guides, 88 um of them on M4), and each of those stages gains 13 to 45 ps over the M5 estimate. The two branches gain
different amounts, so a register pair that straddles them loses hold that the tree stage had
repaired. With 5% OCV on about 250 ps of unshared clock path, the pessimism alone is about 25 ps,
and the 30 to 45 ps that the first levels add on global routes are more than the stage's 5 ps hold
margin.

The earlier copy, routed without the stage's ``pin_access``, read +1.9 ps at ``s1_data[133]`` where
the stage read -36.9 ps. On the stage's own routes, read back from its ``groute.odb``, the launch
register's clock arrives at FF 30 ps earlier than on that copy (301.0 against 331.0 ps) and the
capture register's 9 ps later (347.8 against 338.4 ps), so the two figures come from two global
routes of the same first-level nets.

The buffer distance of 60 um did not help. The first-level nets kept their length, the tree
estimate's register mean at FF fell from 283.4 ps to 243.1 ps, and on global routes 1,337 FF hold
paths missed before repair. Lane 3's SRAM leads fell to 46 to 62 ps at FF. The fix that follows
from this is the plan's own trunk: buffers from the west pin along the die, at most about 40 um
apart and routed on M6 and M7, with the lane branches and the SRAM branches taken from it, so that
no clock net ahead of the lanes is long enough for its route to matter. It needs a new tree, and is
left to the closure work.

A third copy took ``repair_clock_nets -max_wire_length 40`` right after the stock tree. The
register mean at FF rose to 306.1 ps, and on global routes every sampled leaf moved by 25 to 36 ps
instead of 26 to 77 ps, and 544 FF hold paths missed before repair. The SRAM leads, built on the
longer tree, came out at 166 to 197 ps at SS, over the 160 ps window, and 2,089 SS hold paths
missed from the SRAM read data into the assembly registers (-69.7 ps), with the scrub SRAM's write
data at -181.9 ps. Repeaters on the first levels are the right direction. The SRAM branches must
then be built from a trunk tap with its lead measured on the final tree, which the trunk will
give.

The read data delay did its work: no SRAM read path is among the hold misses on global routes,
which were 7,617 on the tree of 847417f. The misses that are left lie on the decoder pipeline's
first stage and on scan paths. Hold repair clears them at about 20 buffers a minute.

The stage was lost after 100 minutes. 47d6e91 widens the legalizer's reach in the global route
and fix stages to 60 um, and to 150 um if that fails. The same clone, updated to 47d6e91, went on
from the tree's database, which the hashed stages kept, since no input of the earlier stages had
changed. The repeated stage gave the same figures up to its legalization, which then passed at
60 um, and wrote ``groute.odb``:

.. list-table::
   :header-rows: 1

   * - Figure after repair and incremental reroute
     - Value
   * - setup WNS and TNS at SS (ECO budgets)
     - -55.5 ps, -152.3 ps, on ``rd0`` input registers (``g_lane[0].in_data[146]_reg/D``)
   * - hold WNS
     - +3.6 ps
   * - cell area with the SRAMs
     - 34,766 um2, 55%
   * - horizontal tracks at the cut between the ``ret1`` and scrub spans (x = 228.4 um)
     - 9,869, of which 3,553 used and 6,316 free

The read inputs carry their hold buffers, since their minimum input delay is 0 ps, and lose
setup margin against the ECO revision's 500 ps budget. Against the base's 400 ps the same path
has +44.5 ps.

Detailed route
==============

``detailed_route`` first stopped at once (DRT-0509): this OpenROAD no longer takes
``-bottom_routing_layer``, so the route and fix stages now set the layers with
``set_routing_layers`` (89dbc98). The route then took 99 minutes on 8 threads (11.7 CPU hours,
21.9 GB at peak)::

   [INFO DRT-0199]   Number of violations = 40459.      (first iteration)
   [INFO DRT-0199]   Number of violations = 8239.
   ...
   [INFO DRT-0199]   Number of violations = 4.
   Total wire length = 1466516 um.
   Total number of vias = 1171051.
   droute: NOT CLEAN, 4 violations, 0 antenna nets, all nets routed: 1

The four left are M4 spacing errors, one per lane, each between the top edge of a lane's bank 2
SRAM (y = 110.3 um) and the first bit of a read-data delay chain of bank 0 or 1 in that lane
(``sram_read_g_lane_0__u_bank_g_bank_0__u_sram_u_ram_0`` and its three twins). The delay stage
places those chains 1.5 um from their own SRAM's edge without looking at the neighbouring macro.
The fix is to keep the chains out of the other macros' halos.

Fix stage on extracted routes
=============================

On the extracted routes (one SPEF for both corners), before repair::

   worst slack max -92.4      (g_lane[0].in_data[167]_reg/D, rd0 against the ECO budget)
   worst slack min -16.3      (g_lane[0].u_bank.entry_data[1146]_reg/SI at FF)
   tns max -2659.3

Hold repair added 35 buffers and cleared every miss (+2.0 ps). Setup repair then stopped after 78
rounds, unable to build a tree from the incremental global route of ``net10388``::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place10388/Y' and net
   'net10388' at grid (223725, 84075): found route to 1 pins, expected 12

The stage was lost, and e61d37c keeps the moves made before such a stop. Run again, the stage
left setup at -27.9 ps (TNS -336.1 ps, 391 read-input endpoints, all against the ECO budget),
hold at +2.0 ps, and 94 new or resized cells. The detailed route after it ended with the same four
M4 spacing errors, and every net routed.

The rd0 and rd1 input registers miss the ECO budget by up to 92 ps on extracted routes and meet
the base's 400 ps. After the tree the whole design was within 0.8 ps of the ECO budgets. The
inputs lost that margin to hold buffers and, as the trial ECO below shows, to the clock: on
routes, the register branch that clocks them and the gated branches move apart, and the mean
arrival that the budgets count from moves with them.

Trial ECO
=========

``make trial-eco`` ran on the pass's ``groute.odb``: pins moved to the ECO order, the ECO budgets,
a fresh global route, repair as the ECO may (buffers and sizes, unchanged cells locked), and a
second global route. The first attempt met setup and hold after repair and then lost its
legalization on one repair buffer (DPL-0036, ``wire33309``), and the trial now widens the
legalizer's reach as the global route stage does (f4b1fcd).

.. list-table::
   :header-rows: 1

   * - Figure (SS setup, FF hold)
     - Before repair
     - After repair and reroute
   * - overflow
     - none
     - none
   * - horizontal tracks free at the ``ret1``/scrub cut (R7 asks for about 850)
     - 5,121 of 9,869
     -
   * - ``rd`` setup, hold
     - -13.9, -21.0
     - +39.3, -0.4
   * - ``ret0`` setup
     - +141.4
     - +137.1
   * - ``ret0_ready`` setup
     - -20.0
     - +16.5
   * - ``ret1`` setup
     - -30.9
     - +40.2
   * - ``ret1_ready`` setup
     - -43.4
     - -43.7
   * - scrub setup, ``scrub_ready`` setup
     - +157.8, +7.7
     - +173.7, +38.3
   * - snoop setup, hold
     - +2.3, +25.5
     - +30.4, -14.5
   * - cells added, cells resized or moved (limit 2,000 together)
     -
     - 683, 259

The trial fails on ``ret1_ready`` and on two hold paths. The path report shows the cause::

   Startpoint: ret1_ready (input port clocked by core_clk)
   Endpoint: ret1_data[6]_reg (rising edge-triggered flip-flop clocked by core_clk)
   Corner: SS
                         531.9  531.9   clock network delay (propagated)
                         520.0 1051.9 v input external delay
        1   26.7   90.4   71.2 1123.0 v ret1_ready (in)
       ...  three fanout buffers to 525 load-enable multiplexers ...
                               1411.9   data arrival time
                         423.2 1423.2   clock network delay (propagated)
                               -43.7   slack (VIOLATED)

The budget counts from the registers' mean arrival (531.9 ps at SS on these routes), but the
``ret1`` output registers, on their clock gate's branch, are clocked 108.7 ps before it. The
snoop hold miss is the same fault the other way round: ``g_lane[2].u_decoder.snoop_addr[6]_reg``
is clocked 60 ps after the mean at FF. After the tree, the clock report had every port register
within 20.8 ps of the mean. On global routes the gated branches and the register branch part by
up to 100 ps, for the reason given above, and no repair that the ECO may make can win that back.
The fix is the same trunk. The track and cell counts pass with a wide margin, so the floorplan and
the port register placement stay as they are.

Sign-off run
============

GDS and the views followed (the views' SDC copies held the files' hashes, fixed afterwards in
4de35f3), and
``signoff run signoff/peebles_ecc.toml -j 8`` ran every check in both modes at SS, TT and FF in 72
minutes::

   SIGNOFF FAIL peebles_ecc (not signed off): 23 passed; failed: routing, ir, slack, clocks,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass; 14 of 14 runs, 100% lines and 99.4% branches, 29 of 30 and 17 of 20 mutants (the
       same four survivors as before), 20 of 20 gate-level runs
   * - size, structure, equiv, rtl, crossings
     - pass; 65,146 cells after synthesis
   * - placement, macros, grid, lvs, drc
     - pass; LVS traces metal and vias to the cells' pins (the kit has no LVS deck), and DRC ran
       on 132 of 656 windows
   * - power
     - pass; 180.3 mW on the workload, 115.0 mW of it in the SRAMs
   * - corners, parasitics, constrained, sdc, exceptions, goals
     - pass
   * - routing
     - fail: the four M4 spacing errors of the route stage
   * - ir
     - fail: 11.06% on VSS and 10.91% on VDD (limit 3%), 77.4 mV at
       ``clkbuf_leaf_248_core_clk_regs`` (98.0, 2.2 um)
   * - slack
     - fail: setup -13.5 ps at SS (41 endpoints, scrub SRAM write data), -25.1 ps at
       ``scan_out[11]``; hold -12.1 ps at FF on 21 scan inputs, -21.4 ps in shift mode at
       ``core_rst_n`` into its synchronizer
   * - clocks
     - fail: port registers up to 60.3 ps from the mean at SS (limit 50), 244 of 2,701; clock
       slew 175.8 ps at TT on four pins
   * - electrical
     - fail: 274 pins over the 320 ps slew limit at SS, worst 392.7 ps
   * - record
     - error: no ``runs/signoff.csv`` yet

The project's own checks ran after it::

   clock_report: FAILED, SRAM lead at FF is 56.7 ps, under 75 ps
   clock_report: FAILED, a port register at SS is 57.4 ps from the mean, over 30 ps
   scan_shift: passed, 17 chains
   xcheck: passed, 912 samples of the control outputs, none unknown
   slvt_share: passed, SLVT is 0.51% of 94148 cells (limit 35%)
   check_floorplan: build/peebles_ecc/placed.odb matches the floorplan and scan plan
   check_floorplan: build/peebles_ecc/final.odb matches the floorplan and scan plan
   signoff: 5 passed, 2 failed

The clock report first read half the insertion delay (146.7 ps at FF): on the final database it
extracted the routes without reading them back, so the timer saw no wire parasitics. Fixed in
78b3dc9, it agrees with sign-off's mean (491.4 ps at SS, 330.8 ps at FF), and the figures above
are from that run on the same database.

Sign-off's VDD node voltages (``ir/VDD.voltage.csv`` of the run), grouped by height, show where
the drop comes from. The limit of 3% is 21 mV::

   y (um)     nodes    mean drop   max drop   (mV)
   0-10       27,605        47.4       72.3
   10-20      25,654        22.8       46.6
   20-60     109,784     13.7-16.9  21.6-25.9
   60-160     97,220     10.3-22.0  24.3-39.6

The pin band (the south 10.8 um) has no M6 straps and only every second M5 strap, 0.12 um wide
and 21.6 um apart, so the port registers and the clock leaves in its bottom rows draw their
current down thin M5 and along the M1 and M2 rails. The band needs its own supply path that leaves
the buses' vertical tracks free, and the rest of the die, whose worst nodes reach 22 to 40 mV,
needs wider or closer straps as well.

Every miss stands in ``signoff/pending``. In order of weight, the next pass needs:

* a power grid that reaches the south band: the worst drop sits at the south edge, under the pin
  band's sparse straps;
* the clock trunk described above, which moves the port registers back towards the mean, lets the
  SRAM branches take their lead from one tap, and should remove most of the hold repair on routes;
* ``repair_design`` in the fix stage, or a slew margin at global route, for the 274 slew misses.
  They lie on 135 nets. The 15 worst are each driven by an ``OA222x2`` of the crossbar's line
  select, with two or three loads spread over 95 to 131 um (read on ``final.odb`` with the run's SPEF at SS).
  Hold margin is also needed on the scan inputs and on ``core_rst_n`` in the shift mode;
* read-data delay chains kept out of the neighbouring macros' halos;
* a setup repair on extracted routes that does not stop on RSZ-0074.

The run was one clean-checkout build, resumed from the stage that changed after each of three flow
fixes (47d6e91, 89dbc98, e61d37c). Its inputs are the RTL of 288a40b and the flow of e61d37c. The
fixes to the views' SDC and to the clock report came after it.
