=====================
Peebles-ECC Interface
=====================

Peebles-ECC sits between an HBM3 controller and the accelerator's read-return network. On its south
edge it takes read returns from four pseudo-channels, returns corrected 64-byte lines on two ports,
offers scrub writes to the controller and receives the controller's write snoops. On its west edge
it has the clocks, the resets, the register ring and the scan ports. This document specifies what is
seen at those ports and registers. The design behind them is described in
*Peebles-ECC Specification*.


Conventions
===========

Each south-edge port is synchronous to ``core_clk``, and the ring ports are synchronous to
``ring_clk``. Cycle T is a ``core_clk`` period. A value presented in cycle T is the value at the
rising edge that ends T, and a transfer in cycle T takes place at that edge.

PC0 and PC1 form HBM3 channel 0, and PC2 and PC3 form channel 1. Snoop port N serves channel N, so
the PC of a snoop is 2N + ``snoopN_pc``.

A budget is the external delay allowed at the port, measured from the mean clock arrival at the
block's registers. Budgets are given as base / ECO revision.


Ports
=====

Read returns, N = 0 to 3, one port per PC:

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 14 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``rdN_valid``
     - in
     - 1
     - ``core_clk``
     - 400 / 500 ps
     - a burst is presented
   * - ``rdN_data``
     - in
     - 256
     - ``core_clk``
     - 400 / 500 ps
     - data bits of the burst as received
   * - ``rdN_check``
     - in
     - 16
     - ``core_clk``
     - 400 / 500 ps
     - check bits of the burst as received
   * - ``rdN_severity``
     - in
     - 2
     - ``core_clk``
     - 400 / 500 ps
     - device severity code
   * - ``rdN_slot``
     - in
     - 7
     - ``core_clk``
     - 400 / 500 ps
     - reorder slot, 0 to 95
   * - ``rdN_half``
     - in
     - 1
     - ``core_clk``
     - 400 / 500 ps
     - half of the line
   * - ``rdN_addr``
     - in
     - 23
     - ``core_clk``
     - 400 / 500 ps
     - line address within the PC

Return ports, N = 0 and 1:

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 14 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``retN_valid``
     - out
     - 1
     - ``core_clk``
     - 420 / 520 ps
     - a line is presented
   * - ``retN_data``
     - out
     - 512
     - ``core_clk``
     - 420 / 520 ps
     - line data, half 0 in bits 255:0 and half 1 in bits 511:256
   * - ``retN_tag``
     - out
     - 2
     - ``core_clk``
     - 420 / 520 ps
     - line tag
   * - ``retN_pc``
     - out
     - 2
     - ``core_clk``
     - 420 / 520 ps
     - PC of the line
   * - ``retN_slot``
     - out
     - 7
     - ``core_clk``
     - 420 / 520 ps
     - reorder slot of the line
   * - ``retN_ready``
     - in
     - 1
     - ``core_clk``
     - 420 / 520 ps
     - the receiver takes the line

Scrub port:

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 14 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``scrub_valid``
     - out
     - 1
     - ``core_clk``
     - 450 / 450 ps
     - a scrub write is offered
   * - ``scrub_pc``
     - out
     - 2
     - ``core_clk``
     - 450 / 450 ps
     - PC to be written
   * - ``scrub_addr``
     - out
     - 23
     - ``core_clk``
     - 450 / 450 ps
     - line address within the PC
   * - ``scrub_half``
     - out
     - 1
     - ``core_clk``
     - 450 / 450 ps
     - half of the line
   * - ``scrub_data``
     - out
     - 256
     - ``core_clk``
     - 450 / 450 ps
     - corrected data of the burst
   * - ``scrub_check``
     - out
     - 16
     - ``core_clk``
     - 450 / 450 ps
     - check bits recomputed from ``scrub_data``
   * - ``scrub_ready``
     - in
     - 1
     - ``core_clk``
     - 450 / 450 ps
     - the controller takes the scrub write

Write snoops, N = 0 and 1, and reset status:

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 14 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``snoopN_valid``
     - in
     - 1
     - ``core_clk``
     - 450 / 450 ps
     - a normal write to a line of channel N is reported
   * - ``snoopN_pc``
     - in
     - 1
     - ``core_clk``
     - 450 / 450 ps
     - PC within channel N
   * - ``snoopN_addr``
     - in
     - 23
     - ``core_clk``
     - 450 / 450 ps
     - line address within the PC
   * - ``core_reset_done``
     - out
     - 1
     - ``core_clk``
     - 420 / 520 ps
     - the core is out of reset and holds its enables

West edge:

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 14 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     -
     - ring reset, active low
   * - ``ring_in``
     - in
     - 48
     - ``ring_clk``
     - 40% of the period
     - frame from the previous node
   * - ``ring_out``
     - out
     - 48
     - ``ring_clk``
     - 40% of the period
     - frame to the next node
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 17
     - bits 15:0 ``core_clk``, bit 16 ``ring_clk``
     - 40% of the shift period
     - chain inputs, 16 core chains and the ring chain
   * - ``scan_out``
     - out
     - 17
     - as ``scan_in``
     - 40% of the shift period
     - chain outputs

Every output is driven by a register, and every input lands in a register.


Burst and line format
=====================

The bit mapping of ``rdN_data`` and ``rdN_check`` and the Reed-Solomon code are given in
*Peebles-ECC Specification*, section "Reed-Solomon code". A burst is decoded when it is taken with a
slot of 95 or less.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Severity
     - Meaning (``rdN_severity``)
   * - 0
     - no error
   * - 1
     - the device corrected one bit
   * - 2
     - the device corrected several bits
   * - 3
     - the device found an uncorrectable error

Each half gets a tag, and the rules are applied top to bottom:

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Tag
     - Name
     - Condition
   * - 3
     - poisoned
     - the decoder class is uncorrectable, or the severity is 3
   * - 2
     - host-corrected
     - the decoder corrected a symbol
   * - 1
     - device-corrected
     - the severity is 1 or 2
   * - 0
     - clean
     - none of the above

``retN_tag`` is the larger of the two halves' tags. The data of a half with tag 3 is returned as
received, even when the decoder located a symbol. The other halves are returned as corrected.
Check bits are not returned, so a burst whose only error is in a check symbol (symbol 32 or 33) is
returned with its data unchanged and with tag 2, and it is scrubbed like any other burst with
tag 2.


Handshakes
==========

Read returns. ``rdN`` has a valid and no ready. A burst presented in a cycle in which
``core_reset_done`` is high is taken at the end of that cycle. A burst presented while
``core_reset_done`` is low is ignored and leaves no trace. Each port takes at most
one burst per cycle.

Return ports. ``retN`` uses valid and ready, and a line is transferred at an edge at which both are
high. While ``retN_valid`` is high and ``retN_ready`` is low, every ``retN`` output holds its value.
``retN_valid`` falls only after a transfer or at a core reset. ``retN_ready`` is ignored while
``retN_valid`` is low, and the other ``retN`` outputs have no meaning then.

Scrub port. ``scrub`` uses valid and ready in the same way, with one exception: a matching snoop
withdraws a scrub that has not been transferred, and ``scrub_valid`` then falls without a transfer
(see `Collisions and ordering`_). It also falls at a core reset. A withdrawn scrub is not offered
again.

Snoops. ``snoopN`` has a valid and no ready. A snoop presented in a cycle in which
``core_reset_done`` is high is taken. A snoop presented while it is low is ignored.

``core_reset_done`` is a register output. Its rise and fall are given in `Resets`_.


Controller obligations
======================

The controller must keep to the following rules. What the block does when a rule is broken is
stated in `Collisions and ordering`_ where it is defined.

1. It presents bursts and snoops only while ``core_reset_done`` is high.
2. It allocates the slots of each PC in increasing order modulo 96, from slot 0 after every core
   reset, and it delivers both halves of every slot that it allocates. Every slot is free from the
   cycle in which ``core_reset_done`` falls. Lines not transferred by the edge at which
   ``core_reset_done`` falls are not returned. The controller drops the read returns of reads that
   it issued before that cycle and never presents them.
3. It reuses a slot only after that slot's line has completed a transfer on a return port, which it
   sees as ``retN_pc`` and ``retN_slot``. A burst for the reused slot may be presented from the cycle
   after that transfer.
4. It presents the snoop of a write only after every read return for that line that it ordered
   before the write has been presented on an ``rdN`` port.
5. It orders ahead of the write every scrub of the line whose transfer completed in or before the
   cycle P in which it presents the snoop.
6. It holds each reset low for the time given in `Resets`_.

In return, a snoop presented in cycle P covers every burst of the line presented on an ``rdN`` port
in or before cycle P, and no scrub of a burst that it covers completes a transfer after cycle P. A
burst of the line presented after P was read after the write, and its scrub may complete later.


Return order, latency and throughput
====================================

After a core reset, the lines of each PC complete their transfers in slot order 0, 1, 2 and so on,
modulo 96, across both return ports together. Two lines of one PC are not valid on the two ports in
the same cycle, so they do not transfer in the same cycle. Each cycle, a port that can take a line
grants the first PC after its last grant, in the order PC0 to PC3 and round again, that has a
complete head line and none of whose lines waits in the other port's registers. After a core reset
both ports start from PC0. ret0 chooses first, and ret1 chooses among the rest. A controller must
not depend on which port carries a line.

The latency of a line is L = V - T - 1, where T is the cycle in which its last burst is presented and
V is the first cycle in which the line is valid on a return port.

* L is 8 when every earlier line of its PC has been transferred by cycle T and, from cycle T until
  V, no other burst is presented, no line of another PC is complete in the block and both
  ``retN_ready`` are high.
* L is at most 12 for each line while PC0 alone delivers one burst per cycle, with the lines in slot
  order, half 1 first on every third line and half 0 first on the others, and both ``retN_ready``
  high.

Each return port transfers at most one line per cycle, and each PC releases at most one line per
cycle. The sustained workload must return at least 102.4 B per cycle, reported as
``FIGURE return_bytes_per_cycle``.


Scrub writes
============

A scrub write carries the PC, the line address and the half of a decoded burst with tag 2, its data
as corrected by the decoder, and check bits computed from that data with the encoder of
*Peebles-ECC Specification*, section "Reed-Solomon code". A burst becomes a scrub candidate when it
has tag 2, the core's copy of ``scrub_en`` is 1 and no snoop has matched it (see
`Collisions and ordering`_). Bursts with tag 3 are not scrubbed.

Each PC has one staging register. A candidate is dropped, and counted in SCRUB_DROPPED, unless its
PC's staging register was empty at the start of the cycle or moves into the hazard table in that
cycle. A snoop that clears the staging register in that cycle does not make room.

Scrubs of one PC are offered in the order in which they were captured. The order between scrubs of
different PCs is free.


Register ring
=============

Each instance is one node of a daisy chain. A node registers one frame from ``ring_in`` to
``ring_out`` at each ``ring_clk`` edge, so each node delays a frame by one cycle and frames keep
their order.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 47
     - valid
     - the frame is valid
   * - 46
     - write
     - 1 for a write, 0 for a read
   * - 45
     - done
     - set by the node that acted on the frame
   * - 44:39
     - hop
     - nodes still to pass before the target
   * - 38:32
     - address
     - register address
   * - 31:0
     - data
     - write data, or read data once done

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame on ``ring_in``
     - Frame on ``ring_out`` one cycle later
   * - valid = 0, or done = 1
     - unchanged
   * - valid, not done, hop /= 0
     - hop decremented, the rest unchanged
   * - valid, not done, hop = 0, write
     - the register is written if it is writable, done is set, the rest unchanged
   * - valid, not done, hop = 0, read
     - data replaced by the register's value, done is set, the rest unchanged

A frame with hop count h is therefore acted on by the (h + 1)th node it reaches. A frame that passes
the last node with done clear reached no node. A read returns the register's value at the edge that
acts on it, so a read in the frame after a write to the same register returns the written value.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - CTRL
     - rw
     - 0x0000_0007
     - bit 0 ``scrub_en``, bit 1 ``count_en``, bit 2 ``fail_en``, other bits read 0 and are not
       written
   * - 0x01
     - DEV_CORRECTED
     - ro
     - 0
     - decoded bursts with severity 1 or 2
   * - 0x02
     - HOST_CORRECTED
     - ro
     - 0
     - decoded bursts in which the decoder located one symbol in error, whatever the severity.
       A burst of severity 3 is counted here and as POISONED, although its data is returned as
       received.
   * - 0x03
     - POISONED
     - ro
     - 0
     - decoded bursts with tag 3
   * - 0x04
     - PROTOCOL
     - ro
     - 0
     - bursts with a slot above 95, and duplicate halves
   * - 0x05
     - SCRUB_DROPPED
     - ro
     - 0
     - scrub candidates dropped
   * - 0x06
     - SNOOP_HITS
     - ro
     - 0
     - snoops that cancelled at least one scrub
   * - 0x07
     - SCRUBS_DONE
     - ro
     - 0
     - scrub transfers
   * - 0x08
     - FIRST_FAIL
     - ro
     - 0
     - bit 31 valid, bits 24:23 PC, bits 22:0 line address, other bits 0
   * - 0x09 to 0x7F
     -
     -
     - 0
     - not mapped, read 0

CTRL is reset by a ring reset. The counters and the record are cleared by a core reset, and the
ring's copy of them by a ring reset.

Counters are 16 bits wide, read in bits 15:0 with bits 31:16 at 0. A counter adds all events of its
kind in a cycle (up to eight for PROTOCOL) and saturates at 0xFFFF. A burst can count in several
counters. While the core's copy of ``count_en`` is 0, the counters are cleared and count nothing,
and they count from 0 when ``count_en`` returns to 1.

FIRST_FAIL records the PC and line address of the first decoded burst with tag 3 while the core's
copy of ``fail_en`` is 1. When several PCs have such a burst in the same cycle, the lowest PC is
recorded. The record then holds until ``fail_en`` is 0, which clears it, or a core reset.

CTRL takes effect in the core, and the counters reach the ring, through two asynchronous crossings
with these bounds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Crossing
     - Bound
   * - CTRL write to the core
     - the core's copy holds the written value no later than 4 ``ring_clk`` periods plus 8
       ``core_clk`` periods after the edge that acts on the write, unless a ring reset clears the
       ring domain within that time (see `Resets`_)
   * - Counters and record to a read
     - a read returns the value that the core held at some ``core_clk`` edge no earlier than
       8 ``ring_clk`` periods plus 4 ``core_clk`` periods before the edge that acts on the read

A read acted on at least 8 ``ring_clk`` periods plus 16 ``core_clk`` periods after the last burst,
snoop or scrub transfer at the ports returns the final values of the counters and FIRST_FAIL.


Resets
======

Each reset pin is synchronized in its domain by two flip-flops. The domain's registers are
cleared at the third rising edge of its clock, counted from the first edge at which the pin is
sampled low, and they run normally from the third rising edge counted from the first edge at which
the pin is sampled high. Both clocks must run during a reset. ``core_rst_n`` must be low for at least
two ``core_clk`` rising edges and ``ring_rst_n`` for at least two ``ring_clk`` rising edges. At
power-up both must be low together for at least four ``ring_clk`` rising edges, so that the
synchronizers between the domains settle.

Core reset alone (``core_rst_n`` low, ring domain running):

* At the edge that clears the core, ``retN_valid``, ``scrub_valid`` and ``core_reset_done`` fall.
  A line or scrub whose valid and ready are high at that edge is transferred. Bursts, snoops and
  transfers at the two edges before it are still made, and what they brought into the core is lost
  with the rest.
* The lines, bursts and scrubs held in the core are discarded and do not appear on a port. The
  counters and FIRST_FAIL are cleared, and each PC starts again at slot 0.
* The ring keeps working. CTRL keeps its value, and frames are taken and answered as usual. A read
  of a counter or FIRST_FAIL returns an unspecified value from the first ``core_clk`` edge at which
  ``core_rst_n`` is sampled low until 8 ``ring_clk`` periods plus 8 ``core_clk`` periods after the
  first edge at which it is sampled high. After that it follows the cleared counters with the bound
  given in `Register ring`_.
* ``core_reset_done`` rises when the first CTRL word lands after the core reset ends.

Ring reset alone (``ring_rst_n`` low, core running):

* At the edge that clears the ring domain, ``ring_out`` becomes all zeros and stays so until the
  domain runs again. ``ring_in`` is ignored, and any frame in the node is lost.
* CTRL returns to 0x0000_0007. The ring's copy of the counters and FIRST_FAIL reads 0 until the first
  status word lands, no later than 5 ``ring_clk`` periods plus 4 ``core_clk`` periods after the first
  ``ring_clk`` edge at which ``ring_rst_n`` is sampled high. After that, reads follow the core.
* The core keeps running. ``core_reset_done`` stays high, traffic continues, and the counters and
  FIRST_FAIL keep their values and go on counting. The core's copy of CTRL keeps its last value
  until the reset value arrives, which happens during the ring reset or no later than 5 ``ring_clk``
  periods plus 4 ``core_clk`` periods after the first ``ring_clk`` edge at which ``ring_rst_n`` is
  sampled high. A CTRL write acted less than 4 ``ring_clk`` periods plus 8 ``core_clk`` periods
  before the edge that clears the ring domain may not reach the core.

``core_reset_done`` rises no later than 5 ``ring_clk`` periods plus 6 ``core_clk`` periods after the
later of two edges: the first ``core_clk`` edge at which ``core_rst_n`` is sampled high, and the
first ``ring_clk`` edge at which ``ring_rst_n`` is sampled high. It stays high until the next core
reset.

First access after each reset:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - First access
     - Outcome
   * - Core alone
     - a burst or snoop presented in the first cycle in which ``core_reset_done`` is high
     - taken. A burst of slot 0 starts the PC's first line, which returns with the usual latency.
   * - Core alone
     - a ring frame at any time
     - taken as usual
   * - Ring alone
     - a frame sampled at the third ``ring_clk`` rising edge counted from the first at which
       ``ring_rst_n`` is sampled high
     - taken. Frames at the first two edges are lost.
   * - Ring alone
     - bursts, snoops and transfers at any time
     - taken as usual


Collisions and ordering
=======================

Snoop against a burst or scrub of the same line
-----------------------------------------------

The table covers a snoop presented in cycle P while ``core_reset_done`` is high, and a burst of the
same PC and line address presented on ``rdN`` in cycle B. A match ignores the half, so the scrubs of
both halves of a line are cancelled. A snoop does not affect the data returned on ``retN``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Position of the burst or its scrub
     - Outcome
   * - B is P + 1 or later
     - Not affected. The burst was read after the write and is scrubbed as usual.
   * - B = P (in the input register in P + 1)
     - Not scrubbed.
   * - B = P - 1, P - 2 or P - 3 (decoder stages 1 to 3 in P + 1)
     - Not scrubbed.
   * - B is P - 4 or earlier, and the scrub waits in a staging register, is being moved into the
       hazard table, waits in the table or is in read stage 1 or 2 in cycle P + 1
     - Cancelled. A scrub whose entry is next to be dispatched in P + 1 is skipped and not
       dispatched.
   * - Scrub loaded into the output register at the end of P
     - Cancelled. ``scrub_valid`` is low in P + 1.
   * - Scrub offered in P (``scrub_valid`` high) with ``scrub_ready`` low in P
     - Cancelled. ``scrub_valid`` is low from P + 1, and no transfer follows.
   * - Scrub transferred in P (``scrub_valid`` and ``scrub_ready`` high)
     - Completed. The controller orders it ahead of the write.
   * - Scrub transfer in P + 1
     - Cannot occur, because ``scrub_valid`` is low in P + 1.
   * - Scrub transferred before P
     - Completed.

SNOOP_HITS counts a snoop once when it cancels at least one scrub in the rows marked "Cancelled",
however many it cancels. Bursts that are not scrubbed because of a match in the input register or
the decoder are not counted there.

Other cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Snoops on both ports in one cycle
     - Both are taken. They concern different PCs, and each cancels its matches. SNOOP_HITS may
       rise by two in that cycle.
   * - The same line address on two PCs
     - The two are independent everywhere. A snoop cancels only scrubs of its own PC, the scrub port
       names the PC, and FIRST_FAIL records it.
   * - The same line address in two slots of one PC
     - Both lines are returned in slot order. Both may be scrubbed, in capture order.
   * - A burst for a half that is already written and not yet taken for return (duplicate half)
     - Outside the contract. The burst is not written, the slot's data and tags do not change, and
       PROTOCOL counts it. It is still decoded, so it counts in the error counters, may set
       FIRST_FAIL and may be captured for scrubbing.
   * - A burst with a slot above 95
     - Outside the contract. The burst is dropped in the input stage and counted in PROTOCOL only.
       It has no other effect.
   * - A slot reused before its line has been transferred
     - Outside the contract. The block gives no guarantee for any later line of that PC, except that
       a burst for a half that is already written counts in PROTOCOL.
   * - Hazard table full, or a staging register full
     - A staging register waits while the table is full, and candidates of its PC are then dropped
       and counted as given in `Scrub writes`_. Returns are not affected.
   * - A return port stalled
     - The port holds its line. Up to two lines queue in the port, and a PC with a line in one port
       is not given the other port until that line has been transferred, so each PC stays in slot
       order. Other PCs use the other port. No line is dropped, and the controller runs out of free
       slots for the stalled PCs.
   * - The scrub port stalled
     - The scrub is held. No other scrub is offered, captures fill the staging registers and the
       table and are then dropped and counted. Snoops still cancel the held scrub. Returns are not
       affected.
   * - ``scrub_en`` cleared while scrubs wait
     - Bursts are no longer captured, and they are not counted as dropped. Scrubs already
       captured, in staging, in the table or in flight, are still offered and are still cancelled by
       snoops.
   * - ``count_en`` or ``fail_en`` cleared
     - See `Register ring`_. ``count_en`` does not affect FIRST_FAIL, and ``fail_en`` does not
       affect the counters.
   * - A core reset or a ring reset alone, and the first access after it
     - See `Resets`_.
   * - Frames with hop counts, and writes to read-only or unmapped addresses
     - See the frame and register tables in `Register ring`_. No register changes on such a write.
   * - A frame that reaches a node in reset
     - See `Resets`_.
