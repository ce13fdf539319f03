# timing corners
# repair sees the slow and the fast corner together; views are written one corner a session
export TIMING_CORNERS = SS FF
VIEW_CORNERS = SS TT FF
CORNER_LIBS = $(foreach corner,FF TT,$(foreach vt,$(FLOW_VT),$(foreach group,$(LIB_GROUPS),\
	$(BUILD_DIR)/lib/asap7sc7p5t_$(subst _SS_,_$(corner)_,$(subst %,$(vt),$(group))).lib)))

# cts
# the tree is estimated on M5; the trunk and every other clock net that drives no register are
# routed on M6 and M7
export CLOCK_WIRE_LAYER = M5
export MIN_CLOCK_ROUTING_LAYER = M6
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# trunk repeaters, at most TRUNK_SPACING um apart, on minimum-width wires at double spacing
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TRUNK_SPACING = 40
export TRUNK_NDR_LAYERS = M6:M7
# a register further than this from its leaf buffer, in um, moves to a nearer leaf of its group
export CLOCK_LEAF_REACH = 30
# balance pads ahead of a lane tree or a clock gate, each expected to take CLOCK_PAD_DELAY ps at SS
export CLOCK_PAD_BUFFER = BUFx4f_ASAP7_75t_L
export CLOCK_PAD_DELAY = 14
export CLOCK_BALANCE_ROUNDS = 3
# a leaf whose earliest port register is more than this many ps before the register mean at SS is padded
export PORT_LEAF_EARLY = 15
# SRAM branches: lead at least SRAM_LEAD_MIN at FF and at most SRAM_LEAD_MAX at SS, in ps; the
# branch node is chosen for SRAM_LEAD_TARGET at FF, since the lead at SS is about 1.75 times that
# transport buffers at most SRAM_TRANSPORT_SPACING um apart, expected to take SRAM_TRANSPORT_DELAY
# ps a stage at FF; delay buffers expected to take SRAM_DELAY_SLOW at SS and SRAM_DELAY_FAST at FF
# From the tree stage to the global route of 862956e the SRAMs' mean lead fell by 5.5 ps at FF and
# the least by 15 ps, so the minimum sits 13 ps above the plan's 55 ps. The SS leads fell as well.
export SRAM_LEAD_MIN = 68
export SRAM_LEAD_MAX = 160
export SRAM_LEAD_MARGIN = 5
export SRAM_LEAD_TARGET = 76
export SRAM_TRANSPORT_BUFFER = BUFx16f_ASAP7_75t_L
export SRAM_TRANSPORT_SPACING = 40
export SRAM_TRANSPORT_DELAY = 18
export SRAM_DELAY_BUFFER = BUFx12f_ASAP7_75t_R
export SRAM_DELAY_SLOW = 37
export SRAM_DELAY_FAST = 21
export SRAM_TAP_TRIES = 3
export SRAM_TAP_ROUNDS = 3
# read data of the reorder banks: a delay chain beside each pin, OFFSET um beyond the macro halo
export SRAM_READ_DELAY_CELLS = HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SRAM_READ_DELAY_OFFSET = 1.5
# Every scan path between neighbouring flip-flops sits within about 20 ps of its hold check at FF,
# so a margin of 20 ps asked for a buffer on 24,807 endpoints. Misses after extraction are left to
# the ECO stage on the routed database.
export HOLD_MARGIN = 5
# setup repair that has not converged by then is stopped, and the report shows what is left
export SETUP_REPAIR_ITERATIONS = 300
# scan and input paths need a hold buffer each, well past the default limit of 20% of the cells
export HOLD_BUFFER_PERCENT = 40
# delay cell and rounds for the hold endpoints that repair leaves
export HOLD_PAD_CELL = HB4xp67_ASAP7_75t_R
export HOLD_PAD_ROUNDS = 3
# setup slack in ps that a pin must have to take a delay cell, which adds up to 110 ps at SS
export HOLD_PAD_SETUP_SLACK = 110
# extra hold at the scan, reset and ready inputs, in ps; the last sign-off missed them by 8 to 21 ps
export PORT_HOLD_MARGIN = 30

# global route
export ROUTING_ADJUSTMENT = 0.25
# Slew margin of the electrical repair on global routes, in percent. Slews read on global routes
# passed, while the extracted routes of the first pass put 274 pins up to 23% over the limit, on
# the crossbar's line selects, whose loads lie 95 to 131 um apart.
export SLEW_MARGIN = 25
export CONGESTION_ITERATIONS = 100

# detailed route
export ROUTE_THREADS = 8
# the placer matches decap and fill to the threshold of the cells beside them, so every flavour is given
VT_TAGS = $(patsubst %VT,%,$(FLOW_VT))
export DECAP_CELLS = $(foreach tag,$(VT_TAGS),$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(tag)))

# fix on the extracted routes: rounds of repair, routing and extraction until clean
export FIX_HOLD_MARGIN = 2
export FIX_SLEW_MARGIN = 10
export FIX_ROUNDS = 3
export FIX_SETUP_ATTEMPTS = 5
# nets of the cells within this many um of a new or resized cell are routed again (DRT-1231)
export FIX_REROUTE_RADIUS = 0.5
export FIX_ROUTE_ATTEMPTS = 3

# finish
export FILL_CELLS = $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
export GDS_ALLOW_EMPTY = fakeram7_.*

