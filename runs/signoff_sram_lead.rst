===============================================
Sign-off of the pass with the revised SRAM lead
===============================================

``signoff run signoff/peebles_ecc.toml -j 8`` (without ``--record``) ran on the final database of
the pass with the revised SRAM lead (placement of baa5b3e, tree to route of 6bf6180, fix stage of
8e1ec96; *Pass with the revised SRAM lead*) in a worktree of 8e1ec96, whose folder has no lock to
compare, and took 2,130 s. It gave ``SIGNOFF FAIL``: 20 checks passed, routing, DRC, LVS,
parasitics, clocks and electrical failed, and slack and the run record stayed open. DRC, LVS,
parasitics and electrical failed only on their pending rows, under which nothing fails any more:
the fix stage's repeaters, open net check and the trunk width of baa5b3e closed them.

::

   OPEN  slack        35 of 36 items passed, 562 s
         fail setup/func/SS: -0.00283 ns (at least 0), scrub_en_reg/QN to u_scrub.stage_data[2][254]_reg/D;
         1 of 40448 endpoints miss, by 0.00283 ns in all
   FAIL  routing      4 of 9 items passed, 1469 s
         fail rules/Metal_Spacing/M6: 206 ...
         fail rules/Metal_Spacing/M7: 32 ...
   FAIL  clocks       14 of 16 items passed, 2119 s
         fail slew/func/TT: 105.66 ps (at most 60), u_scrub.stage_data[0][0]_reg/CLK; 5 of 18480 pins over
   SIGNOFF FAIL peebles_ecc (not signed off): 20 passed; failed: routing, drc, lvs, parasitics,
   clocks, electrical; open: slack, record

Figures
=======

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Sign-off of 354c7bf
   * - setup at SS
     - -2.83 ps, one endpoint of 40,448
     - -14.2 ps, one endpoint
   * - hold
     - +2.0 ps
     - +2.1 ps
   * - slew, capacitance
     - met
     - 163 pins over 320 ps at SS
   * - routing
     - 238 spacing, 2 corner spacing and 2 end-of-line errors, all beside wires on the trunk rule
     - one open trunk net, 5 spacing and 2 minimum-area errors
   * - DRC
     - nothing beyond a stock block's classes
     - 77 width markers on the trunk rule
   * - LVS, parasitics
     - met
     - the open trunk net
   * - register clock slew at TT
     - 105.66 ps at 5 pins of one scrub leaf
     - 38.5 ps
   * - IR drop
     - 1.79% (12.5 mV) on VDD, 1.55% (10.9 mV) on VSS
     - 1.85% on VDD, 1.66% on VSS
   * - power
     - 183.19 mW
     - 182.45 mW
   * - die, cells
     - 64,626 um2 die, 14,526 um2 of standard cells
     - 64,626 um2, 14,370 um2
   * - bench on the final netlist
     - 20 of 20 gate-level runs, 124.39 B per cycle, latency 9 cycles
     - the same

The clock report (``scripts/clock_report.tcl``, ``STAGE=final``) on the same database failed only
the register clock slew (105.7 ps at TT). The SRAMs led the register mean by 55.0 to 86.6 ps at FF
and 99.5 to 149.5 ps at SS, within the window of 55 and 160 ps, and the port registers stayed within
29.1 ps of the mean at SS, 23.4 ps at TT and 21.3 ps at FF.

Causes and fixes
================

Routing. 180 of the 242 errors lie beside SRAM transport nets and 50 beside trunk nets, all on the
rule of 0.16 um width and 0.096 um spacing. At ``clknet_trunk_4`` and ``net28176`` (168.5,
43.7 um) the trunk's M6 wire is centred at y = 43.792 um and the signal wire at 43.664 um, two
tracks below: 0.032 um from the wide wire's edge, where the spacing table asks 0.072 um. That is
the rule's 0.096 um kept from a minimum-width wire on the trunk's centre line. The transport nets
take the default rule from f1bf662, and the rule's spacing is five minimums (0.16 um) from
b53e574, which keeps a signal three tracks from the centre line and 0.096 um from the edge.

Clock slew. The five pins lie on the leaf of ``u_scrub.stage_data[0][0]_reg``, 41 um from its
leaf buffer, whose net took 141 um around the channel east of the scrub SRAM. The tree's leaf
reach is 30 um from 4c450ab.

Setup. The one endpoint misses by 2.83 ps. The fix stage's last round measured -2.8 ps on its own
estimate with the ECO port budgets, so sign-off and the flow agree here.

The project's own checks then ran on the same database with the Makefile's settings, and each
passed::

   scan_shift: passed, 17 chains
   xcheck: passed, 912 samples of the control outputs, none unknown
   slvt_share: passed, SLVT is 0.89% of 92909 cells (limit 35%)
   check_floorplan: build/peebles_ecc/placed.odb matches the floorplan and scan plan
   check_floorplan: build/peebles_ecc/final.odb matches the floorplan and scan plan

The ECO revision, the views and the ECO's own checks of ``make signoff`` were not run on this
pass.
