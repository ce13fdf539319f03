==========================================
Tree with the trunk on minimum-width wires
==========================================

The trunk rule of b53e574 (0.16 um wires at five minimums of spacing) kept the global route's
first pass from converging (*Tree with early port leaves padded*). 552ea7c keeps the trunk at the
minimum width of M6 and M7 with double spacing. A 40 um stage of such a wire adds about 2 ps at
SS, and the LEF's spacing table asks only the minimum spacing beside it, so the errors that the
router left beside the wide wire cannot arise. Two runs started from the placement of 02a544f
(``placed.odb`` and its hash files in a build folder of their own) with ``make groute THREADS=6``,
side by side:

* 552ea7c, with the SRAM branch window of f1bf662 (at least 68 ps, aimed at 76 ps at FF);
* 5e3e38f on the branch ``sram-aim-seventy``, the same with the window of 862956e (at least
  60 ps, aimed at 70 ps).

Both first passes converged, in 13 and 15 rounds of congestion repair, where b53e574 had not in
58. The tree stage of 552ea7c chose the same SRAM branches as b53e574, so the wide trunk spacing,
not the SRAM aim, had slowed the global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - 552ea7c (aim 76 ps)
     - 5e3e38f (aim 70 ps)
   * - SRAM lead at FF on the tree stage (ps)
     - 66.5 to 88.0
     - 62.5 to 78.7
   * - congestion rounds, congested gcells after the first pass
     - 13, 0
     - 15, 0
   * - setup before repair (ps)
     - -264.0
     - -197.6
   * - slew misses before and after repair
     - 708, 61
     - 557, 58
   * - hold buffers at global route
     - 80
     - 4
   * - setup, hold after repair (ps, ECO port budgets)
     - -7.6 (``ret1_data[499]_reg/D``), +0.2
     - +0.4, +5.0
   * - free tracks at the ``ret1`` and scrub cut
     - 5,503
     - 5,534
   * - SRAM lead at FF (ps)
     - 64.7 to 97.2
     - 49.9 to 83.8
   * - SRAM lead at SS (ps)
     - 116.7 to 162.6
     - 93.5 to 144.1
   * - port registers from the mean at SS, TT, FF (ps)
     - 30.4, 31.2, 30.8 (``g_lane[3].in_data[1]_reg``)
     - 22.5, 18.6, 20.3
   * - register clock slew at TT
     - 46.7 ps at most
     - 48.7 ps at most
   * - stage time (tree, global route)
     - 768 s, 2,072 s
     - 698 s, 2,085 s

The clock report on the global route fails both trees, each by a few picoseconds. The higher aim
of 552ea7c puts one SRAM 2.6 ps over the 160 ps bound at SS and one input register of lane 3 up
to 1.2 ps beyond the plan's 30 ps from the mean. The lower aim of 5e3e38f leaves one SRAM 5.1 ps
under finding R8's 55 ps at FF. The trunk's change moved no SRAM branch, and its rule now costs
three tracks a wire, not seven.

552ea7c went on to detailed routing, because it is main's configuration and its clock misses are
the smaller ones. Its setup miss is left to the fix stage's repair on the extracted routes.
