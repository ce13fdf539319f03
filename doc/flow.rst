===============================
Peebles-ECC Implementation Flow
===============================

``peebles_ecc`` is implemented flat, from the RTL in ``rtl/`` to a legally placed database, by the
team's own Yosys and OpenROAD scripts in ``flow/``. Each stage is one script and one make target,
reads the checkpoint of the stage before it from ``build/peebles_ecc/`` and writes its own, so a
stage can be run again alone. The kit is read where it is installed, in
``$FLOW_HOME/platforms/asap7``. Its slow-corner Liberty files are unpacked into
``build/peebles_ecc/lib`` at run time, because ABC reads no compressed files. The floorplan, the
power grid and the port budgets follow *Peebles-ECC Specification*, sections Floorplan, Power grid
and Clocks, resets and modes.


Stages
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Target
     - Script
     - Writes
     - Contents
   * - ``synth``
     - ``flow/synth.tcl``
     - ``synth.v``
     - Yosys with ``read_slang``, flat mapping to the SS libraries, cell count in
       ``reports/synth_stat.txt``
   * - ``pins``
     - ``flow/pin_order.py``
     - ``flow/pins/base.txt``, ``flow/pins/eco.txt``
     - pin order of both revisions, generated and committed
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``
     - die from the synthesized area, rows, tracks, macros, halos, soft blockages, pins
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``pdn.odb``
     - taps, supply grid, supply connections
   * - ``pdn-check``
     - ``flow/pdn_check.tcl``
     - ``reports/power_grid_*.txt``
     - pins clear of the grid, ``check_power_grid`` on VDD and VSS
   * - ``ir-report``, ``grid-route``
     - ``flow/ir_report.tcl``, ``flow/grid_route.tcl``
     - ``reports/ir_drop.txt``, ``reports/grid_congestion.rpt``
     - static drop and a global route of a placed database under this grid, on demand
   * - ``scan``
     - ``flow/scan_swap.tcl``
     - ``scan.odb``
     - every flop swapped to its scan flop, SE on ``scan_en``
   * - ``gplace``
     - ``flow/global_place.tcl``, ``flow/scan_stitch.tcl``
     - ``gplace.odb``, ``chains.txt``
     - timing-driven global placement, then the chains stitched by location
   * - ``place``
     - ``flow/place.tcl``, ``flow/congestion.tcl``
     - ``placed.odb``
     - repair at SS, detailed placement, timing, area, congestion and a picture in ``reports/``

``make place`` runs every stage in order. ``flow/common.tcl`` holds what the OpenROAD stages share:
the views, the parasitic estimate, the constraints and the checkpoint names. The settings are in
``flow/settings.mk``, grouped by stage, and make exports them to the scripts. ``BUILD_DIR``,
``THREADS`` (8), ``PIN_REVISION`` (``base`` or ``eco``) and ``HAZARD_ENTRIES`` (16, as decided in
*First synthesis and the hazard table*) can be given on the command line. A stage is rerun when
the content of one of its inputs changes (the checkpoint before it, its scripts, the constraints
it reads or ``flow/settings.mk``), and not when only a date changes, so a new checkout keeps a
build that is still current. Make keeps a hash of each input under ``build/peebles_ecc/hash`` and
rewrites it only when the hash changes. A setting given on the command line is not hashed: use
``make -B`` on the stage.


Synthesis
=========

The RTL is read by ``read_slang`` with ``rtl/peebles_pkg.sv`` first. The kit's cells and
``fakeram7_64x256`` are read from their Liberty files as black boxes, so the ``ICGx1_ASAP7_75t_R``
cells of ``clock_gate`` and the SRAMs stay as instantiated. The design is flattened. Before flops are
mapped, every register bit gets the name of the bit it holds with the suffix ``_reg`` (for example
``u_ring.ctrl_held[0]_reg``), so that equivalence checking can pair registers by name.

Flops are mapped to the LVT ``DFFHQNx*`` cells. ``DFFHQx4`` is excluded because it has no scan
flop of the same footprint. Logic is mapped by ABC against the LVT and RVT libraries with a 1,000 ps
delay target. SLVT is left to timing repair, which keeps it far under the 35% limit. The platform's
own exclusions (``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``) apply as well.


Floorplan
=========

The die is derived from the synthesized netlist. Flops are counted at the area of their scan flops,
since the scan stage swaps every one of them. The figures of the current RTL are:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Standard cells as synthesized
     - 9,858 um2
   * - Growth from ``DFFHQNx1`` to ``SDFHx1`` (18,476 flops)
     - 1,347 um2
   * - Macros, 13 x 33.25 um x 46.8 um
     - 20,229 um2
   * - Core at 50% utilization
     - 62,869 um2
   * - Core at 2.6:1, on the site and row grid
     - 404.298 um x 155.250 um
   * - Die, with a 1.08 um margin
     - 406.458 um x 157.410 um

The die is larger than the 383 um x 147 um of the specification's estimate because the standard
cells take 11,205 um2 against the 8,000 um2 that the estimate assumed. ABC's buffer trees (3,763
buffers) are removed after the die is set, since they are rebuilt with locations by repair.

The SRAMs are found by master name and assigned by their hierarchical names
(``g_lane[N].u_bank.g_bank[B].u_sram.u_ram`` and ``u_scrub.u_sram.u_ram``). Their origins lie on
the site grid in x and on the 48 nm M4 pitch in y, so that their M4 pins fall on tracks. The north
row is flush with the top of the core. Widths are rounded up to whole sites, so a pair takes
80.568 um and the pin channel is 14.04 um wide.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - SRAM
     - Orientation
     - Row
     - Position
   * - bank 0
     - MY (pins east)
     - north
     - west half of the lane's pair
   * - bank 1
     - R0 (pins west)
     - north
     - east half, across the pin channel
   * - bank 2, PC0 and PC1
     - MY (pins east)
     - second
     - under bank 0, pin edge on the line of the channel
   * - bank 2, PC2 and PC3
     - R0 (pins west)
     - second
     - under bank 1, pin edge on the line of the channel
   * - scrub
     - R0 (pins west)
     - second
     - centred in the centre column

PC0 and PC1 start at the west edge of the core and PC2 and PC3 end at the east edge, which leaves a
centre column of 82.0 um. The macro rows start 61.6 um above the core's bottom edge, clear of the
45 um minimum for the south band. Rows are cut 2 um around every macro. Soft placement blockages
cover each pin channel and 6 um below its mouth, and a 6 um strip along the pin edge of each bank 2
and of the scrub SRAM, so that the placer leaves those channels to routing.


Pins
====

``flow/pin_order.py`` writes the order of both revisions. South pins are given as an offset from the
die's vertical centre line, so the file does not depend on the die width, and west pins as a height
above the south edge. Within an interface the ports follow the port tables of
*Peebles-ECC Interface*, and every bus runs in ascending bit order from west.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Group
     - Base, um from centre
     - ECO, um from centre
   * - ``rd0``
     - -170.25 to -139.75
     - same
   * - ``rd1``
     - -118.50 to -88.00
     - same
   * - ``ret0``
     - -86.00 to -33.60
     - same
   * - ``snoop0``, ``snoop1``, ``core_reset_done``
     - -32.50 to -27.50
     - same
   * - scrub port
     - -26.40 to 3.50
     - 56.10 to 86.00
   * - ``ret1``
     - 33.60 to 86.00
     - -26.40 to 26.00
   * - ``rd2``
     - 88.00 to 118.50
     - same
   * - ``rd3``
     - 139.75 to 170.25
     - same

The pitch is 0.1 um. The gap of 30 um between the scrub port and ``ret1`` moves the centre of
``ret1`` by 60 um and that of the scrub port by 82.5 um in the ECO revision. The floorplan places
each pin on the nearest free track of M5, M3 or M7, taken in turn, and skips the tracks under the
supply straps that reach the pin band (the M5 straps, the M3 pads of their rail vias and the M7
straps), so that every bus wire can leave the edge northward. The 136 west pins run from 44 um down
to 3.5 um at a 0.3 um pitch on M4 and M6, clocks and resets first.


Power grid
==========

Taps (``TAPCELL_ASAP7_75t_R``) are placed every 25 um in every row, including the short rows
beside the macros, and at both ends of each row. The grid itself is built by ``flow/grid.tcl``,
which the pdn stage sources and the grid checks below source again on a placed database.

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - Layer
     - Width, spacing
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - rows
     - rails
   * - M5
     - 0.12, 0.072 um
     - 5.4 um
     - straps over the logic; every second one stops at the pin band
   * - M5 (SRAM)
     - 0.12, 0.072 um
     - 2.7 um
     - straps over each SRAM, joined to its M4 supply stripes
   * - M6
     - 0.576, 0.096 um
     - 10.8 um
     - straps from 2.7 um above the core edge, so one row lies inside the pin band
   * - M7
     - 0.544, 0.544 um
     - 21.6 um
     - joins M6 to M8
   * - M8, M9
     - 1.6, 1.6 um
     - 14.4 um
     - mesh, with the block's supply pins on M9

The pin band is the 10.8 um strip along the south edge. To trim every second M5 strap there, the
script puts temporary M5 obstructions over those straps before ``pdngen`` and removes them after.
The core grid stays 1 um from each SRAM (``PDN_SRAM_HALO``), inside the 2 um placement halo, so
that the M5 straps reach the top rail of the row under a macro. The vias from M6 to M7 are given a
cut pitch of 0.34 um by 0.08 um and those from M8 to M9 one of 0.114 um, because the default arrays
break the deck's cut spacing. M8 and M9 have no resistance in the platform, so
``flow/common.tcl`` sets 8.4e-3 and 8.9e-3 ohm/um from the extraction rules.

The pdn stage fails when a supply pin is off VDD or VSS. ``pdn-check`` first fails when a south
pin has a supply shape of its own layer in the pin band above it, or when any pin touches a supply
shape, and counts the west pins that lie in line with a strap near the edge. It then runs
``check_power_grid`` on both nets. That takes about two minutes a net, so it runs beside placement.

Two grid checks run on a placed database, by default the build's own ``placed.odb``
(``GRID_DB``). With ``GRID_REBUILD=1`` they first replace its grid with the one of
``flow/grid.tcl``, which judges a grid on a placement that was made under another one.

* ``make ir-report IR_POWER=FILE`` gives the static drop of VDD and VSS with each net fed at its
  M9 pins, at the instance power of a workload's report (a table with the columns ``instance`` and
  ``total_w``) and the specification's macro power on each SRAM, at 0.7 V (``IR_SUPPLY``). The
  layers' sheet resistance comes from the platform's RC table at minimum width, and for M8 and M9
  from the extraction rules. ``reports/ir_drop.txt`` gives the mean and worst drop per net in the
  pin band, the 10 um above it, the rest of the south band, the SRAM pins and the logic between
  the SRAMs, and the report fails when a net's worst drop is over the specification's limit. It
  is the flow's own estimate, not the sign-off figure.
* ``make grid-route`` places the pins again against the grid when it is rebuilt, routes the
  design globally as the global route stage does but without repair, and reports the congested
  gcells, the guides across the cuts between the lanes and the centre column, and the router's
  congestion in the pin band and along those cuts.

Scan
====

Every ``DFFHQNx*`` becomes the ``SDFHx*`` of the same drive and threshold. ``swapMaster`` refuses
a master with more pins, so the scan stage creates the scan flop under the flop's name, moves CLK, D
and QN over and connects SE to ``scan_en``.

After global placement, ``flow/scan_stitch.tcl`` traces each flop's clock back through buffers and
clock gates to ``core_clk`` or ``ring_clk``. Core flops are sorted by height and split into 16
horizontal bands of equal count, one chain each. Within a band the flops are grouped by clock net
(the gated branches, and the ungated flops on ``core_clk``) and each group is cut into pieces
40 um wide (``SCAN_GROUP_SPAN``), so that a scan path mostly joins flops of one branch. The pieces
are ranked by mean x. A chain runs east through every second piece and back west through the
others, so that it starts at ``scan_in[i]`` and ends at ``scan_out[i]``, both on the west edge. A
chain that ran east only ended up to 400 um from its scan output and missed the functional output
budget there (``scan_out[11]``, -25.1 ps at SS in the sign-off run of e61d37c). The ring flops form
chain 16. A chain never ends on a flop that already drives a port, or on the first stage of a
synchronizer (a flop of ``sync_cell`` or ``reset_sync`` holding ``stages[0]``). The tie cells and
buffers that held the scan outputs low are removed. ``chains.txt`` lists each chain (index, clock,
scan input, scan output, length) and its flops in shift order. SDFH has only QN, so every chain inverts at each flop.


Placement
=========

Global placement is timing-driven with a target density of 0.55. One timing-driven pass at 30%
overflow gave better slack than the default two, in half the run time. Routability-driven mode is
off, since it reroutes the block several times and doubled the run without reaching its target,
and the place stage reports congestion instead.

Before global placement, the ``ret1`` and scrub port registers (the flops that drive those outputs
through at most inverters and buffers, and the first flops behind ``ret1_ready``) are set midway
between their pin's base and ECO positions and held there while the placer works. The ECO revision
moves these pins by about 60 and 80 um and may only add buffers, so either revision then reaches
its registers over half that distance (finding R7 of *Peebles-ECC Design Review*). They take every
fourth row over 43 um of the south band above the pin band (``PORT_REGISTER_ROWS``,
``PORT_REGISTER_ROW_STEP``), neighbours in x on different rows. In adjacent rows their 822 nets ran
sideways to the pins within 11 um of height, and global route did not converge.

The place stage repairs slew, capacitance and long
wires, repairs setup at SS against the functional constraints, legalizes and mirrors cells. The
RUDY estimate is built in a separate GUI session (``flow/congestion.tcl``), the only place where
OpenROAD fills it.


Constraints
===========

``constraints/peebles_ecc_func.sdc`` and ``constraints/peebles_ecc_shift.sdc`` are in ps and fF.
Port delays count from the mean clock arrival at the registers through ``at_mean_arrival``, every
input has a ``BUFx4_ASAP7_75t_R`` driver and every output a 4 fF load. Both modes have 30 ps setup
and 10 ps hold uncertainty, 5% early and late derates on cells and nets, and 10% on the SRAM, whose
setup and hold checks are raised in both analyses.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - func, max
     - shift, max
   * - ``rdN_*``
     - ``core_clk``
     - 400 ps (ECO 500)
     - 500 ps
   * - ``retN_*``, ``retN_ready``
     - ``core_clk``
     - 420 ps (ECO 520)
     - 520 ps
   * - scrub port, ``snoopN_*``
     - ``core_clk``
     - 450 ps
     - 500 / 520 ps
   * - ``core_reset_done``
     - ``core_clk``
     - 420 ps
     - 520 ps
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 4,000 ps
     - 4,000 ps
   * - ``scan_in``, ``scan_out`` (chain 16 on ``ring_clk``)
     - ``core_clk``
     - 400 / 420 ps
     - 4,000 ps
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - 400 ps, held at 0
     - 4,000 ps, held at 1

The ECO budgets are chosen by the Tcl or environment variable ``revision`` (``REVISION``), which is
``base`` unless set to ``eco``. All minimum delays are 0. In shift mode both clocks have a 10 ns
period and the functional ports take the larger budget of either revision.

The exceptions are the same in both modes, except for the resets:

* In func mode each reset pin reaches only the first flop of its synchronizer. It has a zero input
  delay, a 1,000 ps ``set_max_delay -ignore_clock_latency`` and no hold check. In shift mode the
  resets bypass the synchronizers and are timed as ordinary inputs.
* From the ring sending registers (``ctrl_req``, ``ctrl_held``, ``status_ack``) to ``core_clk``, and
  from the core sending registers (``status_req``, ``status_held``, ``ctrl_ack``) to ``ring_clk``:
  1,000 ps ``set_max_delay -ignore_clock_latency`` and no hold check. The held words are stable for
  two synchronizer cycles before their toggle lands.

The flow's stages read the functional constraints with three changes of their own
(``flow_constraints`` in ``flow/common.tcl``), which the sign-off never sees. ``scan_en`` is
released from its case analysis, so that the scan paths from each flop to the next one's SI pin are
timed and get hold repair on the tree that the shift mode checks. Paths from ``scan_en`` itself are
false, because the pin is held in the functional mode and has a 10 ns period in the other. A
fanout limit of 24 makes repair build buffer trees for ``scan_en`` and the two reset nets, each with
about 18,000 loads. Without these, ``scan_en`` stayed one unbuffered net, which cost the global
router most of its run time, and the first placement with ``scan_en`` released showed -3.1 ns at
every SE pin.

``flow_constraints`` also pads the hold of the scan inputs, the resets and the ready inputs
(``retN_ready``, ``scrub_ready``) with a margin of 30 ps (``PORT_HOLD_MARGIN``), as a minimum input
delay of -30 ps. The reset pins' hold is free in func, but the shift mode checks it with
``test_mode`` bypassing the synchronizers, and the shift mode takes its mean arrival without the
gated registers. The sign-off run of e61d37c missed hold at these pins by 8 to 21 ps
(``core_rst_n`` -21.4 ps in shift, ``scan_in[11]`` -12.1 ps at FF in func).

When ``clock_tree_built`` is 1 the constraints set the clocks propagated, and ``at_mean_arrival``
then names a reference register. In shift mode OpenSTA passes no clock edge through a clock gate
whose SE is held at 1, so OpenROAD leaves the gated registers untimed there. Sign-off times them.


Checks
======

``make ci-flow`` runs the flow through global placement, the grid check beside it, and then:

* ``flow/ci_checks.tcl`` once per mode. Reading the constraints fails on any object query that
  matches nothing. ``check_setup`` must be clean (in shift mode without the unclocked and
  unconstrained categories, for the reason above). Every macro must be fixed, inside the core, on
  the manufacturing grid, in an orientation that its LEF allows and clear of the others. Every
  supply pin must be connected, and VDD and VSS must have block pins.
  The script was seen to fail on a pattern that matches no port, on a database without scan chains
  (every SI unconstrained, repair buffers without supply connections) and on two overlapping SRAMs.
* ``scripts/check_floorplan.py`` on ``gplace.odb``. ``make check-floorplan`` runs it on
  ``placed.odb``, where it also holds every legalized cell out of the macro halos.

``scripts/check_floorplan.py`` checks the core's aspect ratio and its utilization (from 49% to the
60% of ``PLACE_MAX_UTILIZATION``), rows and cells against the halos, a soft blockage over each pin
channel, the SRAMs' rows, orientations, channel width and order, every port's edge, layer, position
and order against the pin file, track spacing on each layer and clearance from the supply straps,
the 17 chains in ``chains.txt`` against the netlist (clock, order through any repair buffers, SE,
balance, the last flop), and the routing layers against the specification's ``top_layer`` with the
supply pins on M9. It fails on a bad input: with bank 0 of PC2 turned to R0 and two ``rd1_data``
pins exchanged, it reported the orientation, the channel, the pin position and the pin order.


Results
=======

The figures below come from one run of ``make clean-flow``, ``make ci-flow``, ``make place`` and
``make check-floorplan`` with 8 threads on the current RTL. Timing is at SS only, before the clock
tree (ideal clocks) and with placement-estimated parasitics, and the SRAM timing rests on its
typical-only view, so the slacks are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cells after synthesis, including 18,476 flops, 56 clock gates and 13 SRAMs
     - 60,912
   * - Cells after placement, without taps and SRAMs
     - 63,760
   * - Utilization after placement (cells, taps and SRAMs over the core)
     - 51.0%
   * - SLVT cells
     - 0
   * - Worst setup slack at SS, func mode
     - +3.9 ps
   * - Total negative slack
     - 0
   * - RUDY peak, and bins over 100%
     - 162%, 3,078 of 196,788
   * - Scan chains
     - 16 of 1,142 or 1,143 flops, ring chain of 200

The worst paths are the crossbar's grant loop from ``g_lane[0].u_bank.head_valid_reg`` through the
allocation in the centre column to ``g_lane[3].u_bank.head_valid_reg`` (+3.9 ps, 22 cells over
about 300 um), the snoop compare that clears ``u_scrub.stage_data[3]`` (+29.7 ps), and the write
data of the scrub SRAM (+39 ps). The RUDY peak lies in the centre column around the scrub SRAM, where
the head data of the four lanes meet the crossbar. Global routing has not been run on this placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run time (8 threads)
     - In ``ci-flow``
   * - ``synth``
     - 184 s
     - yes
   * - ``floorplan``
     - 25 s
     - yes
   * - ``pdn``
     - 25 s
     - yes
   * - ``pdn-check``
     - 267 s, beside ``scan`` and ``gplace``
     - yes
   * - ``scan``
     - 21 s
     - yes
   * - ``gplace``
     - 337 s
     - yes
   * - CI checks, side by side
     - 45 s
     - yes
   * - ``place``, with the congestion estimate
     - 139 s
     - no

``make ci-flow`` took 686 s from a clean build directory with the checks run one after another, and
about 640 s once they ran side by side.


Back-end stages
===============

The back half of the flow takes the placed database to a routed, filled layout, its GDS and the
views handed to chip integration. Each stage is a make target that reads the checkpoint of the
stage before it from ``$(BUILD_DIR)`` and writes its own, so a stage can be rerun alone.

.. list-table::
   :header-rows: 1
   :widths: 12 20 18 50

   * - Target
     - Script
     - Writes
     - Work
   * - ``cts``
     - ``flow/cts.tcl``
     - ``cts.odb``
     - clock trees, SRAM clock branches, setup and hold repair at SS and FF, legalization
   * - ``groute``
     - ``flow/groute.tcl``
     - ``groute.odb``
     - global route, repair on global-route parasitics, antenna check
   * - ``route``
     - ``flow/droute.tcl``
     - ``route.odb``
     - decap and fill, detailed route
   * - ``fix``
     - ``flow/extract.tcl``, ``flow/fix_rounds.py``, ``flow/fix.tcl``, ``flow/fix_route.tcl``
     - ``route.spef``, ``fix.odb``
     - hold and setup repair on the extracted routes, new and resized cells routed again
   * - ``finish``
     - ``flow/finish.tcl``, ``flow/gds.py``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``
     - remaining fill, netlist, DEF and GDS
   * - ``views``
     - ``flow/views_sdc.tcl``, ``flow/views.tcl`` and their checks
     - ``views/`` of each revision
     - GDS, LEF abstract, netlist, and for each corner Liberty, SPEF and standalone SDC of both
       modes
   * - ``signoff``
     -
     -
     - ``signoff run`` and the project's own checks
   * - ``trial-eco``
     - ``flow/trial_eco.tcl``, ``flow/cut.tcl``
     - ``reports/trial_eco_congestion.rpt``
     - the global-routed base with the ECO pin order and budgets, in memory only
   * - ``eco``
     - ``eco/eco.tcl``, ``flow/gds.py``
     - ``$(BUILD_DIR)_eco/``
     - the ECO revision on the routed base: pins moved, repair, incremental route, GDS

The settings of these stages are in ``flow/backend_settings.mk``. ``BUILD_DIR`` is taken from the
environment, as for the earlier stages.


Corners
=======

Timing repair sees the SS and FF corners in one session, each with the kit's LVT, RVT and SLVT
libraries, and the SRAM's typical view in both, derated by the constraints. The slow corner is
read first, because the constraints take their units from the first library.

The kit's RVT FF library of simple cells (``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120``, a link to a
later release) splits the XOR, XNOR and half-adder arcs by input state, while the SS library does
not. In a session with both corners OpenSTA cannot pair those arcs (STA-1111), and those cells are
timed with their SS delay at FF. Hold at FF on paths through them is therefore optimistic in the
flow. Sign-off times each corner in a session of its own and is not affected.


Clock tree
==========

``core_clk`` enters on the west edge and is carried across the die by a buffered trunk to one tap
for each lane: PC0, PC1, the centre column, PC2 and PC3, west to east. A lane holds the registers
and clock gates whose instance names match ``MACRO_LANE_PATTERN``, and the centre column the clock
gates of the scrub unit and the crossbar. Its tap is placed at the centroid of its registers, gated
ones included. Free registers outside the lanes lie anywhere from the west edge to x = 258 um, so
each of them goes to the nearest tap.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Built as
   * - root run
     - ``BUFx16f`` LVT repeaters from the pin to the middle of the taps, at most 40 um apart
   * - H
     - one run to the middle of each lane pair and one on to each of its taps, the same number of
       stages to every tap; the centre column's runs keep that count over their short distance
   * - lane roots
     - ``BUFx16f`` buffers at each tap, one for the free port registers and one for the other
       free registers, and one for the clock gates fed from the trunk stage ahead of the tap
   * - lane trees
     - ``clock_tree_synthesis -clk_nets`` with the lane roots' nets, every clock gate's output net
       and ``ring_clk``; ``BUFx12f`` and ``BUFx16f`` LVT
   * - balance pads
     - ``BUFx4f`` LVT ahead of each lane root and each clock gate
   * - SRAM branches
     - from trunk nodes, see below

The trunk takes a non-default rule on M6 and M7 of the minimum width (0.032 um) at double
spacing (0.064 um). The earlier passes used wider wires and met two kit rules. The kit's rules
M6.W.3 and M7.W.3 forbid a width of an even multiple of the minimum, and the double width gave 77
such markers in sign-off's DRC. The technology LEF's width table then allows 0.16 um, but its
spacing table asks 0.072 um beside any wire wider than the minimum, and the router kept the rule's
spacing from a minimum-width wire on the trunk's centre line. Sign-off found 242 spacing errors on
M6 and M7 beside such wires on the final database of 6bf6180 (``clknet_trunk_4`` beside
``net28176`` at 168.5, 43.7 um: the signal wire two tracks from the centre line, 0.032 um from the
edge). With five minimums of spacing the first global route did not converge (b53e574). At 40 um
between repeaters a minimum-width M6 wire (about 12 ohm/um, 0.18 fF/um) adds about 2 ps to a
stage, so the wide wire bought nothing that the trunk needs. Global routing keeps every clock net that drives no register on M6 and M7 (``MIN_CLOCK_ROUTING_LAYER``). The router applies its clock layer range only
to such nets, so the leaf nets are routed on M2 to M7 like signals. The tree is estimated with M5
resistance and capacitance (``set_wire_rc -clock -layer M5``), since the platform's default clock
wire (51 ohm/um) is more than twice M5's and the leaf nets run on the lower layers.

The gates' root hangs one trunk stage ahead of the tap, because a gated register is reached
through that root's own small tree and the clock gate itself. With both roots on the tap, the gated
branches came out 38 to 108 ps after the free registers of their lane at SS.

Port registers are those loaded from a data input or driving a data output, as the clock report
counts them. A lane's free port registers get a tree of their own, because in one tree with the
lane's other registers they came out up to 25 ps from the register mean at SS, at the edge of the
30 ps limit.

The tree builder balances neither the lanes' trees against each other nor a gated branch against
the free registers. Each of the 66 groups (five lanes' free port registers, five lanes' other free
registers and 56 clock gates' branches) is therefore padded at its root up to the latest group's
mean arrival at SS, on placement parasitics, and padded again where the pads came out off by more
than half a pad (``CLOCK_PAD_DELAY``, three rounds at most). The ``ret1`` and scrub output
registers sit behind their clock gates and are balanced with them.

The builder's sink clusters can leave a register far from its leaf buffer. In the stock tree of
*First full pass from a clean checkout*, one leaf buffer at (145, 98) um drove fifteen scrub
registers beside it and ``g_lane[0].u_bank.read_address[10]_reg`` 86 um to the west, at 176 ps of
clock slew at TT and 181 ps at SS. On 6bf6180 a scrub register 41 um south of its leaf buffer
took a 141 um route around the crowded channel east of the scrub SRAM, at 106.3 ps of slew at TT.
A register more than 30 um from its leaf buffer (``CLOCK_LEAF_REACH``) is moved to the nearest
leaf buffer of its own group.

Balance works on group means, while a port register's offset from the register mean is set by its
leaf. On the extracted route of 6bf6180, ``scrub_data[238]_reg`` came out 30.0 ps before the mean
at SS (24.2 ps on the tree stage). A leaf whose earliest port register is more than 15 ps early at
SS (``PORT_LEAF_EARLY``) gets pads ahead of its buffer, as many as bring the mean of its port
registers to the register mean.

The ring tree is a small tree at the west edge. The register tree is built with the SRAM clock
pins disconnected, because the tree builder would otherwise balance them with the registers.

SRAM clock branches
-------------------

Each SRAM clock pin has a branch of its own from a node of the trunk. The lead of the SRAM clock
over the mean register arrival must lie in a window:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Bound
     - Value
     - Reason
   * - Lead at FF, at least
     - 55 ps
     - The plan's figure, from the SRAMs' measured FF hold need of at most 47.1 ps
   * - Lead at SS, at most
     - 160 ps
     - The read data must not reach the assembly registers before their hold time. The SRAM's
       earliest clock-to-output is 196 ps (typical view less 10%), and the assembly registers sit
       behind clock gates.

A branch is a transport chain of ``BUFx16f`` LVT buffers at most 40 um apart, the last one at the
SRAM pin, followed by ``BUFx12f`` RVT delay buffers beside the pin. Wire delay barely changes
between corners, while the RVT buffers slow down from FF to SS more than the LVT register tree,
so delay buffers add lead at SS while taking little of it at FF.

The lead at SS comes out about 1.75 times the lead at FF. The tree stage aims at 76 ps at FF
(``SRAM_LEAD_TARGET``) and keeps at least 68 ps (``SRAM_LEAD_MIN``), because routing moves single
leads: from the tree stage to the global route of 862956e the SRAMs' mean lead fell by 5.5 ps at
FF and the least one by 15 ps. The transport nets keep the default rule. On the wide rule that
the trunk had then, they took global and detailed routes of twice their length on 6bf6180, and the global route of
9f7573b, which differs from 862956e only in that rule, found 3,226 slew misses before repair
against 635, ended 13.0 ps short of setup against 1.0 ps over, and left the SRAM leads at 37.2 to
81.5 ps at FF. The script tries, for each SRAM,
the three trunk nodes from which its FF lead is expected to come closest to the target, measures
them and keeps the closest that is not under the minimum. The earliest node, which the branches of
the stock tree took, needed up to ten delay buffers on the trunk. The script then adds delay
buffers until the SS lead is inside the window, as long as the FF lead keeps its minimum, and
corrects by one buffer where the estimate was off. Arrivals are taken after legalization on
placement parasitics. The clock report (``scripts/clock_report.tcl``) measures the result again
after the tree, after global routing and on the extracted routes.

SRAM read data delay
--------------------

Each read data bit of the reorder banks' SRAMs gets a chain of two cells (``HB4xp67`` and
``BUFx2``, RVT) beside its pin (``flow/read_delay.tcl``), because the SRAMs are clocked ahead of
the registers and their earliest read data would otherwise race into the assembly registers. One
chain serves every register that the bit reaches. A chain stands 1.5 um beyond its macro's halo,
and at least as far inside the macro's top and bottom edges.

The four M4 spacing errors of the first pass, on the nets from each stacked north SRAM's lowest
read-data pin to its chain, were first put down to the chain cells. They came back unchanged on
the pass of 511f192 with the chains inside the macro's edges. The pin itself is the cause: it lies
48 nm above the SRAM's bottom edge, and the abutted bank 2 SRAM below has an M4 obstruction over
its whole area, which as wide metal needs 72 nm. The second macro row therefore sits one M4 pitch
(``MACRO_ROW_GAP``, 48 nm) below the north row, which leaves 96 nm.


Repair after the tree
---------------------

Before the tree is built, every switching port gets a buffer of its own (``buffer_ports``), so
that hold repair has a net to pad between a pin and its register. ``test_mode`` is held by case
analysis and is left out by the tool.

The functional constraints are read again with ``clock_tree_built`` set, so that the clocks are
propagated and every port budget takes its reference pin from the built tree. The tree as built is
written to ``cts_tree.odb`` for the clock report. Setup is repaired first, for at most 300
iterations, then hold with a margin of 5 ps while keeping setup, and the cells are legalized.

Hold needs a buffer on most scan paths and on every input path. Scan paths join neighbouring
flip-flops that hang on different branches of the tree: the stitching orders flip-flops by place,
not by clock gate, and a gated branch can arrive 50 ps after an ungated one at FF. An input is
launched at its reference register and captured by another, with the derate between them. Hold
repair is therefore allowed buffers up to 40% of the cells, twice the tool's default, and a
stage that reaches that limit goes on and reports what is left. With a margin of 20 ps the first
tree asked for a buffer on 24,807 endpoints, and with 5 ps on 15,386.

Repair leaves an endpoint where padding its driver would cost setup at another load (RSZ-0064), as
on a snoop pin that reaches both a decoder register and the scrub compare. Each such pin then gets
an ``HB4xp67`` delay cell of its own (``pad_hold`` in ``flow/backend.tcl``, at most three rounds).
The misses are read after the new cells are legalized and their wires estimated again. Read before
legalization, the tree stage showed 392 such pins, most of them read inputs, and the delay cells
cost up to 108 ps of setup there. Read after it, 26 pins missed. A pin with less than 110 ps of
setup slack (``HOLD_PAD_SETUP_SLACK``, the cell's delay at SS) gets no delay cell and keeps its
miss for the later stages.


Routing
=======

Global routing uses the platform's 25% reduction on M2 to M7, after pin access. The stage fails
unless its last route leaves no overflow, keeping ``groute_failed.odb`` and the congestion reports
for inspection. The first route's own report can name a gcell that the router's final table does
not count (one gcell beside the scrub SRAM on 2218852, with no layer given), so that report is
kept for diagnosis only. It then repairs, first slew and capacitance, then setup
and hold on global-route parasitics. Each repair runs inside an incremental global route session,
which routes the nets of new and moved cells when it ends, after legalization. Legalizing after a
repair that had run outside such a session crashed the router, which did not know the new nets.
The repairs stay in the session of the first route, because routes read back from a segments file
carry no track usage (every layer read 0% used), and an incremental route on them neither avoids
nor reports congestion.

The electrical repair works on the first route's parasitics, written to SPEF and read back
(``groute_first_SS.spef`` and ``_FF``), with a 25% margin on slew and capacitance
(``SLEW_MARGIN``). With global-route parasitics as its source, this version of the resizer
estimates each net's wires from its route again as it visits the net, which took 2 minutes for
every 1,000 nets (about 3 hours for the block). Read back from SPEF, the parasitics stay as they
are, and only the nets that repair changes are estimated, on placement. Placement parasitics alone
hid most misses: on 511f192 they showed 75, where the global routes gave 1,144 and the extracted
routes 1,644, up to 892 ps at SS (*Detailed route of 511f192 and its parasitics*). The stage
writes its route segments beside ``groute.odb`` for the trial ECO's base figures.

The ASAP7 technology LEF states no antenna rules and the kit has no diode cell, so the antenna
check finds nothing. It stays in the flow so that a violation would stop it.

Decap and fill go into every free site before detailed routing, because the M1 shapes inside the
decap cells would break spacing to wires that are already routed. The placer matches each filler
to the threshold of its neighbours, so fillers of all three flavours are given. Detailed routing
runs on 8 threads and must end with no violation and no open net.


Repair on the extracted routes
------------------------------

``flow/extract.tcl`` extracts the routed database in a session of its own and writes
``route.spef``, because extraction drops the router's patches from the database it runs in.
``flow/fix_rounds.py`` runs the stage in rounds, at most three (``FIX_ROUNDS``), while any setup,
hold, slew or capacitance miss is left, and starts every step in an OpenROAD session of its own.
A round of ``flow/fix.tcl`` reads the last routed database and its SPEF for both corners, removes
the fill, repairs slew and capacitance with a 10% margin, gives each net still over the slew limit
a repeater halfway, repairs hold with a margin of 2 ps and then setup with a margin of 10 ps, and
legalizes with every cell that was there before locked, so that only new and resized cells move.
The wires of every net on a new or resized cell and of the nets beside them are removed, the
global route is updated incrementally, decap and fill go in again, and the database is written.
``flow/fix_route.tcl`` then routes it in detail, and ``flow/extract.tcl`` extracts the result,
because extraction drops the router's patches from the database it runs in. Nets that the
extraction shows open lose their wires and are routed again, twice at most, as are those of the
route stage's own extraction before the first round.

Setup repair on incremental global routes can stop on a net whose route reaches only one of its
pins (RSZ-0074), which ended the first pass's repair after 78 rounds. The round then marks that net
``dont_touch`` and repairs again, up to five times. The detailed route can stop with DRT-1231 (a
pin without an access point) on a net that was not touched. Each route session therefore computes
the access points of every pin first (``pin_access``), since round 1 of 6bf6180 stopped twice on
DRT-1231 at SE pins of scan flops that the round had not touched. The stops come from the
router's optimization iterations, not from pin access: round 1 of 552ea7c stopped three times, each
time at a pin of another net, although every signal pin had a preferred access point after
``pin_access``. After a stop the route is tried again from the same database in a new session,
with every signal net's wires removed, so that the router starts from the guides as the detailed
route stage does, at most three times in all (``FIX_ROUTE_ATTEMPTS``). The clock nets keep their
wires. A second route in the session of a stopped one never recovered: on
511f192, with every signal net routed again on its guides, it stalled at 2,587 violations, and on
02a544f, with only the named net routed again, at 2,060, which the next round's route kept.

A round that changes no cell, or the round after the last, writes ``fix.odb``. The driver writes
``reports/fix_summary.txt`` (rounds, changed cells, misses left, routing violations, open nets),
and the finish stage reads ``fix.odb``.


Trial ECO
=========

``make trial-eco`` answers finding R7 of *Peebles-ECC Design Review* before the tree is frozen. It
reads ``groute.odb``, counts the horizontal tracks across the cut midway between the ``ret1`` and
scrub spans and the global-route guides that cross it, moves every pin to the ECO order of
``flow/pins/eco.txt`` with the same placement code as the floorplan, moves the moved ports' buffers
and the cells of their chains beside the old pins with them as the ECO stage does, routes the
changed nets in an incremental session, reads the constraints with the ECO budgets and times the
port groups at SS and FF on global-route parasitics. It then repairs as the ECO may and counts the
cells added, resized or moved, the port buffers included. The stage's database is not written back.
The database with the ECO pins and the global routes of their nets is kept as ``trial_eco_pins.odb``
for diagnosis. The stage fails on any overflow, on negative setup slack at a port group, or when
fewer than 850 horizontal tracks are free at the cut in the base. With ``TRIAL_STAGE=cts`` it starts
from the tree's database and routes the base globally first, in the same session, without the repair
of the global route stage.


ECO revision
============

The ECO revision moves return port 1 and the scrub port to the ECO pin order and times the read
returns and the return ports with the ECO budgets (500 and 520 ps). It changes no RTL and no test,
so ``eco/`` holds only the stage's script and no patch. ``make eco`` builds it from the base's
``final.odb`` and the parasitics that sign-off extracted from it (``build/signoff/peebles_ecc/
parasitics/``, one SPEF a corner, ``ECO_SPEF_DIR``), and writes ``final.odb``, ``final.def``,
``final.v`` and ``final.gds`` to ``build/peebles_ecc_eco/``. Both inputs are hashed like every
other input, so the stage is redone when either changes. It never rebuilds the base, and a
missing base stops it. The stage runs a copy of its script from ``build/peebles_ecc_eco/``,
because OpenROAD reads its script a command at a time and an edit during a run would change what
it runs.

``eco/eco.tcl`` runs these steps in one session:

#. Read the base, both corners, the functional constraints with ``revision`` set to ``eco``, and
   the extracted SPEF of each corner.
#. Set the clock tree's nets and buffers dont_touch. The tree is traced from the clock ports through
   buffers, inverters and clock gates. Flops and clock gates stay free, since dont_touch on them
   would also stop buffers on their data pins, and none of them can be resized, because every scan
   flop and clock gate master is dont_use.
#. Remove fill, start the incremental global route, and place the pins from
   ``flow/pins/eco.txt`` with the floorplan's pin code.
#. Connect every moved port to its net again, so that global route takes the net as changed, and
   destroy its wire. Every net is then estimated once and the SPEF is read again, because repair
   refuses to start while nets changed after the SPEF was read (EST-0104). The moved ports' nets,
   whose extraction ends at the old pins, are estimated afresh.
#. Move each moved port's buffer, and every other cell of the port's own chain (the cells between
   the port and its register that serve no other load) within 15 um of the old pin, by the pin's
   own move, and legalize those cells alone, with every other cell locked. Then destroy the wires
   of their nets on the core side too. Left beside the old pins, such cells reached the new pins
   along the pin band, which the global router detoured to over 120 fF a net in the trial ECO of
   02a544f. On that pass this moves 825 buffers and 72 inverters and buffers of 67 scrub outputs.
#. ``repair_design``, setup repair, and hold repair with a margin of 2 ps and at most 1% of the
   cells as buffers. The moved ports' nets are routed globally before repair, and again the nets of
   ``repair_design``. Setup repair removes no buffer, because the incremental global route then
   merges two routes read from the base's guides and stops (GRT-0703).
#. Legalize with every unchanged cell locked, destroy the wires of the moved ports' nets and of
   every net on a new or resized cell, end the incremental global route, put decap and fill back
   and route in detail on 8 threads.
#. Fill, ``global_connect``, write the database, DEF, netlist and GDS, then extract and time the
   port groups again.

The stage prints and writes to ``reports/eco_summary.txt`` the cells added, resized and moved
against the base, the nets routed again, the routing violations, and the worst setup and hold
slack of each port group at SS and FF on the base, with the ECO pins before repair, and after.
The last figures come from the flow's own extraction. The slack that counts is sign-off's.

``scripts/eco_rules.py`` (``make eco-rules``, also run by ``make eco``) compares the ECO database
with the base and fails when the cells added plus moved exceed the specification's 2,000, when a
register is added, or when a cell of the clock network is added, removed, resized or moved.
``signoff/peebles_ecc_eco.toml`` signs the revision off with the ECO budgets, and its ``[frozen]``
table holds the clock tree, the logic and the outline to the base.


Finish and GDS
==============

The finish stage fills any gap left, writes ``final.odb``, ``final.def`` and ``final.v`` (without
taps, decap and fill), and only then may anything extract parasitics, since extraction drops the
router's patches. Before writing, a net that still carries the name of a port it is no longer on
is renamed, because the netlist would otherwise join it to that port. The scan stitching leaves
one such net, the tie-low net named ``scan_out[0]``, which shorted the last flip-flop of chain 0
to a tie cell in the netlist.

``flow/gds.py`` streams ``final.def`` with KLayout. It writes a run-time copy of the platform's
``asap7.lyt`` and ``asap7.lyp`` next to the GDS, with the LEF files of the cells and the SRAM given
by absolute path, because KLayout resolves relative LEF paths from the DEF's folder. The cells
take their layout from the kit's GDS of each threshold. Pins are drawn on datatype 251 and
their labels on datatype 2 of each metal, as the platform's layer map gives them. The kit has no
layout for ``fakeram7_64x256``, which stays an abstract (``GDS_ALLOW_EMPTY``); any other cell
without layout stops the stage.


Views
=====

``make views`` writes the hand-off views of both revisions, ``make views-base`` those of
``build/peebles_ecc`` and ``make views-eco`` those of ``build/peebles_ecc_eco``, the ECO's layout,
which has no rule of its own here. Each revision's views go to the ``views`` folder of its layout.
Their content is described in *Peebles-ECC Integration*, section Views.

Every corner is written in sessions that have only that corner's libraries, because with several
loaded the fast model takes the slow clock-to-output:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Session
     - Work
   * - ``views_sdc.tcl``, func
     - extraction and the corner's SPEF; the func constraints read as sign-off reads them, the slack
       at every port, and a standalone copy in which each clock's reference arrival is a number
   * - ``views_sdc.tcl``, shift
     - the same for the shift constraints, on that SPEF
   * - ``views_sdc_check.tcl``
     - each standalone copy read alone; every port's setup and hold slack must be within 0.05 ps of
       the constraints'
   * - ``views.tcl``
     - the timing model from the standalone func constraints without ``set_driving_cell``, and at
       TT the LEF abstract
   * - ``views_check.tcl``
     - the model's arc check, after which the model is copied into ``views/``

The standalone copy keeps every line of the constraint file except the one that sources the
sign-off command's SDC procedures. Each clock's ``at_mean_arrival`` becomes two numbers, the early
and the late arrival at the register that it chose as reference. An input delay adds the late
one for ``-max`` and the early one for ``-min``, and an output delay takes them off, because the
reference pin moves the capturing edge. The stage fails on any line that it cannot rewrite.

``write_timing_model`` keeps the port drive of the constraints, and the drive on ``core_clk``
would enter every arc through the clock's latency, so the model is written without
``set_driving_cell``. It leaves out port delays, loads, derates and source latency by itself.
After it, the session found no path to some ports, so the arcs are checked in a new session
(``flow/views_check.tcl`` with ``flow/view_arcs.tcl``). That session reads the same constraints,
removes derates, uncertainty and loads, sets a port delay of 0 on a few ports of each group and
compares each setup, hold and clock-to-output arc of the model with the worst path that the timer
reports through the port: the read returns, the ready inputs, ``scrub_ready``, a snoop and a ring
input, return, scrub, reset status and ring outputs, and, with the shift mode's case analysis,
three scan inputs. An arc more than 0.5 ps from its path fails the stage.

OpenSTA passes no clock edge through the kit's clock gates once SE is held at 1, so in the shift
mode their registers would have no clock. The views read copies of the kit's sequential libraries
in ``build/peebles_ecc/lib/views`` from which the condition on that arc is removed, one line in
each of the ten clock gates, as sign-off does.

``make views`` also compares the pins of each layout's DEF with its revision in
*Peebles-ECC Pin Order*, which ``make pin-table`` writes: ``flow/pin_table.tcl`` places each
revision's pins on a copy of the floorplan in a session of its own, and ``flow/pin_order.py
--table`` writes the table.


Back-end checks
===============

``make signoff`` runs ``signoff run`` on the configuration in ``signoff/`` and then the project's
own checks. Every check runs, and the target fails if any fails.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Passes when
   * - ``scripts/clock_report.tcl``
     - at SS, FF and TT, every port register is within 30 ps of the register mean, the SRAM clock
       pins lead that mean by at least 55 ps at FF and at most 160 ps at SS, every register clock
       pin has at most 60 ps of slew at TT, and the trunk has a tap for each lane; it lists
       insertion delay and skew of the trunk taps, the gate feeds, each lane's free and gated
       registers, the SRAM pins, port registers, other registers and ring registers
   * - ``scripts/scan_shift.py``
     - a random pattern shifted through every chain of ``chains.txt`` in the final netlist comes
       out of ``scan_out`` after as many cycles as the chain has flip-flops, inverted when that
       number is odd (SDFH has only QN)
   * - ``scripts/xcheck.py``
     - in a four-state simulation of the RTL with random traffic and a reset of each domain alone,
       ``ret0_valid``, ``ret1_valid``, ``scrub_valid``, ``core_reset_done`` and ``ring_out[47]``
       are never unknown after the first reset
   * - ``scripts/slvt_share.py``
     - SLVT cells are at most 35% of the standard cells, taps, decap and fill left out

The scan shift simulation uses the kit's behavioural cell models in Icarus, each flavour mapped to
its RVT model. The scan flip-flop models get a 10 ps output delay in a wrapper, because the kit's
models have none and would race a zero-delay clock tree. Icarus cannot read the RTL's
multi-dimensional packed arrays, so the four-state check simulates the RTL after yosys has
elaborated it, with processes mapped and nothing optimized.
