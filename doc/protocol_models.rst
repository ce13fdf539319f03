===============
Protocol models
===============

The scrub unit must never write old data over a line that the controller has written since the
line was read. Two Murphi models in ``model/murphi`` check the rules that keep it from doing so.
``scrub_messages.m`` models the messages between the controller, the block and memory.
``hazard_pipeline.m`` models the block's scrub path cycle by cycle, with its tables. The rules they
check are stated in *Peebles-ECC Specification*, sections "Scrub unit" and "Snoop timeline", and
in *Peebles-ECC Interface*, sections "Controller obligations", "Scrub writes" and "Collisions and
ordering". Both models were run before the scrub unit's RTL was written.

In both models the data of a line is a version number, 0 as read before the write and 1 as
written. Every burst is host-corrected (tag 2), so every burst is a scrub candidate. The two PCs
that carry bursts are PC0 and PC3, and both read line A, the same line address. Only PC0 line A is
written, so PC3's scrubs must survive PC0's snoop (finding R3 of *Peebles-ECC Design Review*).


Message model
=============

``scrub_messages.m`` has three actors. Their steps interleave freely, so the model has no notion of
a cycle.

* The controller sends reads of line A to memory through one in-order command queue, takes the read
  data, and presents the two halves of each read on the read-return port in either order. It orders
  one normal write of PC0 line A, and it accepts offered scrubs into the same queue.
* Memory applies the command queue in order. A read is answered with the line's current version.
* The block takes each presented burst into an in-order decoder queue of its PC, captures it into
  the PC's staging register or drops it when that register is full, moves it into a free hazard
  entry, and dispatches and offers one scrub at a time.

The controller presents the snoop and puts the write into its command queue in one step. That step
is allowed only when every read of the line sent before the write has been presented on the
read-return port (obligation 4). A scrub accepted before the step is then queued ahead of the write
(obligation 5). At this level the block's answer to the snoop is atomic: every copy of the line in
the decoder queue, the staging register and the table is cancelled, an offered scrub included.
Whether the block can keep that promise within its cycles is the subject of the pipeline model.

A message that its receiver does not expect in its present state stops the run as an error. The
model has four such cases.

* The controller gets read data for a read it never sent, or with a version that does not match the
  read's place in the queue relative to the write.
* The controller is offered a scrub of data older than a write whose snoop it has presented.
* Memory answers a read while the controller has not yet taken the previous answer for that PC.
* Memory receives a scrub whose data is older than the line it holds.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Size
     - Value
   * - PCs with bursts
     - 2 (PC0 and PC3, both line A)
   * - Reads
     - 2 of PC0 and 1 of PC3, two halves each, so 6 bursts
   * - Normal writes
     - 1 (PC0 line A)
   * - Hazard entries
     - 2
   * - Command queue
     - 3 requests
   * - Decoder queue
     - 4 bursts per PC

The message model leaves out the block's timing, the FIFO order of the table (any waiting entry may
be dispatched and any free entry allocated, which allows more orders than the RTL has), tags other
than 2, ``scrub_en``, resets, the counters, PC1 and PC2, and a second write of a line.


Pipeline model
==============

``hazard_pipeline.m`` fires one rule per ``core_clk`` cycle. The rule takes that cycle's inputs,
computes every register's next value from the present registers and the pins, and then loads all
registers together. The inputs are a burst on ``rd0`` and on ``rd3``, a snoop on each snoop port
and ``scrub_ready``, each chosen freely in every cycle within the limits below.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Register
     - Model variable
     - Contents
   * - Input register (stage 0), per PC
     - ``stage[l][0]``
     - valid, address, data (PC, half, version)
   * - Decoder stages 1 to 3, per PC
     - ``stage[l][1..3]``
     - as stage 0, and the no-scrub bit
   * - Staging register, per PC
     - ``staging[l]``
     - valid, address, data
   * - Hazard entries
     - ``entry[i]``
     - valid, PC, address, half
   * - Scrub SRAM words
     - ``word[i]``
     - data of entry i
   * - FIFO head, tail and fill, transfer pointer
     - ``head``, ``tail``, ``fill``, ``turn``
     - circular FIFO in allocation order, round-robin over PCs
   * - Read stage 1, read stage 2, SRAM read data
     - ``read1``, ``read2``, ``read_data``
     - valid, entry index, and the word read at the end of read stage 1
   * - Scrub output register
     - ``scrub``
     - ``scrub_valid``, entry index, PC, address, half, data
   * - Registered snoops
     - ``snoop[0..1]``
     - valid, PC bit, address

The model has only the stalls and bypasses that the specification states. The transfer from
staging waits while read stage 1 holds a dispatch, because the SRAM has one port. Allocation needs
a free FIFO position whose entry is not valid. A capture may enter a staging register that moves
into the table in the same cycle. Dispatch waits until both read stages and the output register are
empty. The compare points are those of the table in "Snoop timeline", with the output register
compared on the pins and all other points compared with the registered snoop.

Every field other than a valid bit is undefined while its valid bit is low, and a scrub SRAM word
is undefined while its entry is not valid. This keeps idle registers from multiplying the states,
and a read of such a field stops the run as an error.

The environment keeps to the controller obligations.

* PC0 presents up to two bursts (halves 0 and 1) with version 0 up to and including the snoop's
  cycle P, and one burst (half 0) with version 1 after P. Reads that are never presented before P
  are taken as never sent.
* PC3 presents up to two bursts (halves 0 and 1) with version 0.
* ``snoop0`` carries PC0's write of line A once, and it can carry PC1 line A and PC0 line B at any
  time. ``snoop1`` can carry PC2 line A and PC3 line B at any time. Those four snoops name lines
  that no burst belongs to, so any scrub they cancel is an error. They differ from a real line in
  the PC bit, the channel or the address alone, and both ports may carry a snoop in one cycle.
* Memory applies a scrub transferred in cycle P before the write (obligation 5).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Size
     - Value
   * - PCs with bursts
     - 2 (PC0 and PC3, both line A)
   * - Bursts
     - 5 (3 of PC0, 2 of PC3)
   * - Normal writes
     - 1 (PC0 line A)
   * - ``HAZARD_ENTRIES``
     - 2
   * - Line addresses
     - 2 (line B appears only in snoops)

Two entries are the fewest at which the tail can reach an entry whose scrub is in flight while
another entry waits. The model leaves out PC1 and PC2 bursts, the planned 32 entries, tags other
than 2 and ``scrub_en`` (a burst that is not a candidate only passes through the decoder stages),
``core_reset_done`` and resets, the counters, the check bits and the width of the data, the
reorder path, and a second write of a line.


Properties
==========

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Property
     - Message model
     - Pipeline model
   * - Data
     - memory rejects a scrub of older data, and memory holds the newest version whenever nothing is
       in flight
     - memory holds the newest version after every cycle
   * - Order
     - the controller rejects a scrub of version 0 offered after the snoop
     - no scrub of a burst presented in or before P completes a transfer after P
   * - Ownership
     - each burst is held in exactly one place until it leaves by transfer, cancellation, drop or
       no-scrub bit, and at most one scrub is in flight
     - the same, and a valid entry owns its SRAM word, a scrub's data belongs to the PC and half it
       names, and both read stages and the output register point at valid entries
   * - Cancellation
     - a snoop cancels only bursts of the written PC and line that were presented up to P
     - the same, at every compare point
   * - Deadlock
     - no state other than a quiet one is left without a step (``--deadlock-detection stuck``)
     - left to the progress check, because the clock rule can always fire
   * - Progress
     - from every state a quiet state can be reached (``liveness``)
     - from every state a drained scrub path can be reached (``liveness``)

A scrub of data read after the write (version 1) may complete after P. The order property is
therefore checked for bursts presented in or before P, as in the row "B is P + 1 or later" of
*Peebles-ECC Interface*, section "Collisions and ordering".

Covers mark the boundary cases, and a cover that is never reached fails the run. In the pipeline
model they include a transfer in the snoop's own cycle, the pin compare clearing the output
register, the registered snoop cancelling read stage 1, read stage 2, an entry, a staging register
and a burst in the input register, a cancelled entry skipped at the FIFO head, a dropped capture,
allocation waiting on an entry in flight, a transfer waiting on the dispatch read, snoops on both
ports in one cycle, a read return in the snoop's cycle, and a PC3 scrub completing after PC0's
write. In the message model they include an offered and a dispatched scrub withdrawn by the snoop,
a dropped capture, and a scrub of data read after the write.


Running the models
==================

``make model`` runs both models outside CI. It is defined in ``mk/model.mk``. For each model it
generates a verifier with Rumur (Debian package ``rumur``, options
``--deadlock-detection stuck --threads 4``), compiles it with ``gcc -std=c11 -O2 -mcx16`` and runs
it with a limit of 300 s. The generated C, the verifier and the log go to ``build/model``. The
target fails when ``rumur`` or ``gcc`` is not installed, when a verifier reports an error or a
cover that was never reached, when a run reaches the time limit, and when a log lacks the verdict
``No error found``.

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 14 24

   * - Model
     - States
     - Rules fired
     - Run time
     - Bits per state
   * - ``scrub_messages.m``
     - 196,018
     - 734,007
     - 6 to 7 s
     - 191
   * - ``hazard_pipeline.m``
     - 77,532
     - 2,364,498
     - 44 to 49 s
     - 216

The figures were measured with Rumur 2025.02.02 and gcc 12.4.0 on four threads. Generating each
verifier takes under 1 s and compiling it about 8 s. Most of the pipeline model's time goes into the
liveness proof, which follows the exploration. The pipeline model was also run once with three
hazard entries (85,962 states, 55 s) and once with two PC0 bursts after the write (178,359 states,
112 s), and neither found an error. Those sizes are not part of ``make model``.


Decisions
=========

The models needed the following decisions, which the specification did not state when they were
written.

* A valid entry at the FIFO head that the registered snoop matches in P + 1 is skipped as if it had
  been cancelled, and the head advances. Dispatching it would carry the scrub past every compare
  point (counterexample C1 below).
* A staging register that the snoop clears in a cycle does not take a capture in that cycle. The
  specification states no bypass for it, and *Peebles-ECC Interface*, section "Scrub writes", says
  the same.
* Allocation reads the registered valid bit of the tail entry, so an entry freed by a transfer or
  by a snoop can be reused from the next cycle.
* The transfer from staging waits in every cycle in which read stage 1 holds a dispatch, also when
  the snoop cancels that dispatch in the same cycle.
* When the pin compare clears the output register in P, the entry stays valid until the registered
  compare clears it in P + 1. In P + 1 the scrub path is empty, so the FIFO head may be dispatched,
  and the first decision covers a head entry of the same line.
* A burst presented in cycle P, together with the snoop, belongs to a read ordered before the write.
  A read ordered after the write is presented from P + 1 on.
* The write's place in the controller's command queue is taken in cycle P, behind every scrub
  transferred in or before P.


Counterexamples
===============

C1. Dispatch in P + 1 of a head entry that the snoop matches
-------------------------------------------------------------

The first version of the pipeline model dispatched the FIFO head whenever its valid bit was set in
the registered state. The run stopped on "read stages and the output register point at valid
entries" after seven cycles. A PC0 burst of line A was presented in cycle B and moved through the
input register and decoder stages to the staging register in B + 5. The snoop of PC0 line A was
presented in P = B + 5, the cycle in which the burst moved into the table. In P + 1 the entry sat
at the FIFO head with the scrub path empty, so it was dispatched at the edge that ended P + 1, the
same edge at which the registered compare cleared it. Read stage 1 then held a cancelled entry in
P + 2, when no registered snoop was left to compare it with. In the RTL that scrub would have
reached the output register in P + 4 and completed a transfer of version 0 after the write. The fix
is the first decision above. With it the model runs without error.


Seeded faults
=============

The checks were seen to fail on faulty variants of both models, each made in a scratch copy and not
kept. The traces are the shortest ones, found with one thread.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Variant
     - Model
     - Failed check and trace
   * - Output register not compared with the snoop pins
     - pipeline
     - "read stages and the output register point at valid entries". Burst in B, snoop in
       P = B + 8 while the scrub loads into the output register. The entry is cleared in P + 1
       while ``scrub_valid`` stays high, so a transfer could follow in P + 1.
   * - Registered snoop compared with the hazard entries only
     - pipeline
     - "scrub of a covered burst completed after its snoop". Burst in B, snoop in P = B + 4 with the
       burst in decoder stage 3. The staging register is not compared in P + 1, and the scrub
       completes a transfer in B + 9.
   * - Compares without the PC, on the pins and registered
     - pipeline
     - "snoop cancelled a burst of a line that was not written". PC3 burst and a snoop of PC2 line A
       on ``snoop1``, both in B. The PC3 burst is marked no-scrub in B + 1.
   * - Pin compare without the PC
     - pipeline
     - the same check. PC3 burst in B, snoop of PC2 line A in B + 8, which clears PC3's scrub.
   * - Allocation without the tail entry check
     - pipeline
     - "every burst is held once until it finishes". PC3 bursts in B and B + 1, PC0 burst in
       B + 3, ``scrub_ready`` low. In B + 8 PC0's staging register moves into entry 0, whose scrub
       is in read stage 2, and one scrub is lost.
   * - Snoop presented while a return of the line is still to be presented
     - messages
     - "scrub of a line offered after the snoop of its write". The half presented after the snoop
       is scrubbed with version 0.
   * - Offered scrub not withdrawn by the snoop
     - messages
     - the same check, on the scrub that was offered before the snoop.
   * - Write queued before its snoop is presented
     - messages
     - "scrub would overwrite newer data". A scrub accepted between the two steps lands in memory
       behind the write.
   * - Block compare without the PC
     - messages
     - "snoop cancelled a burst of a line that was not written", on PC3's waiting entry.
   * - Head entry never skipped when cancelled
     - pipeline
     - liveness "the scrub path can always drain" is violated.

The variants of the message model for obligations 4 and 5 show that both obligations are needed.
The testbench's controller model must keep them, and its memory model must apply a scrub
transferred in P ahead of the write.


Testbench cases
===============

Each counterexample is reproduced by the following stimuli. B is the cycle in which the burst is
presented, and P is the cycle in which the snoop is presented. Every burst is host-corrected, of
line A, with ``scrub_en`` set, no other traffic, and an empty table and scrub path at B. An isolated
scrub is then in the output register from B + 9.

.. list-table::
   :header-rows: 1
   :widths: 8 40 32 20

   * - Case
     - Stimulus
     - Expected
     - Run
   * - C1
     - PC0 burst in B, ``snoop0`` PC0 line A in P = B + 5, ``scrub_ready`` high throughout
     - no scrub of the line, SNOOP_HITS up by 1
     - ``test=snoop_sweep``
   * - S1
     - PC0 burst in B, ``snoop0`` PC0 line A in P = B + 8, ``scrub_ready`` high from B + 9
     - ``scrub_valid`` stays low, no transfer, SNOOP_HITS up by 1
     - ``test=snoop_sweep``
   * - S2
     - PC0 burst in B, ``scrub_ready`` low until P, ``snoop0`` PC0 line A in P = B + 10, ``scrub_ready``
       high from P + 1
     - ``scrub_valid`` high in B + 9 and B + 10 only, no transfer
     - ``test=snoop_sweep``
   * - S3
     - PC0 burst in B, ``snoop0`` PC0 line A in P = B + 4, ``scrub_ready`` high throughout
     - no scrub of the line, SNOOP_HITS up by 1
     - ``test=snoop_sweep``
   * - S4
     - PC3 burst in B, ``snoop1`` PC2 line A in B, ``scrub_ready`` high throughout
     - PC3's scrub transferred in B + 9 with ``scrub_pc`` 3, SNOOP_HITS unchanged
     - ``test=same_address``
   * - S5
     - PC3 burst in B, ``snoop1`` PC2 line A in B + 8, ``scrub_ready`` high throughout
     - as S4
     - ``test=same_address``
   * - S6
     - PC3 half 0 in B, PC3 half 1 in B + 1, PC0 half 0 in B + 3, ``scrub_ready`` low until B + 20
       and high after
     - three transfers, PC3 half 0, PC3 half 1 and PC0 half 0 in that order, each with its own data,
       SCRUB_DROPPED unchanged
     - ``test=hazard_full``

S2 is the held-value form of the fault that S1 exposes, and the case of finding R9.
The pipeline model also reaches a transfer in the snoop's own cycle, which the controller orders
ahead of the write, and ``test=snoop_sweep`` covers it with a scrub offered in P and
``scrub_ready`` high in P.
