=============================================
Tree with early port leaves padded
=============================================

Three changes to the tree stage answer the clock report's misses on the extracted route of
6bf6180 (*Pass with the revised SRAM lead*), and two global routes judged the transport rule. Each
run started from the placement of 02a544f (``placed.odb`` copied with its hash files into a build
folder of its own) and ran ``make groute THREADS=6``, which now also runs the clock report on the
global route.

.. list-table::
   :header-rows: 1

   * - Miss on 6bf6180
     - Cause
     - Change
   * - ``scrub_data[238]_reg`` 30.0 ps before the register mean at SS
     - balance pads each group at its root, and a port register's offset is its leaf's
     - a leaf whose earliest port register is over 15 ps early at SS gets pads up to the mean
       (``PORT_LEAF_EARLY``, 4c450ab)
   * - five scrub register clock pins up to 106.3 ps of slew at TT
     - ``u_scrub.stage_data[0][0]_reg`` lay 41 um from its leaf buffer, and the leaf net took
       141 um (127.9 ps on the global route already)
     - leaf reach 30 um in place of 40 um (4c450ab)
   * - SRAM lead 54.8 ps at FF
     - lane 2's transport nets on the wide rule took routes of twice their length, and single
       leads moved by -11.7 to +9.9 ps from the tree stage
     - transport nets on the default rule (862956e)

The first tree run stopped in the SRAM branches, because the new step named its pad feed
``source``, the array in which the branches keep their trunk nodes (fixed in 23ad603). A run with
the lead minimum raised to 65 ps and the target to 72 ps, still on the wide rule, spread the leads
to 63.7 to 88.0 ps at FF and 151.3 ps at SS on the tree stage, since trunk nodes lie about 20 ps
apart, and was stopped there.

Both trees below padded four leaves of lane 2's port registers (5 pads) and moved 17 registers to
a nearer leaf. Their tree stages gave the same leads, 62.5 to 78.7 ps at FF and 111.6 to 134.8 ps
at SS.

.. list-table::
   :header-rows: 1

   * - Global route
     - 862956e, default rule
     - 9f7573b, wide rule
   * - slew misses before repair
     - 635
     - 3,226
   * - setup, hold after repair (ps)
     - +1.0, +4.6
     - -13.0, +3.7
   * - slew misses after repair
     - 56
     - 556
   * - free tracks at the ``ret1`` and scrub cut
     - 5,434
     - 5,107
   * - SRAM lead at FF (ps)
     - 47.5 to 75.1
     - 37.2 to 81.5
   * - SRAM lead at SS (ps)
     - 93.2 to 129.5
     - 70.5 to 136.3
   * - port registers from the mean at SS, TT, FF (ps)
     - 28.7, 24.8, 23.6
     - 63.7, 53.4, 46.4
   * - register clock slew at TT
     - 46.2 ps at most
     - 129.1 ps at ``u_scrub.stage_data[0][0]_reg/CLK``

The two runs differ only in the transport nets' rule. On the wide rule, each transport net takes
five M6 or M7 tracks and blocks its neighbours, and the buses that share those layers detour: the
slew misses before repair grow fivefold, the leaf net of ``u_scrub.stage_data[0][0]_reg`` detours again, and the
port registers move up to 63.7 ps off the mean (``scrub_addr[12]_reg``). On the default rule every clock limit but the SRAM
lead is met on the global route. The transport nets there also took M4 and M5 (43 um of M4 guides
on lane 2's bank 0), and the least lead fell 15 ps below its tree stage figure while the mean fell
by 5.5 ps.

The wide rule was tried again (9f7573b) because the default rule's leads were low, before this
comparison was read. f1bf662 returns to the default rule and moves the lead window up to a
minimum of 68 ps and a target of 76 ps at FF on the tree stage. Its run was stopped in the first
pass of its global route when sign-off of 8e1ec96 found spacing errors beside the trunk rule
(*Sign-off of the pass with the revised SRAM lead*), and b53e574 widened the rule's spacing to
five minimums. The tree stage of b53e574 gave the same SRAM branches as that of f1bf662:

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM lead on the tree stage of b53e574 (ps)
   * - FF
     - 66.5 to 88.0; lane 3's bank 2 under the 68 ps minimum, with no trunk node that gives more
   * - SS
     - 116.0 to 151.6

Its global route's first pass was stopped after 58 rounds of congestion repair, against 20 and
19 in the two runs above, at about 2.3 minutes a round. The wider spacing takes about seven M6 or
M7 tracks for each trunk wire where five were taken before. A spacing of four minimums keeps the
same three tracks between a signal and the trunk's centre line in the detailed router and takes
one track less in the global route. A run of it from the same placement (379a0ad, on the branch
``trunk-spacing-four``) gave the same SRAM branches on its tree stage and was stopped after 39
rounds of congestion repair, also without converging. Neither run reached repair or the clock
report. Whether the wider trunk rule or the higher SRAM aim of f1bf662 slows the global route has
not been separated: the congestion map of either run was not read.
