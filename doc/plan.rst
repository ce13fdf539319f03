=========================
Peebles-ECC Specification
=========================

Peebles-ECC corrects and reorders HBM3 read returns for four pseudo-channels, PC0 to PC3. PC0 and
PC1 form HBM3 channel 0, and PC2 and PC3 form channel 1. Each burst is checked and corrected by a
single-symbol-correcting Reed-Solomon decoder, written into the reorder banks of its pseudo-channel
and returned as part of a whole 64-byte line, in reorder-slot order, on one of two 512-bit
valid/ready ports. Bursts that the decoder corrected are written back to memory through a scrub
port, unless a write snoop shows that the line has been written since it was read. Enables, error
counters and the first failing address are reached over a daisy-chained register ring on its own
clock.

The block is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C). It has about 50,000
cells and thirteen ``fakeram7_64x256`` SRAMs, and it is placed 48 times on the accelerator (six
HBM3 stacks, two channels per instance). It is implemented as one flat level, ``peebles_ecc``, and
delivered in two revisions. The ECO revision differs from the base revision only in its pin
positions, its I/O budgets and the buffers that its ECO script adds. What is seen at the ports and registers is specified in
*Peebles-ECC Interface*.


Bandwidth and data sizes
========================

A pseudo-channel has 32 DQ pins at 6.4 Gb/s, which is 25.6 GB/s. The four together deliver
102.4 GB/s, or 102.4 B per core cycle at 1.0 GHz. A burst carries 32 B over eight beats, so a
pseudo-channel delivers at most 0.8 bursts (0.4 lines) per cycle. Each input accepts one burst per
cycle and each return port sends one 64 B line per cycle, which gives 128 B per cycle on both sides,
so the peak read rate uses 80% of that capacity.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Size
   * - Symbol
     - 8 bits, the eight beats of one pin
   * - Burst (codeword)
     - 34 symbols: 32 data symbols (DQ pins 0 to 31) and 2 check symbols (ECC pins 0 and 1), that
       is 256 data bits and 16 check bits
   * - Line
     - two bursts (half 0 and half 1), 512 data bits
   * - Reorder slots
     - 96 per pseudo-channel, slot numbers 0 to 95 in 7 bits
   * - Line address
     - 23 bits within a pseudo-channel, 25 bits with the PC number
   * - SRAM
     - ``fakeram7_64x256``, 64 words of 256 bits with one read/write port, 12 for reordering and
       1 for scrubbing


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 56

   * - Unit
     - Module
     - Copies
     - Contents
   * - Input stage
     - ``ecc_input``
     - 4
     - port registers for one burst, severity decode, slot range check
   * - RS decoder
     - ``rs_decoder``
     - 4
     - syndromes, parallel locator, correction, tag, snoop compares on its stages
   * - Reorder bank
     - ``reorder_bank``
     - 4
     - three SRAMs, write port, ready and tag bits for 96 slots, read engine, three-line assembly
       buffer
   * - Return crossbar
     - ``return_xbar``
     - 1
     - allocation of four PCs to two ports, output and skid registers of ``ret0`` and ``ret1``
   * - Scrub unit
     - ``scrub_unit``
     - 1
     - snoop registers, staging registers, hazard table, one SRAM, RS encoder, scrub port
   * - Register ring
     - ``reg_ring``
     - 1
     - ring node on ``ring_clk``, control and status registers, crossings to ``core_clk``
   * - Wrappers
     - ``sram_64x256``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     -
     - SRAM, clock gate, two-flop synchronizer and reset synchronizer

The RTL is SystemVerilog, one module per file, with the macro, the clock gate and the
synchronizers reached only through the wrappers.


Pipeline and latency
====================

Cycle n is the cycle in which a burst sits in a register of stage n. A burst presented on the pins
in cycle T is in stage 0 in cycle T + 1.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - Burst in the input register (``ecc_input``). A slot above 95 is dropped here.
   * - 1
     - S0 and S1 registered, data and fields carried.
   * - 2
     - Locator hit vector (34 bits) and error value registered. The bank, word and duplicate flag
       of the bank write are computed and registered.
   * - 3
     - Corrected data, tag, slot, half, address and scrub bit registered. This register drives the
       SRAM write, which takes place at the end of the cycle together with the setting of the ready
       and tag bits. A scrub candidate is captured into its staging register at the end of the
       cycle.
   * - 4
     - The read engine picks halves from the window. The pick is registered.
   * - 5
     - The pick register drives the SRAM read.
   * - 6
     - SRAM read data is loaded into the assembly entry at the end of the cycle. ``head_valid``,
       ``head_tag`` and ``head_slot`` are registered at the same edge, counting the half that is
       being loaded.
   * - 7
     - The line is in the assembly register and ``head_valid`` is high. The crossbar allocates a
       port and loads the output register at the end of the cycle.
   * - 8
     - The line is valid on ``retN``.

Without contention a line is therefore valid on a return port 8 cycles after its last burst is
registered, against the 12-cycle limit given in *Peebles-ECC Interface*, section "Return order,
latency and throughput". The four spare cycles are kept for repeater stages that timing closure may
need. Such a stage may go into the input stage or the decoder, where it must be compared with the
registered snoop like the existing stages. It may not go into the loop from the pick to the take
(cycles 4 to 7), because that loop sets the return rate of a pseudo-channel (see
`Reorder banks`_).


Reed-Solomon code
=================

Beat b of DQ pin p is ``rdN_data[32*b + p]``, and beat b of ECC pin e is ``rdN_check[2*b + e]``.
Bit b of a symbol is beat b of its pin. Symbol i is DQ pin i for i from 0 to 31, and symbols 32
and 33 are ECC pins 0 and 1 (check symbols c0 and c1). A dead DQ or ECC pin therefore corrupts
one symbol only and is corrected.

The code is RS(34,32) over GF(2^8) with the polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and
alpha = 0x02. Symbol i sits at locator alpha^i. The syndromes are::

   S0 = symbol_0 + symbol_1 + ... + symbol_33
   S1 = alpha^0 * symbol_0 + alpha^1 * symbol_1 + ... + alpha^33 * symbol_33

where + is XOR. A codeword has S0 = S1 = 0.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Syndromes
     - Class
     - Action
   * - S0 = 0 and S1 = 0
     - clean
     - none
   * - S0 /= 0 and S1 = alpha^i * S0 for an i in 0..33
     - corrected
     - symbol i is XORed with S0
   * - any other
     - uncorrectable
     - none

The 34 locators are distinct, so at most one position can match. A correction at position 32 or 33
leaves the data unchanged, because check bits are not returned, but the burst is still
host-corrected (tag 2) and becomes a scrub candidate. The locator compares S1 with
alpha^i * S0 for all 34 positions in parallel. Each syndrome therefore fans out to 34 constant
multipliers and comparators, and the hit vector and error value fan out across the 256 data bits
of the pseudo-channel.

The scrub unit recomputes the check symbols from the 32 data symbols d_0 to d_31. With
D0 = d_0 + ... + d_31 and D1 = alpha^0 * d_0 + ... + alpha^31 * d_31, the conditions S0 = 0 and
S1 = 0 give c0 + c1 = D0 and alpha^32 * c0 + alpha^33 * c1 = D1. Because 1 + alpha = alpha^25 and
alpha^-32 = alpha^223, the solution is::

   c1 = (D0 + alpha^-32 * D1) / (1 + alpha) = alpha^230 * D0 + alpha^198 * D1
   c0 = D0 + c1

The following vectors follow from these formulas and the bit mapping above.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Data
     - Check bits
     - c0
     - c1
   * - bit 0 set (beat 0 of DQ pin 0)
     - 0xFF0E
     - 0xF2
     - 0xF3
   * - bit 31 set (beat 0 of DQ pin 31)
     - 0xC0FD
     - 0x8F
     - 0x8E
   * - bit 255 set (beat 7 of DQ pin 31)
     - 0x7000
     - 0xC0
     - 0x40
   * - all ones
     - 0xC033
     - 0x85
     - 0x85

Stage 3 gives each burst a 2-bit tag from its class and its device severity. A line carries the
larger of its two halves' tags. The codes and the rule are given in *Peebles-ECC Interface*,
section "Burst and line format". Stage 2 clears the error value of a burst with device severity 3,
so a poisoned burst is returned exactly as received. An uncorrectable burst has no locator hit and
is not changed either. A severity-3 burst whose syndromes locate a symbol keeps the class
corrected, so it counts in HOST_CORRECTED although its data is not changed.


Reorder banks
=============

Line s, half h is stored in bank (s + h) mod 3 at word (s div 3) + 32 * h. The two halves of a
line are in different banks, and each bank holds 32 half-0 words and 32 half-1 words. The
ready bits (96 x 2) and the half tags (96 x 2 x 2) are kept in flip-flops.

Writes are not stalled, because the read-return inputs have no ready. The stage-3 register
writes its bank in cycle 3, and the write wins that bank. The bank, the word and the duplicate flag
of that write are computed in cycle 2 from the stage-2 register and registered, because the SRAM
clock advance leaves little time on the paths into the SRAM (see `Clock tree`_).

The duplicate check is made in cycle 2. A burst is a duplicate when the ready bit of its slot and
half is already set, or when the burst in stage 3 has the same slot and half (the half presented in
two consecutive cycles). Ready bits that are cleared at the end of cycle 2 do not count. A
duplicate does not write the SRAM and changes neither the ready bit nor the tag. It raises the
PROTOCOL event while it is in stage 3, and it is decoded, counted and captured for scrubbing like
any other burst.

The read window holds the three oldest unreleased slots, head, head + 1 and head + 2. Assembly entry
e holds the window slot s with s mod 3 = e, which still holds across the wrap because 96 is a
multiple of 3. Half h of entry e therefore comes from bank (e + h) mod 3, so each bank's read
data feeds two entry halves and needs no multiplexer. In cycle 4 each bank picks at most one
of its two candidates, the older line first, and a bank is skipped when stage 2 will write it in the
next cycle. A candidate is a half that is ready, not yet in its entry and not being read.

The window sets the return rate of a pseudo-channel. An entry belongs to one line from the edge at
which the line enters the window until the crossbar takes it. Even with both halves already written,
that takes four cycles: pick (k + 1), SRAM read (k + 2), load into the entry (k + 3), and
allocation and take (k + 4). ``head_valid`` is registered at the edge that loads the last half, so
it adds no cycle. The entry's next line is picked in k + 5. A window of W entries thus releases at
most W/4 lines per cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Lines per cycle
   * - Input at one burst per cycle
     - 0.5
   * - Input at the HBM3 peak (0.8 bursts per cycle)
     - 0.4
   * - Window of two entries
     - 0.5
   * - Window of three entries
     - 0.75

Two entries are not enough. They release exactly what a full-rate input brings, and they have
nothing left to make up a cycle lost when a read waits for a bank that is being written or is
serving another half. Latency then grows from line to line until the 96 slots are full. Three
entries leave 0.25 line per cycle of margin over the full input rate, which absorbs those lost
cycles. The third entry costs 512 flip-flops per pseudo-channel, about 2,000 in all. A stage added
to the loop would bring three entries down to 0.6 line per cycle and a second one to 0.5, so the
repeater stages are kept out of it.

``head_valid``, ``head_tag`` and ``head_slot`` are registered, and their next values describe the
entries as they will be after the edge. A half that lands in its entry at an edge counts toward
``head_valid`` at that same edge, and a take in the same cycle moves the head on. The line is
therefore at the head in the same cycle in which its last half is in the assembly register, and a
pseudo-channel can release one line every cycle. A take empties the entry, moves the entry on to
slot + 3 and advances head. The released slot's ready bits are cleared one cycle after the take,
from a registered copy of it, which keeps the take off the 192 ready flip-flops. Nothing reads that
slot in between, because the window has moved past it and the controller reuses a slot only after
the line's transfer on a return port. After a core reset, head is 0.


Return crossbar
===============

Each return port has an output register, which drives the pins, and a skid register behind it. A
port may be given a line only in a cycle in which its skid register is empty. That condition is
registered, so ``retN_ready`` does not reach the allocation logic. ``retN_ready`` reaches only the
valid bits and the select between a new and a held line at the output register's data input. The
clock gates of the output and skid registers open on any line that may move, ahead of
arbitration and whatever the ready pin, because a gate's enable is checked against the gate's own
clock, about 200 ps ahead of its registers. The grant and ``retN_ready`` then select the line at
the registers' data inputs.

Port 0 allocates first and port 1 second, each round-robin over the PCs from its own pointer, and
port 1 excludes port 0's choice. A PC is eligible for a port when its ``head_valid`` is set and none
of its lines sits in the other port's output or skid register. A line can therefore only queue
behind an earlier line of the same PC in the same port, which keeps each PC's lines in slot order
across both ports.


Scrub unit
==========

A scrub candidate, as defined in *Peebles-ECC Interface*, section "Scrub writes", is captured at
the end of cycle 3 into the staging register of its PC, which holds the line address, the half and
the corrected data.

One staging register per cycle moves into the hazard table, round-robin over the PCs, when the
table can allocate and the SRAM port is free. The transfer writes the entry and the entry's SRAM
word. A dispatch read in the same cycle has the SRAM port, and the transfer waits.

The hazard table has ``HAZARD_ENTRIES`` entries and is kept as a circular FIFO in allocation order.
Entry i owns SRAM word i. An entry holds a valid bit, the PC, the line address and the half
(27 flip-flops) and has a 25-bit comparator. Allocation needs a FIFO position at the tail
whose entry is not valid.

When read stage 1, read stage 2 and the output register are all empty, the entry at the FIFO head is
examined. It is dispatched into read stage 1 only if it is valid and does not match the registered
snoop in that cycle. Otherwise it is skipped like a cancelled entry, and the head advances in both
cases. An entry that the registered snoop clears at the same edge, if dispatched, would carry its
scrub past every compare point. Read stage 1 reads the SRAM word. In read stage 2 the RS encoder
computes the check bits from the SRAM data, and the output register loads at the end of that cycle.
One scrub is in flight at a time, so a scrub can leave at most every four cycles. An entry stays
valid, and is compared with snoops, until its scrub completes the handshake or a snoop cancels it.

``HAZARD_ENTRIES`` is the size lever. It decides how many scrubs may wait, not the return
throughput, because a capture, a staging register or an entry does not block the read-return path.
The accepted range is 16 to 48 and 32 is planned. The scrub SRAM's 64 words would allow up to 64.
A staging register moves its capture into the table in the next cycle unless a dispatch reads the
SRAM in that cycle. A PC that captures every cycle with ``scrub_ready`` high loses one capture in
four while the table fills, which takes about 2 x ``HAZARD_ENTRIES`` cycles, and three in four once
it is full.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ``HAZARD_ENTRIES``
     - Entry flip-flops
     - Cycles to drain a full table
   * - 16
     - 432
     - 64
   * - 32
     - 864
     - 128
   * - 48
     - 1,296
     - 192

The block is built with 16 entries. Synthesis at 32 entries gave 59,785 cells without buffers and
ties, and 57,222 at 16, so the lever cannot reach the planned 50,000 cells and is set to the
nearest value. The counts are in the run record *First synthesis and the hazard table*.


Snoop timeline
==============

There is one snoop port per HBM3 channel, because a channel writes up to 0.8 lines per cycle and a
single port could not report both channels' writes. Line addresses are per pseudo-channel, so each
compare is on the valid bit, the PC and the 23-bit address (25 bits), and it ignores the half.

A snoop presented on the pins in cycle P is registered at the end of P. The compare points are:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Point
     - Cycle
     - On a match
   * - Next value of the scrub output register
     - P (pins)
     - ``scrub_valid`` is low from P + 1. A handshake in P still completes.
   * - Input registers (stage 0)
     - P + 1
     - the burst's no-scrub bit is set
   * - Decoder stages 1, 2 and 3, whatever the class
     - P + 1
     - the no-scrub bit is set, and stage 3 is not captured
   * - Staging registers
     - P + 1
     - cleared
   * - Transfer from staging to the table
     - P + 1
     - not made
   * - Hazard entries
     - P + 1
     - valid bit cleared
   * - Dispatch of the entry at the FIFO head
     - P + 1
     - not made, the entry is skipped
   * - Read stages 1 and 2
     - P + 1
     - cancelled

The output register is compared one cycle early, on the pins, so that ``scrub_valid`` stays a
register output. The staging registers are also compared on the pins, against the address each
will hold after the edge, and the result is kept in a flip-flop. That flip-flop equals the compare
with the registered snoop in every cycle, and it keeps the compare off the path through the round
robin to the scrub SRAM's write data. The other points are compared with the registered snoop. Together they cover each
place where a scrub of the line can be at the edge that ends P + 1. The outcomes at the ports are
listed in *Peebles-ECC Interface*, section "Collisions and ordering".


Register ring
=============

The ring node registers one 48-bit frame from ``ring_in`` to ``ring_out`` every ``ring_clk`` cycle.
A frame carries a valid bit, a write bit, a done bit, a hop count, a register address and 32 data
bits. The node acts on an undone frame whose hop count is zero, and it passes any other frame on,
with the hop count of an undone frame decremented. A read is answered in the cycle in which its frame
arrives. The frame layout and the register map are given in *Peebles-ECC Interface*, section
"Register ring".

The control register CTRL lives in the ring domain. The counters and the first-failure record live
in the core domain, where several events of a kind can arrive in one 1 GHz cycle. A mirror of them
in the ring domain answers reads.

Two toggle handshakes with held data cross between the domains: CTRL from ring to core (3 bits) and
the status from core to ring (seven 16-bit counters and the 26-bit record, 138 bits). A sender holds
a word and a request toggle. When its synchronized acknowledge equals its request, it loads the
current value and inverts the request. A receiver copies the held word when its synchronized request
differs from its acknowledge, and then sets the acknowledge to the synchronized request. Each
synchronizer is a ``sync_cell`` of two flip-flops. Both handshakes run continuously, whatever was
written, so that neither direction depends on how many writes were made before a reset.

Under reset the handshakes follow two rules. A sender in reset holds its request at 0 and loads
nothing, and the ring side's held CTRL word takes the reset value. A receiver in reset copies
nothing, and its acknowledge follows its synchronized request. With the second rule, the first word
that a receiver copies after its reset is one that its sender loaded and then held. If
the acknowledge were forced to 0 instead, the receiver could copy a word at the same instant as the
sender replaces it. The ring side may change its held word at its reset, because the core
copies a word within four core cycles of its request, well inside one ``ring_clk`` period. The core
side has no such margin, so the ring's status mirror is unspecified for a bounded time after a core
reset. ``core_reset_done`` is set by the first CTRL word that lands after the core reset ends.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Port
     - Functional mode
     - Shift mode
   * - Core
     - ``core_clk``
     - 1.0 ns
     - 10 ns
   * - Ring
     - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each is synchronized in its own
domain by ``reset_sync``, in which the pin reaches only the first of two flip-flops. In shift mode
(``test_mode`` high) the internal reset is taken straight from the pin. Inside, control registers
have a synchronous reset and wide data registers have none, since a valid bit qualifies them. Each
register therefore maps to an ASAP7 scan flip-flop (SDFH), none of which has an asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - both at 100 MHz

Scan is full. There are 16 core chains (``scan_in[15:0]`` to ``scan_out[15:0]``) and one ring chain
(``scan_in[16]`` to ``scan_out[16]``), each within one clock domain and stitched in placement
order. In the RTL ``scan_out`` is tied to 0, and the flow connects the chains. The SRAMs are not
scanned.

Clock gating uses ``ICGx1_ASAP7_75t_R`` inside ``clock_gate``, with ENA driven by the enable OR
the domain's reset and SE driven by ``scan_en``. The gate is open during reset so that synchronous
resets reach the gated registers. The data registers of the decoder stages, the assembly buffers,
the return output and skid registers and the hazard table are gated. Valid bits stay on the
free-running clock.


Floorplan
=========

The die is set so that standard cells and macros fill 50% of the core at an aspect ratio of 2.6:1:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Standard-cell area (planned)
     - 8,000 um2
   * - Macro area, 13 x 33.25 um x 46.8 um
     - 13 x 1,556 = 20,228 um2
   * - Total
     - 28,228 um2
   * - Core at 50% utilization
     - 56,456 um2
   * - Core at 2.6:1
     - about 383 um x 147 um

The die is set again from the area of the first synthesis with the same rule. An estimate from the
register list (see `Sizes and margins`_) already puts about 6,800 um2 into scan flip-flops, so the
8,000 um2 figure is likely to be low and the die correspondingly larger.

Each SRAM has all its signal pins on one 46.8 um edge, on M4, and its supply pins are horizontal M4
stripes. Since M4 is horizontal in ASAP7, the macros are placed without a 90-degree rotation.

The lanes run west to east in the order of the data flow: PC0, PC1, a centre column, PC2 and PC3.

* North row: banks 0 and 1 of each PC as a facing pair (one mirrored), with their pin edges towards a
  14 um channel. A pair is 33.25 + 14 + 33.25 = 80.5 um wide, and four pairs take 322 um of the
  383 um, which leaves 61 um for the centre column and the halos.
* Second row: bank 2 of each PC under its pair, with its pin edge on the line of the channel, so that
  the channel continues down to the south band. The row sits one M4 pitch below the north row,
  because the SRAM's lowest pin is closer to its edge than the spacing that the neighbour's M4
  obstruction needs. The scrub SRAM sits in the centre column.
* South band: the two macro rows take 93.6 um of the 147 um and leave 53.4 um, which gives a band of
  about 50 um after the macro halo. It holds the input registers and decoders under their lanes, and
  the crossbar and scrub logic in the centre under ``ret0``, the scrub port and ``ret1``.

The pin band is the strip of the south band along the south edge, where the port registers sit
beside their pins. Macros are placed by a script that finds them by query, on the manufacturing grid,
with halos and with soft blockages over the channel mouths, and they stay clear of the pin band.

Corrected data climbs the channel to all three SRAMs of its lane on M5 and M7. A 14 um channel
offers 291 M5 and 218 M7 tracks, about 380 after the kit's 25% layer adjustment, against about 270
nets (256 data bits, address and control). Read data returns to the centre on M6 over the macro
rows and on M4 and M6 in the south band. Roughly 1,600 nets cross each cut between a lane and the
centre.

The south edge faces the channel spine and carries every wide bus, 2,625 signal pins at about
0.1 um pitch on the vertical layers. Each bus is in ascending bit order from west, and within an
interface the ports follow the order of the port tables in *Peebles-ECC Interface*. The groups run
west to east in this order:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Revision
     - South edge, west to east
   * - Base
     - ``rd0``, ``rd1``, ``ret0``, ``snoop0``, ``snoop1``, ``core_reset_done``, scrub port, gap,
       ``ret1``, ``rd2``, ``rd3``
   * - ECO
     - ``rd0``, ``rd1``, ``ret0``, ``snoop0``, ``snoop1``, ``core_reset_done``, ``ret1``, gap,
       scrub port, ``rd2``, ``rd3``

The scrub port spans 30 um (300 pins) and ``ret1`` 52.5 um (525 pins). With a gap of g between
them, swapping the two moves the centre of ``ret1`` by 30 + g and the centre of the scrub port by
52.5 + g. A gap of 30 um moves ``ret1`` by 60 um and the scrub port by 82.5 um. The other groups
keep their positions. The pins take 262.5 um and the gap 30 um, so 90.5 um of the 383 um edge remain
for spacing between the groups.

The west edge carries the clocks, the resets, the ring ports and the scan ports (136 pins) on
horizontal layers. Signals are routed on M1 to M7, and M8 and M9 carry power only.


Clock tree
==========

The core tree is fed from its west pin and runs a buffered trunk on M6 and M7 to the middle of the
lane taps, with repeaters at most 40 um apart. From there it splits like an H, so that each of the
five taps (PC0, PC1, the centre column, PC2 and PC3) is the same number of repeater stages from the
pin. Below each tap the free registers and the clock gates have trees of their own, and the root of
every lane tree and every clock gate's branch is padded to one mean arrival. No clock net ahead of
the lane trees is then long enough for its route to matter. The port budgets are counted from the
mean clock arrival at the register leaves, so insertion delay cancels, and each port register is
held within 30 ps of that mean. Clock slew at the register pins is held to 60 ps at TT.

The SRAM clock pins have branches of their own from trunk nodes, which arrive at least 55 ps ahead
of the register mean at FF and at most 160 ps ahead at SS (the advance is made of buffer delay, so
it grows from FF to SS). The figures below rest on the typical-only SRAM timing view, derated by
10%, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (estimate)
     - Value
   * - SRAM clock to output, 218 ps typical
     - 240 ps
   * - SRAM setup and hold, 50 ps typical
     - 55 ps
   * - Hold at an SRAM input, with 10 ps uncertainty
     - 65 ps, less the launching register's clock to output and the path at FF
   * - Least advance at FF that meets hold, second-row SRAMs (measured, see below)
     - 27.3 to 47.1 ps
   * - Advance at FF
     - at least 55 ps, 7.9 ps over the largest of those
   * - Write path into the SRAM at SS (1,000 - 140 - 55 - 30 ps)
     - 775 ps, less the launching register
   * - Read path from the SRAM at SS (1,000 + 140 - 240 - 30 ps)
     - 870 ps, less the capturing register

Without the advance, most of the 3,432 SRAM data, address and control inputs would need hold
buffers. The advance also gives the read path the time that the write path does not need.

The least advance is the SRAM's lead less the worst FF hold slack at its inputs, read on the
extracted routes of 02a544f and 6bf6180 (*Pass with the wide trunk rule*, *Pass with the revised
SRAM lead*). The five SRAMs of the second row sit beside the logic that drives them and need 27.3
to 43.4 ps on the first and 32.8 to 47.1 ps on the second, the scrub SRAM the most. The eight
north-row SRAMs are reached through repeaters over the second row and need under 15 ps. The plan
first asked 75 ps at FF from an estimate of the launching register and path. With the SRAMs
spread over 22 ps, that left the earliest SRAM 164 ps ahead at SS, over the 160 ps bound, so the
figure is now 55 ps.
The ring clock has a small tree of its own at the west edge.


Power grid
==========

The standard cells use M1 and M2 rails along the rows. M5 straps take the rails up to an M6 mesh,
M7 straps join that to an M8 and M9 mesh over the whole die, and the block's supply pins are its M9
straps. Over each SRAM, closer M5 straps cross the macro's horizontal M4 supply stripes and meet
the same M6 mesh. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Fed from
   * - M1, M2 rails
     - horizontal
     - 0.018 um
     - 0.54 um
     - M5 straps, 5.4 um apart (10.8 um in the pin band)
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - M6 rows, 10.8 um apart
   * - M5 over SRAMs
     - vertical
     - 0.12 um
     - 2.7 um
     - M6 rows, 10.8 um apart
   * - M6
     - horizontal
     - 0.576 um
     - 10.8 um
     - M7 straps, 21.6 um apart
   * - M7
     - vertical
     - 0.544 um
     - 21.6 um
     - M8 rows, 14.4 um apart
   * - M8
     - horizontal
     - 1.6 um
     - 14.4 um
     - M9 straps, 14.4 um apart
   * - M9
     - vertical
     - 1.6 um
     - 14.4 um
     - block pins

Static IR drop must stay within 3% per rail. It is judged at the typical corner, 0.7 V, so the
limit is 21 mV, with each net fed only at its M9 straps. The block is one flat level, so the whole
3% belongs to its own grid. At the power of the sign-off workload (180 mW in the sign-off run of
e61d37c), each rail carries 258 mA. The thirteen SRAMs take 115 mW of it, 2.8 mW each from their
Liberty view and the 6 mW each that the specification adds, so each SRAM draws 12.6 mA, or 8.1 uA
per um2 over its 33.25 um x 46.8 um. The logic draws 93 mA, on average 2.2 uA per um2 of the core
outside the SRAMs and 3.3 uA per um2 in the pin band, where the port registers and the last clock
buffers sit. The grid is sized for 15 mV per rail, which leaves 6 mV for the hold buffers and the
clock tree changes of later passes.

A strap of sheet resistance R and width w that is fed at both ends, L apart, and loaded evenly by a
strip P wide at current density J drops ``J P R L^2 / (8 w)`` at its middle. The densest load is
over the SRAMs, so each stage is sized there, with the platform's sheet resistance at minimum
width (M8 and M9 from the extraction rules):

.. list-table::
   :header-rows: 1
   :widths: 26 46 14 14

   * - Stage
     - Sizing
     - Estimate
     - Budget
   * - M8, V8
     - 1.6 um at 14.4 um (0.338 ohm/sq), fed every 14.4 um; 196 cuts a crossing
     - 0.6 mV
     - 1 mV
   * - M7, V7
     - 0.544 um at 21.6 um (0.401 ohm/sq), fed every 14.4 um; 147 cuts a crossing
     - 3.3 + 0.1 mV
     - 4 mV
   * - M6, V6
     - 0.576 um at 10.8 um (0.380 ohm/sq), fed every 21.6 um; 14 cuts a crossing, 1.9 mA
     - 3.4 + 1.1 mV
     - 5 mV
   * - M5, V5
     - 0.12 um at 2.7 um over the SRAM (0.463 ohm/sq), fed every 10.8 um; 16 cuts a crossing,
       0.24 mA
     - 1.2 + 0.2 mV
     - 2 mV
   * - SRAM stripes, V4
     - 12 straps across 61 M4 stripes a net, 17 uA a crossing
     - under 0.5 mV
     - 1 mV
   * - Total over an SRAM
     -
     - 10.4 mV
     - 13 mV

The rest of the 15 mV covers local peaks. Over the logic the same mesh carries about a quarter of
the SRAMs' density, and the M5 straps at 5.4 um and the rails between them add under 1 mV.

The pin band gets a horizontal row of its own: the first M6 row lies 2.7 um above the core edge,
inside the band, and the M7 straps and the M8 row over the band feed it. Only every second M5 strap
reaches the band, so that the buses keep most of their vertical tracks, and those straps are 10.8 um
apart. The band's rails (27.9 ohm/um for M1 and M2 together) then drop about 0.7 mV between them at
the band's density, against about 2.9 mV at the 21.6 um of the first full pass's grid. The denser M5
and M7 straps take twice the vertical tracks in the band that that grid took (about 8% of the M5 and
M3 tracks and 10% of the M7 tracks). The pins are placed off the M5 straps, the M3 pads of their
rail vias and the M7 straps that reach the band (*Peebles-ECC Implementation Flow*, section "Pins").

The core grid keeps 1 um from each SRAM, inside the 2 um placement halo, so that the M5 straps
reach the top rail of the row under a macro.

Sizes and margins
=================

Register estimate, from the register list of each unit at ``HAZARD_ENTRIES`` = 32:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Flip-flops (estimate)
     - Main part
   * - Input stages
     - 1,224
     - 4 x 306 port bits
   * - Decoders
     - 3,750
     - 3 stages x 4 PCs x about 310 bits
   * - Reorder banks
     - 8,700
     - 12 assembly entries of 512 bits, ready and tag bits
   * - Return crossbar
     - 2,100
     - 4 registers of 524 bits
   * - Scrub unit
     - 2,360
     - 4 staging registers, 32 entries, output register
   * - Register ring
     - 490
     - frame register, counters, mirror, held words
   * - Total
     - about 18,600
     - at 0.3645 um2 per SDFHx1, about 6,800 um2

The 16 core chains hold about 1,150 flip-flops each, which take about 11.5 us to shift at 100 MHz.
The ring chain holds about 200.

Port budgets are external delays from the mean clock arrival. At SS, with the 1,000 ps period and
30 ps setup uncertainty, they leave the following time inside the block. A port register's distance
from the mean arrival, up to 30 ps, comes out of it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Base budget
     - Left inside
     - ECO budget
     - Left inside
   * - ``rdN_*``
     - 400 ps
     - 570 ps
     - 500 ps
     - 470 ps
   * - ``retN_*``, including ``retN_ready``
     - 420 ps
     - 550 ps
     - 520 ps
     - 450 ps
   * - ``core_reset_done``
     - 420 ps
     - 550 ps
     - 520 ps
     - 450 ps
   * - ``scrub_*``, ``snoopN_*``
     - 450 ps
     - 520 ps
     - 450 ps
     - 520 ps
   * - ``ring_in``, ``ring_out`` (10 ns)
     - 4,000 ps
     - 5,970 ps
     - 4,000 ps
     - 5,970 ps
   * - ``scan_in``, ``scan_out`` (10 ns, shift)
     - 4,000 ps
     - 5,970 ps
     - 4,000 ps
     - 5,970 ps

The ECO revision is a script on the routed base database. It may add or move at most 2,000 cells,
adds no flip-flop, leaves the clock tree as it is (no clock cell added, resized or moved) and keeps
the RTL and the latency. It is proved equivalent to the frozen RTL and signed off again. The figures
that follow from this are:

* The swap moves 825 port nets (525 of ``ret1`` and 300 of the scrub port). The cell limit allows
  about 2.4 added or moved cells per moved net.
* The plan had put the ``ret1`` and scrub port registers midway between their base and ECO pins,
  30 um from either ``ret1`` position and 41 um from either scrub position. Two placements with
  the output registers of ``ret0``, ``ret1`` and the scrub port in scripted bands at the south
  edge, first midway and then over the base pins at half a row's density, both left global route
  overflowing over the centre column, because the bands doubled the routing demand along the
  south edge (*Read data delay and midway port registers*). The port registers are therefore
  placed by the timing-driven placer, against the ECO budgets, and the ECO routes and buffers the
  moved nets itself.
* The base is closed against the ECO budgets at the ECO pin positions as well, because the frozen
  tree and the cell limit leave the ECO nothing but wire and buffers. About 850 horizontal tracks are
  kept free above the ``ret1`` and scrub spans for the rerouted nets. A trial global route of the base
  with the ECO pin positions, timed at SS with the ECO budgets before the tree is frozen, sets the
  channel widths and this reserve.

Other targets: at most 35% of cells in SLVT, 50% utilization at the start, setup and hold
uncertainty of 30 ps and 10 ps checked at SS and FF with 5% OCV, and SRAM timing derated by 10%.


Verification
============

The testbench is self-checking, written from this specification and *Peebles-ECC Interface* by
someone other than the RTL's author. It computes the expected lines, tags, scrubs and register
values itself from the specification, and it takes the Python reference model's decoder results
through the decoder test vectors that it generates. It has ten runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - every input at one burst per cycle whenever the controller model has a free slot, halves and
       slots in random order, both return ports ready. Prints ``FIGURE return_bytes_per_cycle`` and
       gives the activity for power.
   * - ``test=errors``
     - single-symbol errors at each of the 34 positions, multi-symbol errors and all four severities.
       Tags, data, counters and the first-failure record.
   * - ``test=backpressure``
     - out-of-order slots with random ``retN_ready`` and ``scrub_ready``. Hold rules and the in-order
       rule across the two ports.
   * - ``test=snoop_sweep``
     - a snoop swept from 15 cycles before to 15 cycles after a host-corrected burst of the same line,
       and across a scrub dispatch with ``scrub_ready`` toggling. A memory model applies writes in
       contract order and must end with the write's data.
   * - ``test=same_address``
     - the same line address on two PCs, one host-corrected, with a snoop on the other copy, and
       snoops on both ports in one cycle.
   * - ``test=core_reset``
     - a core reset alone in mid-traffic, with a return port's output and skid registers full, ten
       hazard entries waiting and both ports stalled. First burst in the first cycle in which
       ``core_reset_done`` is high, and a watchdog on each PC's head slot. Enables written once and
       twice before the reset.
   * - ``test=ring_reset``
     - a ring reset alone in mid-traffic, with a frame at the first edge at which it may be taken,
       and enables written once and twice before the reset.
   * - ``test=latency``
     - PC0 alone at one burst per cycle, lines in slot order, half 1 first on every third line, both
       ports ready. Checks the latency limit on each line.
   * - ``test=ring``
     - reads and writes at several hop counts, writes to read-only and unmapped addresses,
       ``count_en`` and ``fail_en``.
   * - ``test=hazard_full``
     - the scrub port stalled until the table and the staging registers fill, dropped captures
       counted, and ``scrub_en`` cleared while scrubs wait.

Each run is also simulated on the synthesized and final netlists. The flow adds two runs: a trial
ECO global route of the base with the ECO pin positions, timed at SS with the ECO budgets, and a
report after clock tree synthesis of hold at FF on every SRAM input with the SRAM clock advance at
SS and FF.

Scripts of the project cover what the ``signoff`` command does not measure:

* a scan shift simulation through each chain
* a four-state simulation in Icarus, in which no control output (``retN_valid``, ``scrub_valid``,
  ``core_reset_done`` and ``ring_out``) is unknown after reset
* the SLVT share of cells
* the utilization
* clock skew and insertion delay, including the port registers and the SRAM clock advance
* a floorplan and scan rule check on the placed design (utilization, keep-outs, pin sides and order,
  macro orientation, chains and routing layers)

Two Murphi models, run by ``make model``, check the scrub and snoop ordering as messages and the
hazard pipeline cycle by cycle.

This section names the runs and models and records no results.


Status
======

The RTL is frozen at commit cbdacd6. Its last change before freeze kept the scrub staging compare
off the path to the scrub SRAM's write data (section "Snoop timeline"), after setup repair behind
the first clock tree stalled there. A later RTL change needs a reason from a report, a review or a
failing test, written in its commit message. One such change followed: the return ports' ready
pins and then the arbiter's grants left the clock-gate enables of the output and skid registers
(section "Return crossbar"), because the trial ECO timed the path from ``ret1_ready`` to its gate
at -150 ps with the ECO budgets, and the next clock tree the path from the arbiter at -179 ps. The figures in this document are planned or derived,
not measured. Measured figures are in the README and in the run records.
