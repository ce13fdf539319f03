=======================
Peebles-ECC Integration
=======================

``peebles_ecc`` is delivered to the accelerator as a hard block and placed 48 times, one instance
for each pair of HBM3 channels. Its south edge carries every bus and faces the controller and the
read-return network. Its west edge carries the clocks, the resets, the register ring and the scan
ports. The ports, the registers and the protocol are specified in *Peebles-ECC Interface*, and this
manual gives what the chip needs to place, power, clock, reset and chain the instances.

Figures are those of the sign-off run of e61d37c (*First full pass from a clean checkout*) unless
another run is named. The block is not signed off yet. The same views will be written again from the
closed layout, and the figures here will then be replaced.


Views
=====

``make views`` writes the views of both revisions, and ``make views-base`` or ``make views-eco``
those of one. Each revision's views are in the ``views`` folder of its layout,
``build/peebles_ecc/views`` for the base and ``build/peebles_ecc_eco/views`` for the ECO. Each
corner is written in sessions that have only that corner's libraries.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``peebles_ecc.gds``
     - layout of the block. The kit has no layout for ``fakeram7_64x256``, so the 13 SRAMs are
       empty cells that the chip's stream must fill.
   * - ``peebles_ecc.lef``
     - abstract: outline, signal pins, supply pins and obstructions
   * - ``peebles_ecc.v``
     - final netlist, without taps, decap and fill
   * - ``peebles_ecc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models in ps and fF, library ``peebles_ecc_REVISION_CORNER``, cell ``peebles_ecc``
   * - ``peebles_ecc_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics. The kit has one set of extraction rules, so the three hold the same
       resistance and capacitance.
   * - ``peebles_ecc_func_SS.sdc`` and the other five of ``func`` and ``shift`` at each corner
     - standalone constraints of each mode, with the mean clock arrival of that corner as numbers

A timing model holds setup and hold arcs from every input to its clock, clock-to-output arcs to
every output, and the insertion delay of each clock. Its arcs carry no port drive, no port load, no
derate and no clock uncertainty, since the chip applies its own. They were checked against path
reports of the same layout (*Hand-off views of both revisions*). The standalone SDC files need no
script of the project, so a timer can read them with the netlist and the SPEF of their corner. They
have been read with OpenSTA only.


Revisions
=========

Both revisions have the same ports, cell name, function and clock tree. The ECO revision is the
routed base layout with the ``ret1`` port and the scrub port swapped on the south edge and 100 ps
more for the read returns and the return ports, and with the buffers that its ECO script adds to
meet them. The ECO adds no flip-flop and no clock cell.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Base
     - ECO
   * - layout
     - ``build/peebles_ecc``, from ``make finish``
     - ``build/peebles_ecc_eco``, from the ECO stage (not run yet)
   * - south edge, west to east
     - ``rd0``, ``rd1``, ``ret0``, snoops and ``core_reset_done``, scrub port, gap, ``ret1``,
       ``rd2``, ``rd3``
     - ``rd0``, ``rd1``, ``ret0``, snoops and ``core_reset_done``, ``ret1``, gap, scrub port,
       ``rd2``, ``rd3``
   * - budget of ``rdN_*``
     - 400 ps
     - 500 ps
   * - budget of ``retN_*``, ready included
     - 420 ps
     - 520 ps

The swap moves 825 pins. Every other pin keeps its position and layer.


Outline and placement
=====================

The block is 408.456 um x 158.220 um. It was built and checked in R0 only. The signal pins sit on
the block's own tracks, which start at the platform's offsets from the block's origin. If the chip's
tracks start at the same offsets from the chip's origin, the pins stay on the chip's M3 to M7 tracks
when the block's origin lies on a multiple of 0.576 um in x and of 0.192 um in y.

The abstract obstructs M1 to M9 from the origin to (407.376, 157.619) um, so the chip routes nothing
over the block. The strips of 1.08 um along the east edge and 0.60 um along the north edge are left
open in the abstract. The pass's ``final.def`` has no wire beyond x = 407.376 um or y = 157.596 um,
but the spacing of chip wires in those strips to the block's edge was not checked.


Pins
====

Each pin is 0.2 um deep from its edge and as wide as its layer's wire. Within a group the pins run
in the order of the port tables of *Peebles-ECC Interface*, buses in ascending bit order from west
or from north, and the south pins take M5, M3 and M7 in turn. Every pin of both revisions, with its
layer and position, is listed in *Peebles-ECC Pin Order*.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 14 18 18

   * - Group
     - Edge
     - Pins
     - Layers
     - Base, um
     - ECO, um
   * - ``rd0``
     - south
     - 306
     - M3, M5, M7
     - x 33.948 to 64.464
     - same
   * - ``rd1``
     - south
     - 306
     - M3, M5, M7
     - x 85.692 to 116.176
     - same
   * - ``ret0``, ready included
     - south
     - 525
     - M3, M5, M7
     - x 118.188 to 170.576
     - same
   * - ``snoop0``, ``snoop1``, ``core_reset_done``
     - south
     - 51
     - M3, M5, M7
     - x 171.708 to 176.720
     - same
   * - scrub port
     - south
     - 300
     - M3, M5, M7
     - x 177.804 to 207.696
     - x 260.316 to 290.192
   * - ``ret1``, ready included
     - south
     - 525
     - M3, M5, M7
     - x 237.804 to 290.192
     - x 177.804 to 230.224
   * - ``rd2``
     - south
     - 306
     - M3, M5, M7
     - x 292.188 to 322.704
     - same
   * - ``rd3``
     - south
     - 306
     - M3, M5, M7
     - x 343.932 to 374.416
     - same
   * - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - west
     - 4
     - M4, M6
     - y 44.028 to 43.152
     - same
   * - ``ring_in``
     - west
     - 48
     - M4, M6
     - y 42.828 to 28.752
     - same
   * - ``ring_out``
     - west
     - 48
     - M4, M6
     - y 28.428 to 14.352
     - same
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - 36
     - M4, M6
     - y 14.028 to 3.536
     - same


Supplies
========

``VDD`` and ``VSS`` are the block's vertical M9 straps, 28 of each, 1.6 um wide and running from y =
1.071 um to y = 157.149 um. Straps of one net are 14.4 um apart, with their centres at x = 9.68 +
14.4 k um for ``VDD`` and x = 6.48 + 14.4 k um for ``VSS`` (k = 0 to 27). The block's own grid is M1
and M2 rails, M5 to M7 straps and an M8 and M9 mesh, and the chip's grid must connect to the block
on every one of these M9 straps. Signals inside the block stay on M1 to M7.

The static IR drop of the block alone, with every strap held at its supply along its length, was
1.79% on ``VDD`` (12.5 mV) and 1.55% on ``VSS`` (10.9 mV) at a power of 183.19 mW on the bench's
workload, in the sign-off run of the pass with the revised SRAM lead (fix stage of 8e1ec96,
*Sign-off of the pass with the revised SRAM lead*). The SRAMs take about 115 mW of that from their
typical-only view, so these figures are estimates. The specification's limit is 3% per rail for the
block and the chip together (21 mV at the 0.7 V of the power analysis), so the chip's grid may drop
at most 1.21% (8.5 mV) on ``VDD`` and 1.45% (10.1 mV) on ``VSS`` between its bumps and the block's
M9 straps.

Clocks
======

``core_clk`` and ``ring_clk`` each drive a tree of their own from their west pins. The port budgets
count from the mean arrival of each clock at the block's registers, so the chip should balance its
clock to the block's pin such that this mean lines up with the registers that talk to the block. The
arrival is measured with the specification's driver on the clock pin (``BUFx4_ASAP7_75t_R``), which
is part of the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``core_clk`` mean arrival at the registers
     - 517.6
     - not recorded
     - 324.2
   * - ``core_clk`` port registers, furthest from the mean
     - 29.1
     - 23.4
     - 21.3
   * - ``ring_clk`` mean arrival at the registers
     - 114.2
     - 85.0
     - 69.6
   * - ``ring_clk`` port registers, furthest from the mean
     - 3.0
     - 2.6
     - 2.4

The ``core_clk`` figures are those of the pass with the revised SRAM lead (tree of 6bf6180, fix
stage of 8e1ec96). The mean comes from the clock report on its extracted route before the fix stage
(*Pass with the revised SRAM lead*), and the port registers from the clock report on its final
database (*Sign-off of the pass with the revised SRAM lead*). The ``ring_clk`` figures are those of
the first full pass and were not measured again. The specification holds every port register within
30 ps of the mean of ``core_clk``.

The timing models carry each clock's insertion delay from its pin to the earliest and the latest
clock pin inside, without the driver, since the chip drives the pin with its own tree. Views have
been written only from the layout of the first full pass, whose ``core_clk`` tree had no trunk
(*Hand-off views of both revisions*), so the ``core_clk`` insertion delay of the current layout is
not given here. For ``ring_clk`` those views give 84.1 to 97.4 ps at SS, 66.7 to 77.3 ps at TT and
56.8 to 66.4 ps at FF, for a rising edge.

The standalone SDC of each corner holds the arrival of the register nearest the mean as two numbers,
early and late, which is how sign-off times the budgets, and it is the file to use when the block is
timed flat with its netlist and SPEF. A chip that times the block with the models times each port
from its own registers through the model's setup, hold and clock-to-output arcs, which count from
the edge at the block's clock pin.

The models hold the latest clock-to-output only, so a hold check at the chip on a block output reads
the latest arrival where the earliest applies. The difference was not measured, so hold on those
paths is better timed flat. ``scan_en`` and ``test_mode`` have no arcs in the models, since the
functional constraints hold them at 0.


Resets
======

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is synchronized inside
the block in its own domain. Both clocks must run while either reset is low. At power-up both resets
must be low together for at least four ``ring_clk`` rising edges, and after that each domain can be
reset alone. The timing of the release, of ``core_reset_done`` and of the first accesses is given in
*Peebles-ECC Interface*, section Resets.

``core_reset_done`` rises once the core is out of reset and has taken its first CTRL word from the
ring domain. It needs ``ring_clk`` running. During a ring reset it may rise with CTRL at its reset
value. The chip must not present bursts or snoops to an instance before that instance's
``core_reset_done`` is high. The constraints bound the wire from each reset pin to its synchronizer
to 1,000 ps and check no hold there.


Register ring
=============

The register ring is a daisy chain of the instances on ``ring_clk`` at 10 ns. ``ring_out`` of one
instance connects to ``ring_in`` of the next, and every node delays a frame by one ``ring_clk``
cycle. The hop count of a frame is the number of nodes it passes before the one that acts on it, so
the first instance after the chip's ring master is hop 0. The hop field has 6 bits, so one chain
reaches up to 64 nodes and all 48 instances fit in one. The node that acts on a frame sets its done
bit. A frame that returns to the master with done clear addressed no node.

``ring_in`` and ``ring_out`` each have a budget of 40% of the period from the mean arrival of
``ring_clk`` (*Peebles-ECC Interface*, section Ports). The link between two instances is timed by
the chip with the models, in which ``ring_out[47]`` leaves 211.4 ps after the rising edge at
``ring_clk`` at SS, with no load beyond its own pin (*Hand-off views of both revisions*). The
minimum budgets are 0 ps, so hold on the link depends on the chip's ``ring_clk`` skew between the
two instances. While its ring domain is in reset, an instance drives ``ring_out`` to all zeros and
drops the frames it receives.


Scan
====

Each instance has 17 scan chains. Chains 0 to 15 run on ``core_clk`` from ``scan_in[i]`` to
``scan_out[i]`` and hold 1,142 or 1,143 flip-flops each (eight of each length). Chain 16 runs on
``ring_clk`` from ``scan_in[16]`` to ``scan_out[16]`` and holds 200. The figures are those of the
pass's ``chains.txt``. Shift mode is ``scan_en`` and ``test_mode`` at 1 with both clocks at 100 MHz,
and a full load of the longest chain takes 1,143 cycles, 11.43 us. Every scan flip-flop (``SDFH``)
has only an inverting output, so a chain of odd length delivers its pattern inverted. Scan inputs
and outputs have a budget of 40% of the shift period. In the functional mode the tester holds
``scan_en`` and ``test_mode`` at 0.
