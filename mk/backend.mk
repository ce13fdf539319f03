# timing corners
# repair sees the slow and the fast corner together; views are written one corner a session
export TIMING_CORNERS = SS FF
VIEW_CORNERS = SS TT FF
CORNER_LIBS = $(foreach corner,FF TT,$(foreach vt,$(FLOW_VT),$(foreach group,$(LIB_GROUPS),\
	$(BUILD_DIR)/lib/asap7sc7p5t_$(subst _SS_,_$(corner)_,$(subst %,$(vt),$(group))).lib)))

# cts
export CLOCK_WIRE_LAYER = M5
export MIN_CLOCK_ROUTING_LAYER = M4
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# SRAM branches: lead at least SRAM_LEAD_MIN at FF and at most SRAM_LEAD_MAX at SS, in ps
# transport buffers at most SRAM_TRANSPORT_SPACING um apart, expected to take SRAM_TRANSPORT_DELAY
# ps a stage at FF; delay buffers expected to take SRAM_DELAY_SLOW at SS and SRAM_DELAY_FAST at FF
export SRAM_LEAD_MIN = 78
export SRAM_LEAD_MAX = 160
export SRAM_LEAD_MARGIN = 5
export SRAM_TAP_MARGIN = 100
export SRAM_TRANSPORT_BUFFER = BUFx16f_ASAP7_75t_L
export SRAM_TRANSPORT_SPACING = 90
export SRAM_TRANSPORT_DELAY = 22
export SRAM_DELAY_BUFFER = BUFx12f_ASAP7_75t_R
export SRAM_DELAY_SLOW = 37
export SRAM_DELAY_FAST = 21
export SRAM_TAP_TRIES = 3
export SRAM_TAP_ROUNDS = 3
export HOLD_MARGIN = 20
# setup repair that has not converged by then is stopped, and the report shows what is left
export SETUP_REPAIR_ITERATIONS = 300
# scan and input paths need a hold buffer each, well past the default limit of 20% of the cells
export HOLD_BUFFER_PERCENT = 40

# global route
export ROUTING_ADJUSTMENT = 0.25
export CONGESTION_ITERATIONS = 100

# detailed route
export ROUTE_THREADS = 8
# the placer matches decap and fill to the threshold of the cells beside them, so every flavour is given
VT_TAGS = $(patsubst %VT,%,$(FLOW_VT))
export DECAP_CELLS = $(foreach tag,$(VT_TAGS),$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(tag)))

# finish
export FILL_CELLS = $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
export GDS_ALLOW_EMPTY = fakeram7_.*

BACKEND_SCRIPTS = flow/backend.tcl flow/common.tcl
VIEWS = $(BUILD_DIR)/views

.PHONY: cts groute route finish views signoff clock-report trial-eco

cts: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb $(call hashed,flow/cts.tcl $(BACKEND_SCRIPTS) \
		constraints/$(DESIGN)_func.sdc mk/backend.mk) $(KIT_LIBS) $(CORNER_LIBS)
	$(call stage,$(OPENROAD) flow/cts.tcl,cts)
	-STAGE=cts $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_cts.log 2>&1

clock-report: $(BUILD_DIR)/cts.odb
	STAGE=cts $(OPENROAD) scripts/clock_report.tcl

groute: $(BUILD_DIR)/groute.odb
$(BUILD_DIR)/groute.odb: $(BUILD_DIR)/cts.odb $(call hashed,flow/groute.tcl $(BACKEND_SCRIPTS))
	$(call stage,$(OPENROAD) flow/groute.tcl,groute)

route: $(BUILD_DIR)/route.odb
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/groute.odb $(call hashed,flow/droute.tcl $(BACKEND_SCRIPTS))
	$(call stage,$(OPENROAD) flow/droute.tcl,droute)

finish: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(BUILD_DIR)/route.odb \
		$(call hashed,flow/finish.tcl $(BACKEND_SCRIPTS))
	$(call stage,$(OPENROAD) flow/finish.tcl,finish)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(call hashed,flow/gds.py)
	$(call stage,$(PYTHON) flow/gds.py --def $< --out $@,gds)

# views, each corner in a session of its own
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(VIEWS)/$(DESIGN).lef \
		$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD_DIR)/final.odb $(call hashed,flow/views.tcl $(BACKEND_SCRIPTS)) $(KIT_LIBS) \
		$(CORNER_LIBS)
	@mkdir -p $(VIEWS)
	$(call stage,VIEW_CORNER=$* $(OPENROAD) flow/views.tcl,views_$*)

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_TT.lib

$(VIEWS)/$(DESIGN).v: $(BUILD_DIR)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN)_%.sdc: $(call hashed,constraints/$(DESIGN)_%.sdc)
	@mkdir -p $(VIEWS)
	cp $< $@

# sign-off, then the project's own checks; every check runs, and the last line counts them
signoff: $(BUILD_DIR)/final.gds views
	@passed=0; failed=0; missed=""; \
	for check in "signoff run signoff/$(DESIGN).toml" \
	    "env STAGE=cts $(OPENROAD) scripts/clock_report.tcl" \
	    "$(PYTHON) scripts/scan_shift.py" \
	    "$(PYTHON) scripts/xcheck.py" \
	    "$(PYTHON) scripts/slvt_share.py $(BUILD_DIR)/final.odb"; do \
	  echo "signoff: $$check"; \
	  if $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed; $$check"; fi; \
	done; \
	[ -z "$$missed" ] || echo "signoff: failed$$missed"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# trial ECO: the base global route with the ECO pin order and budgets, on a copy of its database
trial-eco: $(BUILD_DIR)/groute.odb
	$(call stage,REVISION=eco $(OPENROAD) flow/trial_eco.tcl,trial_eco)
