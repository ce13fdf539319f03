# design
export DESIGN ?= peebles_ecc
export HAZARD_ENTRIES ?= 16
export THREADS ?= 8
export CORE_PERIOD = 1000

# kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export SRAM_MASTER = fakeram7_64x256
export SRAM_LEF = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib
export SITE = asap7sc7p5t
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synth
# flops and buffers take the first threshold; SLVT is left to timing repair
export SYNTH_VT = LVT RVT
export SYNTH_FLOP_VT = LVT
export SYNTH_DRIVER = BUFx4_ASAP7_75t_R
export SYNTH_LOAD = 4
export TIEHI_CELL = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL = TIELOx1_ASAP7_75t_L L
export SYNTH_BUFFER = BUFx2_ASAP7_75t_L A Y
# ABC's delay target for the logic between the inputs and their first flip-flops, in ps
export SYNTH_INPUT_CONE_DELAY = 250

# floorplan
export CORE_UTILIZATION = 50
export ASPECT_RATIO = 2.6
export CORE_MARGIN = 1.08
export SOUTH_BAND_MIN = 45
export PAIR_CHANNEL = 14
export LANE_GAP = 0
export MACRO_HALO = 2
# one M4 pitch between the macro rows, see the floorplan script
export MACRO_ROW_GAP = 0.048
export CHANNEL_MOUTH = 6
export PIN_REVISION ?= base
export SOUTH_PIN_LAYERS = M5 M3 M7
export WEST_PIN_LAYERS = M4 M6
export PIN_LENGTH = 0.2
export MACRO_LANE_PATTERN = g_lane\[([0-3])\]
export MACRO_BANK_PATTERN = g_bank\[([0-2])\]
export MACRO_SCRUB_PATTERN = u_scrub

# pdn
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export PIN_BAND = 10.8
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 2.7
export PDN_M6_WIDTH = 0.576
export PDN_M6_SPACING = 0.096
export PDN_M6_PITCH = 10.8
export PDN_M6_OFFSET = 2.7
export PDN_M7_WIDTH = 0.544
export PDN_M7_SPACING = 0.544
export PDN_M7_PITCH = 21.6
export PDN_M7_OFFSET = 8.1
export PDN_M8_WIDTH = 1.6
export PDN_M8_SPACING = 1.6
export PDN_M8_PITCH = 14.4
export PDN_M8_OFFSET = 5.4
export PDN_M9_WIDTH = 1.6
export PDN_M9_SPACING = 1.6
export PDN_M9_PITCH = 14.4
export PDN_M9_OFFSET = 5.4
export PDN_SRAM_M5_PITCH = 2.7
export PDN_SRAM_HALO = 1

# scan
export SCAN_CORE_CHAINS = 16
export SCAN_SYNC_FIRST_STAGE = (sync|reset)[^.]*\.stages\[0\]
# width in um of the pieces into which a chain cuts the flops of one clock branch
export SCAN_GROUP_SPAN = 40

# place
export PLACE_DENSITY = 0.55
# rows of the ret1 and scrub port registers, every fourth row over 43 um of the south band; about
# 600 registers share 30 um in x, which fills those rows to about 70%
export PORT_REGISTER_ROWS = 40
export PORT_REGISTER_ROW_STEP = 4
export MAX_FANOUT = 24
export PLACE_MAX_UTILIZATION = 60
# one timing-driven pass at 30% overflow timed better than the default two, in half the run time
export GPL_TIMING_OVERFLOW = 30
# routability mode reroutes the whole block several times and doubles the run, so the place
# stage reports congestion instead
export GPL_ROUTABILITY = 0
export FLOW_VT = LVT RVT SLVT
export SETUP_MARGIN = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
