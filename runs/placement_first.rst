=================================
First placement of the full block
=================================

The full RTL at 16 hazard entries was taken from a clean build folder through synthesis,
floorplan, power grid, scan swap, timing-driven global placement with chain stitching, repair
and detailed placement (``make place``, 8 threads). Timing is at SS with the func constraints,
ideal clocks and placement-estimated wires, with scan flops, clock gates, 5% derates, the 10% SRAM
derate and 30 ps uncertainty in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 60,912 (18,476 flops, 56 clock gates, 13 SRAMs)
   * - placed cells (no taps, no SRAMs)
     - 63,760
   * - die
     - 406.458 x 157.410 um
   * - utilization
     - 51.0%
   * - SLVT cells
     - 0
   * - worst setup slack, TNS
     - +3.9 ps, 0
   * - RUDY congestion
     - peak 162%, 3,078 of 196,788 bins over 100%
   * - scan chains
     - 16 core chains of 1,142 to 1,143 flops, one ring chain of 200

The die came out larger than the plan's 383 x 147 um because the standard cells take about
11,200 um2 after the scan swap against the plan's 8,000. The floorplan stage derives the outline
from the synthesized area at 50% and 2.6:1 and prints the derivation.

Three paths set the slack::

   g_lane[0].u_bank.head_valid_reg -> g_lane[3].u_bank.head_valid_reg    +3.9 ps
   registered snoop compare -> u_scrub.stage_data[3]                     about +30 ps
   scrub SRAM write data                                                 about +39 ps

The first is the return crossbar's grant loop: a lane's ``head_valid`` goes to the centre,
allocation runs, and ``take`` comes back to all four lanes, 22 cells over about 300 um. It has
no margin for clock skew and is the first candidate for an RTL change before freeze. Synthesis
buffer chains were the worst paths in the first trial, so the floorplan stage removes the 3,763
ABC buffers and repair rebuilds them.

The congestion estimate peaks in the centre column around the scrub SRAM, where the crossbar
meets the four lanes' head data. Only a global route can show whether that overflows; it was not
run at this stage. Hold, the FF corner and timing with a clock tree were not run.
