====
Runs
====

Each row is one run that decided something. Slack is at SS unless stated. Hold and routing
figures are blank where the run stopped before that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis at 32 and 16 hazard entries
     - a171c01
     - synthesis
     -
     -
     -
     -
     -
     - 10,217 / 9,845
     - *First synthesis and the hazard table*
   * - first placement
     - 15e64eb
     - detailed placement
     - +3.9
     - 0
     -
     -
     -
     - not recorded
     - *First placement of the full block*
   * - global route trial (development database)
     - not committed (flow in development)
     - global route
     - -141.7
     - -24,345
     - -98.4
     - 0
     -
     - not recorded
     - *Global route trial after a first clock tree*
   * - placement after the scrub staging change
     - cbdacd6 (flow 690f8a5)
     - detailed placement
     - +38.2
     - 0
     -
     -
     -
     - 65,520 cells, 51.1%
     - *First clock trees and a global route*
   * - clock tree, SRAM branches on the pin's net
     - 690f8a5
     - clock tree, repaired
     - +2.0
     - 0
     - -43.0
     -
     -
     - 54% with SRAMs
     - *First clock trees and a global route*
   * - global route of that tree
     - 690f8a5
     - global route, repair stopped
     - -134.4
     - -12,711.9
     - -75.1
     - 0
     -
     -
     - *First clock trees and a global route*
   * - clock tree, chains by clock gate
     - 847417f
     - clock tree, repaired
     - -12.4
     - -12.4
     - +4.4
     -
     -
     - 33,718 with SRAMs, 54%
     - *Clock tree with chains by clock gate*
   * - global route of that tree
     - 847417f
     - global route, hold repair stopped
     - +0.4
     -
     - -38.6
     - 0
     -
     -
     - *Clock tree with chains by clock gate*
   * - trial ECO from the tree, ECO pins and budgets
     - tree of 847417f, trial stage of 64fe543
     - global route with ECO pins, no repair
     - -150.4 (``ret1_ready``)
     -
     -
     - 0
     -
     -
     - *Trial ECO on the tree of 847417f*
   * - read data delay, midway port registers, ECO budgets in the flow
     - 26f496a
     - global route, stopped with overflow
     - -40.0
     - -2,402
     - +4.9
     - 11,244 (copy, three rounds)
     -
     - 34,223 with SRAMs, 54%
     - *Read data delay and midway port registers*
   * - port registers over the base pins at half density, gate and input-cone changes
     - be5c311
     - global route, stopped in extra rounds
     - -16.6
     - -80.1
     - +4.8
     - not converged after 13 rounds
     -
     - 34,387 with SRAMs, 54%
     - *Read data delay and midway port registers*
   * - first full pass, clean checkout
     - 5227fde, resumed at 47d6e91, 89dbc98 and e61d37c
     - global route
     - -55.5 (ECO budget)
     - -152.3
     - +3.6
     - 0
     -
     - 34,766 with SRAMs, 55%
     - *First full pass from a clean checkout*
   * - same pass, fix stage on extracted routes
     - e61d37c
     - routed, repaired
     - -27.9 (ECO budget)
     - -336.1
     - +2.0
     - 0
     - 4 (M4 spacing)
     -
     - *First full pass from a clean checkout*
   * - same pass, sign-off run
     - e61d37c
     - GDS, SIGNOFF FAIL
     - -25.1 (base budgets, all modes)
     -
     - -21.4 (shift), -12.1 (func FF)
     - 0
     - 4 routing, DRC deck clean
     - 14,359 cells, 54.8% with SRAMs
     - *First full pass from a clean checkout*
   * - trial ECO on the pass's global route
     - groute.odb of the pass, trial stage of dbf11d1
     - global route with ECO pins, repaired
     - -43.7 (``ret1_ready``)
     -
     - -14.5 (snoop, FF)
     - 0
     -
     - 942 cells touched
     - *First full pass from a clean checkout*
   * - power grid sized for the static drop, judged on the pass's placement (drop 9.8 / 10.0 mV
       on ``cts.odb``, against 61.8 / 60.8 mV with the first grid)
     - c1e8289
     - global route of a copy of ``placed.odb``, no repair
     -
     -
     -
     - 0
     -
     -
     - *Power grid for the static drop*
   * - hand-off views of both revisions (the ECO's on a copy of the base layout)
     - 1a13981, on ``final.odb`` of e61d37c
     - views
     - -25.1 (standalone func SDC, SS)
     -
     - +3.6 (standalone func SDC, SS)
     -
     -
     -
     - *Hand-off views of both revisions*
   * - clock trunk, tree stage on the first full pass's placement
     - 0896ecb
     - clock tree, repaired
     - -6.2 (ECO budget)
     - -59.3
     - +5.0
     -
     -
     - 34,478 with SRAMs, 54%
     - *Clock trunk and lane taps*
   * - same tree, global route without repair
     - 0896ecb
     - global route
     - -169.4 (ECO budget)
     - -19,131
     - -28.9 (70 misses at FF)
     - 0
     -
     -
     - *Clock trunk and lane taps*
   * - same tree, global route stage
     - 0896ecb
     - global route, repaired
     - -1.7 (ECO budget)
     - -8.2
     - +3.4 (285 hold buffers)
     - 0
     -
     - 34,697 with SRAMs, 55%
     - *Clock trunk and lane taps*
   * - first ECO run, on final.odb of the clean-checkout pass (not closed)
     - base e61d37c, stage script of 16bbce6
     - detailed route, stopped before writing (script edited during the run)
     - -42.4 (``ret1_ready``, ECO pins, no setup repair)
     -
     -
     -
     - 4 (M4 spacing, as in the base)
     - 157 cells added
     - *First ECO run on the clean-checkout pass*
   * - scan order and port registers midway in 40 adjacent rows, grid of c1e8289, tree of 741dcbe
     - fb59d95 to 08b8183
     - global route, stopped in extra rounds after 15
     - -22.9 after the tree's repair (ECO budgets)
     - -69.6
     - +2.2
     - not converged
     -
     - 51.3% after placement
     - *Scan order, port register rows and the fix rounds*
   * - fix stage rounds on the first pass's routes (trial)
     - 0e61eb3
     - fix, stopped on DRT-1231 in the round's detailed route, twice; the retry of 0e61eb3 failed on
       the cell's name
     - -92.4 before repair
     -
     - -46.3 before repair
     -
     - 26,218, then 1,808
     -
     - *Scan order, port register rows and the fix rounds*
   * - pass from a clean build folder, tree stage with pads read before legalization
     - 500e8b5
     - tree, repaired (392 pins padded)
     - -55.6 (ECO budgets, read inputs)
     - -922.0
     - +1.1
     -
     -
     - 34,451, 54%
     - *Hold pads and the global route repairs*
   * - same pass, tree stage with pads read after legalization
     - 3fc2d93
     - tree, repaired (33 pins padded)
     - -3.5 (ECO budgets)
     -
     - +0.6
     -
     -
     -
     - *Hold pads and the global route repairs*
   * - same tree, global route stage with the electrical repair on global-route parasitics
     - 3fc2d93
     - global route, stopped in the electrical repair after 28,000 of 94,408 nets (2 minutes for
       each 1,000)
     - -304.0 before repair
     - -93,498.6
     - -18.2 before repair
     - 0 after 26 extra rounds
     -
     -
     - *Hold pads and the global route repairs*
   * - same tree, global route stage with the electrical repair on placement parasitics
     - 09f88cd
     - global route, crashed (signal 11 in the router) legalizing after the electrical repair
     - -304.0 before repair
     -
     - -18.2 before repair
     - 0 after 26 extra rounds
     -
     -
     - *Hold pads and the global route repairs*
   * - copy of the tree's database, global route without extra rounds, repairs in sessions, and
       the route read back from its segments
     - ffba2cb
     - global route, repaired (test copy, 11,178 congested gcells left by design of the test)
     - -0.1 (ECO budgets)
     -
     - +5.0
     - 11,178; 0% usage once read back
     -
     -
     - *Hold pads and the global route repairs*
   * - same tree, global route stage with the repairs in the session of the first route
     - 511f192
     - global route, repaired (91 minutes; 361 hold buffers, 1 delay cell)
     - -252.2 before repair, -19.0 after (ECO budgets)
     - -1,040.4 after setup repair
     - -27.7 before repair, +5.0 after
     - 0 after 26 extra rounds, none after repair
     -
     -
     - *Hold pads and the global route repairs*
   * - detailed route of the same pass, and the fix stage's first round on its extracted routes
     - 511f192
     - detailed route (8,039 s); fix round 1 stopped on DRT-1231, routed every net again and
       ended at 2,587 violations
     - -76.9 extracted, before the fix stage (ECO budgets)
     - -4,523.3
     - -16.2
     - 0
     - 4 (M4 spacing at the abutted macro rows)
     - 34,473 (with macros)
     - *Detailed route of 511f192 and its parasitics*
   * - electrical repair on the first route's parasitics read back from SPEF, trial on the
       ``groute.odb`` of 511f192
     - ff482e4
     - global route (repair only)
     -
     -
     -
     -
     -
     -
     - *Detailed route of 511f192 and its parasitics*
   * - macro rows one M4 pitch apart, to global route with the stage scripts of 511f192
     - 2218852
     - global route, repaired, then stopped on one gcell of the first route's report
     - -209.2 before repair, +0.2 after (ECO budgets)
     - 0 after repair
     - -22.3 before repair, +0.8 after
     - 1 gcell in the first route's report, none in the router's table or after repair
     -
     -
     - *Detailed route of 511f192 and its parasitics*
   * - the same pass from its tree, with the electrical repair on the first route's parasitics
     - ff482e4
     - global route, repaired (5,857 s; 1,527 slew buffers, 183 slew misses left)
     - -209.2 before repair, -188.5 after electrical repair, 0.0 after repair (ECO budgets)
     - 0 after repair
     - -22.3 before repair, +1.9 after
     - same first route, 18 extra rounds; none after repair
     -
     -
     - *Detailed route of 511f192 and its parasitics*
   * - the same pass routed in detail, extracted, and three fix stage rounds
     - 354c7bf
     - final (GDS); detailed route 7,452 s, fix stage 10,154 s
     - -58.5 before the rounds, -14.2 after (ECO budgets)
     - -4,111.1 before, -14.2 after
     - -12.6 before, +2.1 after
     - 1 gcell of overflow 1 left by the global route stage, read after the run
     - 0
     - 34,774 with SRAMs, 55% (global route stage)
     - *Detailed route and fix stage with the rows apart*
   * - trial ECO on that pass's global route, moved ports' nets routed incrementally
     - c458cac
     - global route with the ECO pins, repaired (12,807 s)
     - -1,126.9 (scrub port, SS, ECO budgets)
     -
     - +2.4 (``ret0_ready``, FF)
     - 1 gcell in the base, 26 with the ECO pins
     -
     -
     - *Trial ECO on the current flow's global route*
   * - sign-off of that pass (without ``--record``)
     - 2218852, ff482e4, 354c7bf
     - sign-off, ``SIGNOFF FAIL``
     - -14.2
     - -14.2
     - +2.1
     -
     - 77 markers (M6.W.3, M7.W.3)
     - 14,370 standard cells
     - *Sign-off of the pass with the rows apart*
   * - pass with the wide trunk rule, from an empty build folder
     - baa5b3e (placement), 02a544f (tree to route)
     - detailed route, extracted
     - +0.6 (global route, ECO budgets)
     - 0
     - +3.3 (global route)
     - 0
     - 0
     - 34,728 with SRAMs, 55%
     - *Pass with the wide trunk rule*
   * - its fix stage
     - 3ffb41c
     - fix round 2, stopped
     - -74.8 before, +3.9 after round 1
     -
     - -13.4 before, +1.9 after round 1
     -
     - 2,060 (router, after a retry on DRT-1231)
     -
     - *Pass with the wide trunk rule*
   * - trial ECO on that pass's global route, port buffers moved with their pins
     - 854792b
     - global route with the ECO pins, stopped before repair
     - -1,195.9 (``ret1``, SS, ECO budgets)
     -
     -
     - 18 gcells with the ECO pins
     -
     -
     - *Pass with the wide trunk rule*
   * - pass with the revised SRAM lead (tree from that pass's placement)
     - 6bf6180 (tree to route), 8e1ec96 (fix)
     - GDS
     - -50.7 on the extracted route, -2.8 after fix round 3 (ECO budgets)
     -
     - -8.9 on the extracted route, +2.0 after fix round 3
     - 0
     - 0 router violations after fix round 3
     -
     - *Pass with the revised SRAM lead*
   * - sign-off of that pass (without ``--record``)
     - 6bf6180, 8e1ec96 (fix)
     - sign-off, ``SIGNOFF FAIL``
     - -2.83
     - -2.83
     - +2.0
     -
     - 242 routing errors beside the trunk rule; DRC clean of judged classes
     - 14,526 standard cells
     - *Sign-off of the pass with the revised SRAM lead*
   * - trial ECO on that pass's global route, port chains moved with their pins
     - 8e1ec96
     - global route with the ECO pins, stopped in repair
     - -1,392.4 (scrub port, SS, ECO budgets, before repair)
     -
     - +0.1 (``ret1_ready``, FF, before repair)
     - 5 gcells with the ECO pins
     -
     -
     - *Trial ECO with the port chains moved along*
   * - tree with early port leaves padded, transport nets on the default rule
     - 862956e
     - global route
     - +1.0
     -
     - +4.6
     - 0
     -
     - 34,700 with SRAMs, 55%
     - *Tree with early port leaves padded*
   * - the same with the transport nets on the wide rule
     - 9f7573b
     - global route
     - -13.0
     - -606.1
     - +3.7
     - 0
     -
     - 34,909 with SRAMs, 55%
     - *Tree with early port leaves padded*
   * - SRAM aim 76 ps, transport nets on the default rule, trunk spacing five and four minimums
     - b53e574, 379a0ad
     - global route first pass, stopped after 58 and 39 rounds
     -
     -
     -
     - not converged
     -
     -
     - *Tree with early port leaves padded*
   * - trunk on minimum-width wires at double spacing, SRAM aim 76 ps
     - 552ea7c
     - global route
     - -7.6
     - -247.2
     - +0.2
     - 0
     -
     -
     - *Tree with the trunk on minimum-width wires*
   * - the same with the SRAM aim of 862956e (70 ps)
     - 5e3e38f (branch ``sram-aim-seventy``)
     - global route
     - +0.4
     - 0
     - +5.0
     - 0
     -
     -
     - *Tree with the trunk on minimum-width wires*
   * - pass of 552ea7c, detailed route and fix stage
     - 552ea7c
     - detailed route; fix round 1 stopped three times on DRT-1231
     - -41.2 on the extracted route (ECO budgets)
     - -2,110.3
     - -5.5 on the extracted route
     - 0
     - 0 router violations after detailed route
     -
     - *Pass with the minimum-width trunk*
   * - trial ECO on that pass's global route
     - 552ea7c
     - global route with the ECO pins, repaired
     - -2,084.2 (scrub port, SS, after repair)
     -
     - -4.9 (``rd``, FF, after repair)
     - 11 gcells with the ECO pins, 2 after repair
     -
     -
     - *Pass with the minimum-width trunk*
   * - that pass's fix stage with the retry from guides
     - 3cd04d1 (fix), 552ea7c (tree to route)
     - fix round 1 routed, round 2 running
     - +6.7 before round 2 (ECO budgets)
     -
     - -1.8 before round 2
     - 0
     - 0 router violations after round 1
     -
     - *Pass with the minimum-width trunk*
