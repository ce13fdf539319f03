======================================
Clock tree with chains by clock gate
======================================

The RTL of cbdacd6 was taken from global placement through the clock tree and global route with
the flow of 847417f (``make groute``, 8 threads). Against *First clock trees and a global route*,
the chains keep the flip-flops of one clock gate together, the SRAM branches start from the tree's
first levels, and the leads are measured against a register mean taken afresh.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree of 690f8a5
     - This run
   * - placed cells, utilization
     - 65,520, 51.1%
     - 65,620, 51.1%
   * - setup WNS after placement (ideal clocks)
     - +38.2 ps
     - +34.2 ps
   * - hold endpoints before repair (5 ps margin)
     - 15,386
     - 8,365
   * - hold buffers after the tree
     - 18,097, stopped at -43 ps
     - 12,413, every endpoint at its margin
   * - setup and hold WNS after the tree
     - +2.0 / -43.0 ps
     - -12.4 / +4.4 ps
   * - SRAM lead at FF, lowest
     - 28.7 ps (lane 3)
     - 60.1 ps (lane 3, bank 1)
   * - global route
     - no overflow, 11.5 min
     - no overflow, 10.2 min
   * - setup and hold WNS on global routes, before repair
     - -134.4 / -75.1 ps
     - -147.3 / -67.5 ps

The clock report after the tree (``reports/clock_cts.txt``)::

   cts, corner SS, core_clk register mean 461.3 ps
   group                     pins       min      mean       max      skew
   SRAM clock pins             13     303.9     316.2     353.9      50.0
   port registers            2669     441.1     456.5     475.1      34.0
   other registers          15611     433.8     462.2     498.7      64.8
   port registers within 20.3 ps of the mean (worst g_lane[2].in_data[240]_reg/CLK)

   cts, corner FF, core_clk register mean 293.3 ps
   SRAM clock pins             13     182.9     200.7     233.2      50.3
   port registers            2669     277.4     291.3     312.5      35.2
   other registers          15611     272.8     293.6     329.0      56.2
   SRAM lead over the register mean 60.1 ps, over the earliest register 39.6 ps
   clock_report: FAILED, SRAM lead at FF is 60.1 ps, under 75 ps
   port registers within 19.3 ps of the mean (worst ret0_data[8]_reg/CLK)

Eleven SRAMs lead by 79 to 110 ps at FF. Lane 3's banks 0 and 1 lead by 67 and 60 ps, because
their clock pins lie about 430 um from the west clock pin. The port registers stay within 21 ps
of the mean at both corners.

The global route's report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1104971        421899           38.18%             0 /  0 /  0
   M3             1544820        643621           41.66%             0 /  0 /  0
   M4             1181220        510022           43.18%             0 /  0 /  0
   M5             1371503        416815           30.39%             0 /  0 /  0
   M6             1114693        366167           32.85%             0 /  0 /  0
   M7             1144435         96835            8.46%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:10:11

On global-route parasitics, setup was repaired to +0.4 ps in 280 moves. Hold then showed 7,617
misses, the worst on the assembly registers that take the SRAMs' read data (-67.5 ps at SS). The
SRAMs' lead at SS, which placement parasitics put under 160 ps against the register mean, grows
once the gated branches of those registers have their global routes, and the SRAM's earliest read
data then arrives before their hold time. Hold repair worked through them at about 50 buffers a
minute and was stopped after 52 minutes, at -38.6 ps and a hold TNS of -66.8 ns (from -174.0 ns),
so ``groute.odb`` was not written. The window for the lead is narrow: at SS its read data must not overtake the gated
assembly registers, and at FF its inputs need 75 ps.

A tree with the SS bound lowered from 160 to 115 ps was built on a copy of the same placement and
stopped before repair. Every branch reached its FF minimum before its SS lead came under 115 ps:
the RVT delay buffers slow down about 1.76 times from FF to SS (21 to 37 ps), the register tree
about 1.6 times, so each delay buffer takes nearly as much lead at FF as at SS. The SS leads stayed
between 100 and 161 ps. The window cannot be met by delay buffers alone, and the next step is a
delay stage on the SRAMs' read data, placed by script beside each SRAM, so that the read data of
a leading SRAM reaches the assembly registers after their hold time without 7,000 repair moves.

Not run: detailed route, extraction, GDS and sign-off. The trial ECO ran from the tree's database
instead (*Trial ECO on the tree of 847417f*).
