=====================================
First clock trees and a global route
=====================================

Four clock tree runs (``make cts``, 8 threads) and one global route were made on the way to the
first full pass. Each was stopped or kept for what it showed, and each led to a change in the
flow or the RTL. Slack is from the flow's own sessions on placement or global-route parasitics,
with SS and FF loaded together.

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
     - Change that followed
   * - tree on the placement of fcb7bfe, repair stopped
     - ``scan_en``, released from its case analysis, was timed at 1.0 GHz into the clock gates'
       SE pins (-241 ps) and the ring flops' SE pins (-343 ps), and repair spent its time there
     - paths from ``scan_en`` made false in the flow's own reading of the constraints
   * - tree on the placement of fcb7bfe, repair stopped at 500 iterations
     - setup repair stalled at -35 ps on the scrub SRAM's write data. The path ran from the snoop
       register through the staging compare and the round robin to a 256-bit select, against an
       SRAM clock that leads by 140 ps at SS. Hold repair with a 20 ps margin found 24,807
       endpoints and had placed 18,089 buffers when it was stopped
     - RTL change cbdacd6 (staging compare on the snoop pins, a cycle early); hold margin 5 ps;
       setup repair limited to 300 iterations
   * - tree on the placement of cbdacd6, SRAM branches allowed on the pin's net
     - setup closed after repair (+2.0 ps). Hold repair found 15,386 endpoints, placed 18,097
       buffers and stopped at -43 ps (RSZ-0064). The eastern SRAMs still missed the lead
     - kept for the global route below
   * - global route of that tree
     - no overflow in 11.5 minutes, against 36 before ``scan_en`` had a buffer tree. Repair then
       found 9,608 hold misses, the worst on the assembly registers behind the SRAMs
       (-75 ps at SS), and worked through them at about 100 buffers a minute
     - stopped; SRAM branches off the pin's net, leads measured against a fresh mean, chains
       ordered by clock gate

The global route's report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1104970        416405           37.68%             0 /  0 /  0
   M3             1544820        628541           40.69%             0 /  0 /  0
   M4             1181220        485589           41.11%             0 /  0 /  0
   M5             1371503        397040           28.95%             0 /  0 /  0
   M6             1114693        348025           31.22%             0 /  0 /  0
   M7             1144435        102204            8.93%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:11:31
   worst slack max -134.4
   worst slack min -75.1

The SRAM read-data misses came from the branches on the pin's net. Each added a buffer input to
that net, which made its first repeater 40 ps slower at SS (the pin's own delay rose from 55 to
95 ps). Every register moved with it, after the script had measured the register mean, so the
SRAM leads came out about 50 ps larger at SS than the script reported, and the SRAMs' earliest
read data reached the gated assembly registers before their hold time. The script now measures
the mean again with every lead, and the branches start from the tree's own first levels.

Most of the other hold misses were scan paths. The chains were stitched by place alone, so
neighbouring flip-flops on different clock gates' branches followed each other. One such path,
from an ungated decoder flop (clock at 266 ps, early, at FF) to a flop behind the decoder's third
clock gate (351 ps, late), missed hold by 53.5 ps. The stitching now keeps the flip-flops of one
clock gate together within each chain's band.

The clock report on the tree of the third run (``reports/clock_cts.txt``)::

   cts, corner FF, core_clk register mean 291.9 ps
   group                     pins       min      mean       max      skew
   SRAM clock pins             13     154.5     185.9     238.3      83.9
   port registers            2669     280.9     292.9     311.1      30.2
   other registers          15611     272.8     291.8     328.4      55.6
   ring registers             200      81.0      83.9      88.7       7.7
   SRAM lead over the register mean 53.6 ps, over the earliest register 34.5 ps
   clock_report: FAILED, SRAM lead at FF is 53.6 ps, under 75 ps
   port registers within 19.1 ps of the mean (worst ret0_data[505]_reg/CLK)

The port registers stay within 30 ps of the mean at both corners. The SRAM lead is short at FF for
the six SRAMs of the two eastern lanes, as *Peebles-ECC Implementation Flow* explains.

Not run: detailed route, extraction and sign-off on these trees.
