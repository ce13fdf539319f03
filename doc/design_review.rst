=========================
Peebles-ECC Design Review
=========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported only faults they could
show with a failing case. The plan was then fixed, and *Peebles-ECC Specification* and
*Peebles-ECC Interface* state the result.

In the last column, "pending" means that the test or run has not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Run
   * - R1
     - Two-line read window. PC0 alone at one burst per cycle, lines in slot order, half 1 first on
       every third line, both return ports ready. Two entries release no more than the input brings,
       so a cycle lost to a bank conflict is not made up. Latency passes 12 cycles within the first
       ten lines and grows until the 96 slots are full, and with four PCs the return rate falls below
       102.4 B per cycle.
     - high
     - Three-line read window and assembly buffer, about 2,000 more flip-flops. An entry is held
       for four cycles (pick, read, load, take), so three entries give 0.75 line per cycle against
       0.5, and two would give exactly 0.5. Repeater stages are kept out of that loop. The reorder
       bank's unit testbench measured 4 cycles from a bank write to ``head_valid`` for isolated
       lines and 4 to 5 cycles in this order. The full-design testbench measures at most 9 cycles
       in this order.
     - ``test=latency`` (latency limit on every line of that pattern), ``test=workload``
       (``FIGURE return_bytes_per_cycle``)
     - passed on the RTL (signoff bench at 8947a03)
   * - R2
     - The snoop missed bursts and scrubs at the cycle boundaries. A burst presented in the snoop's
       cycle P sat in the input register in P + 1, which was not compared, and was scrubbed later
       with data older than the write. A scrub offered with ``scrub_ready`` high completed its
       transfer in P + 1, after the contract's cycle. An entry chosen for dispatch was in the SRAM
       read stage during the compare and was offered afterwards.
     - high
     - One timeline. In P + 1 the registered snoop is compared with the input registers, every
       decoder stage whatever the class (a no-scrub bit travels with the burst), the staging
       registers and the transfer into the table, every entry and both read stages. The entry at
       the FIFO head is dispatched only if it does not match the registered snoop. An entry stays
       valid until its transfer or cancellation, and ``scrub_valid`` is cleared at the edge that
       registers the snoop.
     - ``test=snoop_sweep``, with a memory model that applies writes in contract order. The Murphi
       model ``hazard_pipeline.m``, run by ``make model``.
     - model without error; passed on the RTL (signoff bench at 8947a03)
   * - R3
     - Scrub writes and snoops carried no PC number. PC0 and PC3 both return line address 0x1A2B3C,
       which is legal in each. PC3's host-corrected burst is offered as a scrub that names no PC, and
       a normal write to PC0's copy cancels PC3's scrub.
     - high
     - ``scrub_pc``, one snoop port per HBM3 channel with a PC bit (one port could not carry two
       channels' writes at up to 0.8 lines per cycle each), 25-bit compares, and the PC in
       FIRST_FAIL. The south edge grows to 2,625 pins.
     - ``test=same_address``, including snoops on both ports in one cycle
     - passed on the RTL (signoff bench at 8947a03)
   * - R4
     - The first read return after a core reset was lost and its PC deadlocked. ``rd0`` slot 0
       half 0 is presented in the first cycle after ``core_rst_n`` rises, while the synchronized
       reset still holds the input register. The burst is dropped silently, line 0 does not complete
       and PC0 releases no line again. A ring frame in the first ``ring_clk`` cycle after a ring
       reset is lost the same way.
     - high
     - Registered output ``core_reset_done``, with bursts and snoops taken only while it is high.
       The ring takes frames from a stated edge after ``ring_rst_n`` rises.
     - ``test=core_reset`` (first burst in the first cycle in which ``core_reset_done`` is high,
       watchdog on each PC's head slot), ``test=ring_reset`` (frame at the first edge at which it may
       be taken)
     - passed on the RTL (signoff bench at 8947a03)
   * - R5
     - After a reset of one domain the enable handshake depended on the number of past writes.
       Enables written twice (toggle 0, 1, 0), then a core reset alone. The core's last-seen toggle
       resets to 0, equal to the request, so the written enables never reach the core while a ring
       read shows them. A ring reset after an even number of writes never delivers the defaults.
     - high
     - Both crossings run continuously, whatever was written, and ``core_reset_done`` stays low
       until the first enable word has landed. The specification adds that a receiver's acknowledge
       follows its synchronized request while it is in reset, so that the first word it copies is a
       held one.
     - ``test=core_reset`` and ``test=ring_reset``, with enables written once and twice before the
       reset. Behaviour, such as no scrub while scrubbing is disabled, must follow the ring readback.
     - passed on the RTL (signoff bench at 8947a03)
   * - R6
     - Synchronous reset did not reach registers behind a closed clock gate. ``ret0`` output and
       skid registers full, ten hazard entries waiting, both ports stalled, core reset for 20 cycles.
       No gate enable rises, so the gated state keeps its values, ``ret0_valid`` stays high through
       the reset, and scrubs from before the reset are offered after it.
     - medium
     - The ``clock_gate`` wrapper opens the gate while its domain is in reset.
     - ``test=core_reset`` with that case, on the RTL and on the netlists with the ICG model. The
       four-state Icarus run for the control outputs.
     - passed on the RTL (signoff bench at 8947a03); netlists and the four-state run pending
   * - R7
     - The ECO pin swap loads an already busy cut. After the swap all ``ret1`` and scrub nets (about
       850) cross the line between the two spans, where the crossbar already puts 1,300 to 1,850
       nets. With the kit's 25% layer adjustment that is 88 to 109% of the horizontal capacity there,
       and the ECO can add only buffers and may not touch the clock tree.
     - medium
     - The ``ret1`` and scrub port registers are placed between their base and ECO pin positions,
       about 850 horizontal tracks are kept free above those spans, and the base is closed against
       the ECO budgets at the ECO pin positions. After the first trial the flow times every port
       with the ECO budgets, and the ready pins and the arbiter no longer reach the clock-gate
       enables of the return ports' output and skid registers. Scripted bands of port registers,
       midway or over the base pins, overflowed global route in the base and were dropped.
     - Trial ECO global route of a copy of the base with the ECO pin positions, timed at SS with the
       ECO budgets before the tree is frozen. Overflow must be zero and slack positive on ``ret0``,
       ``ret1`` and the scrub port.
     - failed on the unrepaired tree of 847417f: no overflow and 5,678 tracks free at the cut, but
       -117 ps on ``ret1``, -150 ps on ``ret1_ready`` and -83 ps on ``ret0`` at SS (*Trial ECO on
       the tree of 847417f*). Failed on the global route of 6bf6180 before repair: -1,332.8 ps on
       ``ret1`` and -1,392.4 ps on the scrub port, with 3,977 tracks free at the cut but none in
       the pin band between the spans (*Trial ECO with the port chains moved along*)
   * - R8
     - The SRAM clock advance covered the SRAM hold only at SS. The typical-only SRAM view holds
       55 ps derated plus 10 ps uncertainty at all corners, while a 60 ps advance at SS shrinks to
       about 32 ps at FF. A register beside a macro then misses hold by 4 to 15 ps on about 1,400
       SRAM input nets.
     - medium
     - The SRAM branch arrives ahead of the register leaves at FF by enough for hold without hold
       buffers, and by at most 160 ps at SS. The figure was 75 ps at FF and is now 55 ps: on the
       extracted route of 02a544f the SRAMs needed at most 43.4 ps (lead less the worst FF hold
       slack at the inputs, scrub SRAM), and 75 ps left the earliest SRAM 164.1 ps ahead at SS. The
       figures are estimates on the typical-only view.
     - Post-CTS report of FF hold at each SRAM input with the derated view, and of the SRAM clock
       advance at SS and FF
     - partly met at 847417f: 11 SRAMs lead by 79 to 110 ps at FF, lane 3's banks 0 and 1 by 67
       and 60 ps, and their inputs' hold rests on repair (*First clock trees and a global route*).
       At 02a544f (route stage, extracted) every SRAM leads by 78.3 to 100.7 ps at FF with FF hold
       slack of at least 50.2 ps at its inputs, and by up to 164.1 ps at SS (*Pass with the wide
       trunk rule*). Met on the final database of 8e1ec96: 55.0 to 86.6 ps at FF, 99.5 to 149.5 ps
       at SS, and FF hold met at every SRAM input in sign-off (*Sign-off of the pass with the
       revised SRAM lead*)
   * - R9
     - ``scrub_valid`` was driven through a comparator to the pin. Snoop register, 23-bit compare
       and AND with the valid, then the pin, about 364 ps at SS. That fits the 520 ps that a 450 ps
       budget leaves, but it is not a registered output, and the scrub pins move about 80 um in the
       ECO. The review also counted clock insertion delay into the budget, which is rejected because
       port budgets count from the mean clock arrival.
     - medium
     - The snoop pins are compared with the next value of the scrub output register, ahead of the
       snoop register, and the ``scrub_valid`` flip-flop is cleared at that edge.
     - Timing at SS shows a register-to-pin path at ``scrub_valid``. ``test=snoop_sweep`` with a
       matching snoop in P and ``scrub_ready`` high in P + 1, where no transfer may follow.
     - passed on the RTL (signoff bench at 8947a03); SS timing pending
   * - R10
     - ECO output budgets reported as unreachable with a frozen tree: a port register's insertion
       delay of 300 to 400 ps was added to the 450 ps that a 520 ps output budget leaves.
     - none
     - No change. The constraints reference port delays to the mean clock arrival at the registers,
       so insertion delay cancels and only a port register's distance from the mean, held within
       30 ps, counts. The margin itself is checked by the R7 run.
     - Trial ECO global route and SS timing of R7
     - pending


Second review
=============

A second review read the plan and the requirements again, with the design already built. Each
case was then given a directed test or check and run on the design as it stands. All four held
for the plan as first written and are handled by the specification and the RTL, so no design
change followed. Each check was seen to fail on a copy of the design with the fault put back.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Run
   * - S1
     - A snoop misses the scrub that is loading into the scrub output register. In cycle P the
       output register is empty, scrub A is in the SRAM read stage and a snoop of A's line is on
       the pins. A compare against the output register alone finds nothing in P, A loads at the
       end of P, and with ``scrub_ready`` high it transfers in P + 1, after the contract's cycle.
     - high
     - Already in the design. The snoop pins are compared with the next value of the output
       register, which is the read stage's scrub while the register is empty, and a match keeps
       ``scrub_valid`` low. The Murphi pipeline model has the same compare.
     - ``test=snoop_sweep``: the isolated case S1 and offset +8 of the sweep on every PC produce
       this alignment, and the scrub port monitor fails on a scrub still valid in the cycle after
       a matching snoop. With the read stage left out of the compare, the run fails.
     - passed on the RTL (signoff bench at 811bc78 and cbdacd6)
   * - S2
     - After a core reset alone the controller and the reorder banks disagree on slots. PC0 has
       slots 40 to 60 in flight. The core restarts release at slot 0, but a controller that keeps
       its state carries on at slot 61, and release stops for good at slot 40.
     - high
     - Already in the specification, and stated more fully: every slot is free from the cycle in
       which ``core_reset_done`` falls, the controller drops the returns of reads issued before
       it, and allocation restarts at slot 0 in increasing order modulo 96.
     - ``test=core_reset``, last phase: every PC at slots 40 to 60 with both ports stalled, a core
       reset, slot 0 on every PC in the first cycle that ``core_reset_done`` is high, returned
       within the latency limit
     - passed on the RTL (signoff bench at 811bc78 and cbdacd6)
   * - S3
     - A ring reply cannot be told from a request. The block's ring nodes are daisy-chained, and
       a read answered by the first node with its hop count left at 0 is answered again by every
       later node, so the host reads the last instance. A write would be repeated the same way.
     - high
     - Already in the design. The frame carries a done bit, set by the node that acts on it, and
       a node passes a frame with done set unchanged.
     - Ring unit testbench, two chained nodes: reads and writes with hop counts 0, 1 and 2, each
       node's answer and enables checked. With done ignored, the phase fails in every clock pair.
     - passed (``make unit-ring`` at 811bc78 and cbdacd6)
   * - S4
     - The result of a device-uncorrectable burst with a correctable syndrome was open. With the
       syndrome deciding, the line is tagged host-corrected and scrubbed, and wrong data is written
       back with valid check bits.
     - high
     - Already in the specification and the reference model: tag rules apply in order, and
       severity 3 gives tag 3 (poisoned) whatever the syndrome, with the data returned as received
       and no scrub. The HOST_CORRECTED counter counts such a burst too, which is now said plainly.
     - ``test=errors``, first phase: severity 3 with one data symbol, one check symbol, no error
       and an uncorrectable pair on every PC, checked for tag, data, scrubs and counters. With the
       located symbol winning over severity 3, the run fails.
     - passed on the RTL (signoff bench at 811bc78 and cbdacd6)
