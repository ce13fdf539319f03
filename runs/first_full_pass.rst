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

Every leaf arrives about 50 ps later on global routes, but neighbouring branches move together,
within 4 ps of each other. On this copy the hold slack at ``g_lane[1].u_decoder.s1_data[133]_reg/D``
was +1.9 ps at FF, where the global route stage read -36.9 ps before its repair. The copy was
routed without the stage's ``pin_access``, and why the two differ is not known yet. A clock-wire
estimate that matches the routed tree is still wanted, since every port budget counts from the
mean arrival.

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

Not yet run when this record was written: detailed route and everything after it, and the trial
ECO from this ``groute.odb``. The record will be completed from the reports of the same build
folder.
