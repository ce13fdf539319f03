==============================================
Global route trial after a first clock tree
==============================================

A development copy of the placed block, from the flow as it stood before the clean placement of
*First placement of the full block* (same RTL, same floorplan), was taken through a first clock
tree (``flow/cts.tcl`` in development, SRAM clock pins not yet on their leading branch) and
global route (``flow/groute.tcl``, 4 threads). It decided that the floorplan routes, and it found
two problems for the next runs. The database is not the one the README's figures come from.

The router's final report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1101116        376782           34.22%             0 /  0 /  0
   M3             1539341        599053           38.92%             0 /  0 /  0
   M4             1177450        477869           40.59%             0 /  0 /  0
   M5             1366671        385177           28.18%             0 /  0 /  0
   M6             1121683        343508           30.62%             0 /  0 /  0
   M7             1143475         84559            7.39%             0 /  0 /  0
   Total          7449736       2266948           30.43%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:36:02
   worst slack max -141.7
   worst slack min -98.4

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement (ideal clocks)
     - After clock tree and global route, before repair
   * - setup WNS at SS
     - +3.9 ps
     - -141.7 ps
   * - hold WNS
     - not timed
     - -98.4 ps
   * - overflow
     - RUDY peak 162%
     - 0

The centre-column hot spot that the placement estimate showed does not overflow: every layer
stays under 41% and M7 is almost free, which leaves the tracks that finding R7 of *Peebles-ECC
Design Review* asks for over the ret1 and scrub spans. The first problem is run time. The router
spent most of its 36 minutes in extra iterations, and it warns that ``scan_en`` is one net of
18,533 terminals. In the func constraints ``scan_en`` is held at 0 by case analysis, so repair
never buffers it. The fix is a buffer tree on ``scan_en`` (and ``test_mode``) before global
placement, built against the shift constraints. The second problem is timing: with the clock tree
in, the crossbar grant loop and the scrub staging compare (``u_scrub.stage_data``) lose about
140 ps, and hold needs repair on the SRAM inputs. Repair after global route was still running
when this record was written (-71.9 ps at its 40th iteration), so its result is not known.

Not run: detailed route, the FF corner after repair, the SRAM clock lead (R8), and the trial with
the ECO pin positions (R7).
