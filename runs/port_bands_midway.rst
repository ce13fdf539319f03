=========================================
Read data delay and midway port registers
=========================================

The flow of 26f496a was run from a clean checkout (``make signoff``, 8 threads) and stopped in
global route. Against *Clock tree with chains by clock gate* it added three changes: each read
data bit of the twelve reorder-bank SRAMs gets an HB4xp67 and a BUFx2 beside its pin
(``flow/read_delay.tcl``), the output registers of ``ret0``, ``ret1`` and the scrub port are
placed by script in bands at the south edge, those of ``ret1`` and the scrub port midway between
their base and ECO pins (``flow/port_registers.tcl``), and the flow times every port with the ECO
budgets. The RTL was that of 423c264, whose return ports' ready pins no longer reach the output
registers' clock gates.

Read data delay
===============

On the tree of 847417f, before repair and with placement parasitics, the chain moved the worst
SS hold slack of the bank SRAMs' read data from -60.8 to +56.5 ps, and their worst setup slack
from 720 to 568 ps. In this run the tree's hold repair needed 9,085 buffers, against 12,413 on
the tree of 847417f, and every endpoint reached its 5 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree of 847417f
     - Tree of 26f496a
   * - cells after synthesis
     - 61,034
     - 62,339
   * - setup WNS after placement (ideal clocks)
     - +34.2 ps (base budgets)
     - -1.5 ps (ECO budgets)
   * - setup and hold WNS after the tree, before repair
     -
     - -179.0 / -80.2 ps
   * - setup and hold WNS after the tree, after repair
     - -12.4 / +4.4 ps
     - -40.0 / +4.9 ps
   * - hold buffers after the tree
     - 12,413
     - 9,085
   * - cell area, utilization
     - 33,718 um2, 54%
     - 34,223 um2, 54%
   * - port registers against the mean, SS and FF
     - 20.3 / 19.3 ps
     - 15.4 / 11.5 ps
   * - SRAM lead over the register mean at FF
     - 60.1 ps
     - 63.7 ps

Setup after the tree
====================

Two paths decided the next changes. Before repair the worst ran from the crossbar's round-robin
pointer through both arbiters and the grant buffers into the clock-gate enable of ``ret1``'s
output register::

   u_xbar.pointer[0]_reg/CLK         505.8
   ... 16 cells, the grant buffered for 2,100 selects ...
   u_xbar.g_port[1].u_out_gate.u_icg/ENA   1392.0
   u_xbar.g_port[1].u_out_gate.u_icg/CLK   1304.9 (clock network delay)
   slack (VIOLATED)                          -179.0

The gate's clock arrives about 200 ps ahead of its registers. 288a40b opens the gate on any
eligible PC, ahead of arbitration. After repair the worst path was the snoop compare into
``scrub_valid``, -48.9 ps at SS: ABC, given one 1,000 ps target and no input arrival, had
built the 25-bit compare as a chain of four OR5 gates behind the 450 ps input budget. be5c311 maps
the logic between the inputs and their first flip-flops on its own, with a 250 ps target. With
both changes and the same flow, a tree built beside this run (4 threads) ended at -9.9 ps setup
after repair, with a TNS of -17.4 ps.

Global route
============

Global route did not converge. A copy of the tree's database, routed with three congestion rounds,
left 11,244 overflows, all but 94 of them horizontal::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1112395        455713           40.97%             6 /  0 / 5070
   M4             1189618        581104           48.85%             6 /  0 / 4172
   M6             1119392        421535           37.66%             6 /  0 / 1908
   Total          7509347       2718997           36.21%            18 / 12 / 11244

The overflow lay in one column, x = 190 to 240 um, from the south edge up to 115 um, over the
scrub SRAM and the centre of the south band. The midway registers put the 524 ``ret1`` outputs
30 um west of their pins and the 298 scrub outputs 40 um east of theirs, so that 822 nets ran
sideways along the south edge across each other. The flow's own global route was stopped after 35
minutes of extra rounds.

be5c311 kept the bands, at half the density of a row, over the base pins, and added the gate and
input-cone changes. From a clean checkout its tree ended at -16.6 ps setup (TNS -80.1 ps) and
+4.8 ps hold after repair, with 8,611 hold buffers, but global route was still in extra rounds
after 13 of them and was stopped. 847417f, without bands, had converged after 11. The placement
RUDY maps of the two runs differ only along the south edge, in 20 x 15 um bins (points of the
mean RUDY)::

   y (um)   x = 120   140   160   180   200   220   240   260
     15        +17    +5   +11   +25    +7   +19   +24   +29
      0        +18   +17   +20   +38   +21   +11   +21   +24

The bands add their registers' input and output nets to the south edge, which already carries
the crossbar and the pins' routes, so both band placements were dropped in 5227fde. The port
registers are placed by the timing-driven placer against the ECO budgets, and the ECO routes and
buffers the 822 moved nets itself.

Not run: detailed route, GDS and sign-off.
