=============================================
Detailed route of 511f192 and its parasitics
=============================================

The pass of 511f192 (tree stage with the hold pads of *Hold pads and the global route repairs*,
global route stage with its repairs in the first route's session) was routed in detail from its
``groute.odb`` on 8 threads, with ``make finish``. At global route it had read setup -19.0 ps
(ECO budgets, SS), hold +5.0 ps and no overflow.

Detailed route
==============

The route took 8,039 s and ended with four violations, the same four as in the first pass::

   [INFO DRT-0199]   Number of violations = 4.
   Viol/Layer          M4
   Metal Spacing        4
   droute: NOT CLEAN, 4 violations, 0 antenna nets, all nets routed: 1

Each lies at y = 110.304 um, on the net from the lowest read-data pin (``rd_out[0]``) of a north
SRAM to its delay chain, in the four lanes where that SRAM stands over a bank 2 SRAM. The pin
spans 48 to 72 nm above the SRAM's bottom edge, and the bank 2 SRAM below abuts it. Its M4
obstruction covers its whole area, so it is wide metal, and the technology asks 72 nm between wide
metal and any other shape. The pin is 48 nm away. The first pass's record had put these errors
down to the delay chain cells, which were moved inside the macro's edges since, and the errors
stayed. The floorplan now leaves one M4 pitch between the macro rows (2218852, ``MACRO_ROW_GAP``),
which gives 96 nm, and the floorplan check holds the gap. On this pass's ``placed.odb`` the check
fails in all four lanes.

Timing on the extracted routes
==============================

The fix stage read the extracted routes and found the design much worse than the global route
had said::

   fix: setup -76.9 ps, hold -16.2 ps, 1644 slew and 1 capacitance violations

The worst setup path ended at ``ret0_data[361]_reg/D``. The slew misses reached 892.1 ps (limit
320 ps) at ``u_xbar.g_port[1].skid_q[274]_reg/SI``, on a net from a bank tag register to two
local gates and a scan input 70 um away, with 49.1 fF of wire. For the 150 worst pins, the
global routes of ``groute.odb`` (``estimate_parasitics -global_routing``) and the extracted routes
gave nearly the same slew:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean slew of the 150 worst pins
     - Pins over 320 ps
     - Wire of net ``_013510_``
   * - global route estimate
     - 510.3 ps
     - 150
     - 41.9 fF
   * - extracted routes
     - 534.1 ps
     - 150
     - 49.1 fF

The global route had seen the misses, but the stage's electrical repair ran on placement
parasitics and found only 75 of them (25% margin). It ran there because on global-route
parasitics the resizer routed each net again as it visited it, which would have taken about 3
hours.

Fix
===

The global route stage now writes the first route's parasitics to SPEF
(``estimate_parasitics -global_routing -spef_file``) and reads them back inside the repair session
before ``repair_design`` (ff482e4). Read back this way, the resizer takes them as they are and
estimates only the nets that it changes. A trial on ``groute.odb`` of 511f192:

.. list-table::
   :header-rows: 1

   * - Electrical repair on
     - Violations found (25% margin)
     - Buffers
     - Time
     - Slew violations left at the limit
   * - placement parasitics (stage of 511f192)
     - 75
     - 133
     - 76 s
     - 1,144 on the global routes
   * - first route's parasitics from SPEF (trial)
     - 1,668
     - 1,343
     - 62 s
     - 135

The fix stage's first round repaired the extracted design in a few minutes (853 slew buffers in
1,330 nets, 81 hold buffers, 142 cells resized, setup +0.05 ps before routing). Its incremental
detailed route then ran 50 minutes, reached 3,536 violations after the first optimization pass and
stopped on DRT-1231 at ``g_lane[1].u_decoder.s2_data[101]_reg/D``. As the stage provided, it then
destroyed the wires of all 82,131 signal nets and routed them again on their guides. That route
did not converge::

   [INFO DRT-0199]   Number of violations = 2587.
   fix: round 1, 1070 new or resized cells, 135 removed, 11999 nets routed again, 2587 routing violations

It fell from 54,186 violations to 2,587 by the eighth pass and stayed there in every later pass.
Of the 2,587, 1,044 are M2 end-of-line keep-outs, 271 M3 spacing and 269 M2 shorts, most in the
second macro row's logic between lane 1's bank 2 and lane 2 (x 125 to 275 um, y 60 to 100 um).
Nearly all of the resizer's nets among them existed before the round (numbers up to 29,381 in
``route.odb``), so the round's own nets are not the whole cause, and the cause was not found.
A rule of c6dceb3 that sent a round of more than 500 changed cells straight to that full route was
taken out again, and a stop on DRT-1231 now destroys only the wires of the named pin's net before
the next attempt.

Second pass of the floorplan change
===================================

The pass of 2218852, with the macro rows one M4 pitch apart, was built from synthesis to global
route in a build folder of its own, on 8 threads, with the stage scripts of 511f192.

.. list-table::
   :header-rows: 1

   * - Figure
     - 511f192
     - 2218852
   * - tree stage setup and hold (ECO budgets)
     - -3.5 / +0.6 ps
     - -1.4 / +0.4 ps
   * - hold pads at the tree stage
     - 33
     - 55
   * - first global route
     - 26 extra rounds, about 80 min with pin access
     - 18 extra rounds, 44 min
   * - setup and hold before repair
     - -252.2 / -27.7 ps
     - -209.2 / -22.3 ps
   * - after the stage's repairs
     - -19.0 / +5.0 ps
     - +0.2 / +0.8 ps
   * - free tracks at the ``ret1`` and scrub cut
     - 5,230 of 9,869
     - 5,322 of 9,869

That stage stopped: its first route's congestion report named one gcell (186.96, 110.01 um, beside
the scrub SRAM, capacity 28, usage 29, no layer given), while the router's own final table
showed no overflow on any layer, and none of the stage's three later routes reported any. The
stage had added that first count to the later ones. It now judges the congestion that its last
route leaves (ff482e4). The stage was started again from the same tree with the electrical repair
on the first route's parasitics. The first route was the same (18 extra rounds, 49 minutes beside
the other runs), and its parasitics showed 1,381 slew misses at the limit::

   groute: 1381 slew and 0 capacitance violations before repair
   [INFO RSZ-0034] Found 1695 slew violations.
   [INFO RSZ-0038] Inserted 1527 buffers in 1691 nets.
   groute: electrical repair 466 s
   groute: 182 slew and 0 capacitance violations after electrical repair

Setup on the global routes went from -209.2 to -188.5 ps with the electrical repair alone (TNS
from -56,844.9 to -28,684.0 ps), where the repair on placement parasitics had left it at
-209.2 ps. The stage then ended in 5,857 s beside the other runs, with no congestion left:

.. list-table::
   :header-rows: 1

   * - Global route stage of 2218852
     - Stage scripts of 511f192
     - Electrical repair of ff482e4
   * - electrical repair
     - 143 buffers, 756 s
     - 1,527 buffers, 466 s
   * - setup repair
     - 521 s
     - 482 s
   * - hold repair
     - 89 buffers, 838 s
     - 761 s
   * - setup and hold after repair (ECO budgets)
     - +0.2 / +0.8 ps
     - 0.0 / +1.9 ps
   * - slew misses at the limit on the global routes after repair
     - not counted
     - 183
   * - free tracks at the ``ret1`` and scrub cut
     - 5,322 of 9,869
     - 5,372 of 9,869

Its ``groute.odb`` was not routed in detail in this session.

Not run
=======

The fix stage of 511f192 was stopped after its first round, and neither its finish stage nor a
sign-off run was made on it, because the M4 errors rule that layout out. The targeted retry after
DRT-1231 has not been run. The trial ECO on its
``groute.odb`` had not ended its full global route with the ECO pins after five and a half hours
(100 extra rounds at most) when this record was written.
