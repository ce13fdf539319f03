include flow/backend_settings.mk

BACKEND_SCRIPTS = flow/backend.tcl flow/common.tcl

.PHONY: cts groute route fix finish views signoff clock-report trial-eco

cts: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb $(call hashed,flow/cts.tcl flow/read_delay.tcl $(BACKEND_SCRIPTS) \
		constraints/$(DESIGN)_func.sdc flow/backend_settings.mk) $(KIT_LIBS) $(CORNER_LIBS)
	$(call stage,$(OPENROAD) flow/cts.tcl,cts)
	-STAGE=cts $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_cts.log 2>&1

clock-report: $(BUILD_DIR)/cts.odb
	STAGE=cts $(OPENROAD) scripts/clock_report.tcl

groute: $(BUILD_DIR)/groute.odb
$(BUILD_DIR)/groute.odb $(BUILD_DIR)/groute.segments &: $(BUILD_DIR)/cts.odb \
		$(call hashed,flow/groute.tcl flow/overflow.tcl flow/cut.tcl $(BACKEND_SCRIPTS))
	$(call stage,$(OPENROAD) flow/groute.tcl,groute)
	-STAGE=groute $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_groute.log 2>&1

route: $(BUILD_DIR)/route.odb
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/groute.odb $(call hashed,flow/droute.tcl $(BACKEND_SCRIPTS))
	$(call stage,$(OPENROAD) flow/droute.tcl,droute)

finish: $(BUILD_DIR)/final.gds
# timing repair on the extracted routes, with new and resized cells routed again
fix: $(BUILD_DIR)/fix.odb
$(BUILD_DIR)/route.spef: $(BUILD_DIR)/route.odb $(call hashed,flow/extract.tcl flow/common.tcl)
	$(call stage,$(OPENROAD) flow/extract.tcl,extract)

$(BUILD_DIR)/fix.odb: $(BUILD_DIR)/route.spef $(call hashed,flow/fix_rounds.py flow/fix.tcl flow/fix_route.tcl \
		flow/extract.tcl flow/spef_opens.py $(BACKEND_SCRIPTS))
	$(call stage,$(PYTHON) flow/fix_rounds.py,fix)

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(BUILD_DIR)/fix.odb \
		$(call hashed,flow/finish.tcl $(BACKEND_SCRIPTS))
	$(call stage,$(OPENROAD) flow/finish.tcl,finish)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(call hashed,flow/gds.py)
	$(call stage,$(PYTHON) flow/gds.py --def $< --out $@,gds)

# Views of each revision, each corner in sessions of its own. The func session extracts the SPEF
# and writes the standalone func SDC, and the shift session writes the shift SDC. A check session
# reads each standalone SDC again and compares its port slacks with the constraints'. The model
# session writes the Liberty and, at TT, the LEF, and the arc check puts the Liberty in place. The
# ECO's layout comes from its own folder and has no rule here.
VIEW_REVISIONS = base eco
layout_dir = $(if $(filter base,$(1)),$(BUILD_DIR),$(BUILD_DIR)_eco)
view_files = $(addprefix $(1)/views/$(DESIGN),.gds .v .lef $(foreach corner,$(VIEW_CORNERS),\
	_$(corner).lib _$(corner).spef _func_$(corner).sdc _shift_$(corner).sdc)) \
	$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(1)/reports/views_sdc_check_$(mode)_$(corner).txt))
VIEW_SCRIPTS = flow/views_common.tcl $(BACKEND_SCRIPTS)

# OpenSTA passes no clock edge through the kit's clock gates once SE is held at 1, as in the shift
# mode, and so leaves their registers out of the mean arrival and untimed. The views read copies of
# the sequential libraries without that arc's condition, as sign-off does. One line goes from
# each of the ten clock gates.
VIEW_SEQ_LIBS = $(foreach corner,$(VIEW_CORNERS),$(foreach vt,$(FLOW_VT),\
	$(BUILD_DIR)/lib/views/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(BUILD_DIR)/lib/views/%.lib: $(BUILD_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@.new
	test $$(( $$(wc -l < $<) - $$(wc -l < $@.new) )) -eq 10
	mv $@.new $@

define corner_views
$(2)/views/$(DESIGN)_$(3).spef $(2)/views/$(DESIGN)_func_$(3).sdc $(2)/reports/views_slacks_func_$(3).txt &: \
		$(2)/final.odb \
		$(call hashed,flow/views_sdc.tcl $(VIEW_SCRIPTS) constraints/$(DESIGN)_func.sdc) $(KIT_LIBS) $(CORNER_LIBS) \
		$(VIEW_SEQ_LIBS)
	$$(call stage,REVISION=$(1) LAYOUT_DIR=$(2) VIEW_CORNER=$(3) VIEW_MODE=func \
		$(OPENROAD) flow/views_sdc.tcl,views_sdc_$(1)_func_$(3))

$(2)/views/$(DESIGN)_shift_$(3).sdc $(2)/reports/views_slacks_shift_$(3).txt &: $(2)/views/$(DESIGN)_$(3).spef \
		$(call hashed,flow/views_sdc.tcl $(VIEW_SCRIPTS) constraints/$(DESIGN)_shift.sdc) $(VIEW_SEQ_LIBS)
	$$(call stage,REVISION=$(1) LAYOUT_DIR=$(2) VIEW_CORNER=$(3) VIEW_MODE=shift \
		$(OPENROAD) flow/views_sdc.tcl,views_sdc_$(1)_shift_$(3))

$(2)/reports/views_sdc_check_%_$(3).txt: $(2)/views/$(DESIGN)_%_$(3).sdc $(2)/reports/views_slacks_%_$(3).txt \
		$(call hashed,flow/views_sdc_check.tcl $(VIEW_SCRIPTS)) $(VIEW_SEQ_LIBS)
	$$(call stage,REVISION=$(1) LAYOUT_DIR=$(2) VIEW_CORNER=$(3) VIEW_MODE=$$* \
		$(OPENROAD) flow/views_sdc_check.tcl,views_sdc_check_$(1)_$$*_$(3))

$(2)/reports/views_model_$(3).lib: $(2)/views/$(DESIGN)_func_$(3).sdc $(call hashed,flow/views.tcl $(VIEW_SCRIPTS)) \
		$(VIEW_SEQ_LIBS)
	$$(call stage,REVISION=$(1) LAYOUT_DIR=$(2) VIEW_CORNER=$(3) $(OPENROAD) flow/views.tcl,views_$(1)_$(3))

$(2)/views/$(DESIGN)_$(3).lib: $(2)/reports/views_model_$(3).lib \
		$(call hashed,flow/views_check.tcl flow/view_arcs.tcl $(VIEW_SCRIPTS)) $(VIEW_SEQ_LIBS)
	$$(call stage,REVISION=$(1) LAYOUT_DIR=$(2) VIEW_CORNER=$(3) $(OPENROAD) flow/views_check.tcl,views_check_$(1)_$(3))
endef

define revision_views
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(1),$(2),$(corner))))

# the abstract comes from the TT model session
$(2)/views/$(DESIGN).lef: $(2)/reports/views_model_TT.lib
	test -s $$@

$(2)/views/$(DESIGN).v: $(2)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/views/$(DESIGN).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# the layout's pins against its revision of the pin order table
$(2)/reports/views_pins.txt: $(2)/final.def doc/pin_order.rst flow/pin_check.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/pin_check.py --table doc/pin_order.rst --revision $(1) --def $$< | tee $$@.new
	mv $$@.new $$@

.PHONY: views-$(1)
views-$(1): $(call view_files,$(2)) $(2)/reports/views_pins.txt
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call revision_views,$(revision),$(call layout_dir,$(revision)))))

views: $(addprefix views-,$(VIEW_REVISIONS))

# pin order table of both revisions, from each revision's pins as the floorplan places them
.PHONY: pin-table
pin-table: doc/pin_order.rst
doc/pin_order.rst: $(REPORTS)/pins_base.txt $(REPORTS)/pins_eco.txt flow/pin_order.py
	$(PYTHON) flow/pin_order.py --table $(REPORTS)/pins_base.txt $(REPORTS)/pins_eco.txt --out $@

$(REPORTS)/pins_%.txt: $(BUILD_DIR)/floorplan.odb $(call hashed,flow/pin_table.tcl flow/pins.tcl flow/pins/%.txt \
		flow/settings.mk)
	@mkdir -p $(REPORTS)
	$(call stage,PIN_REVISION=$* $(OPENROAD) flow/pin_table.tcl,pin_table_$*)

# Sign-off of both revisions, then the project's own checks. Every check runs, and the last line
# counts them. The ECO starts from the base's database and from the parasitics that the base's
# sign-off run extracted, so the base is judged first.
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
ECO_CHECK = env BUILD_DIR=$(ECO_DIR) PIN_REVISION=eco
# named apart from MAKE, which make -n would run
SUBMAKE = $(MAKE) --no-print-directory
signoff: $(BUILD_DIR)/final.gds
	@passed=0; failed=0; missed=""; \
	for check in "signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
	    "$(SUBMAKE) eco" \
	    "$(SUBMAKE) views" \
	    "signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
	    "env STAGE=final $(OPENROAD) scripts/clock_report.tcl" \
	    "$(ECO_CHECK) STAGE=final $(OPENROAD) scripts/clock_report.tcl" \
	    "$(PYTHON) scripts/scan_shift.py" \
	    "$(ECO_CHECK) $(PYTHON) scripts/scan_shift.py" \
	    "$(PYTHON) scripts/xcheck.py" \
	    "$(PYTHON) scripts/slvt_share.py $(BUILD_DIR)/final.odb" \
	    "$(PYTHON) scripts/slvt_share.py $(ECO_DIR)/final.odb" \
	    "$(OPENROAD) -python scripts/check_floorplan.py --stage placed" \
	    "$(OPENROAD) -python scripts/check_floorplan.py --stage final" \
	    "$(ECO_CHECK) $(OPENROAD) -python scripts/check_floorplan.py --stage final"; do \
	  echo "signoff: $$check"; \
	  if $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed; $$check"; fi; \
	done; \
	[ -z "$$missed" ] || echo "signoff: failed$$missed"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# trial ECO: the base routed globally again, with the ECO pin order and budgets, on a copy of its
# database in memory
TRIAL_STAGE ?= groute
trial-eco: $(BUILD_DIR)/$(TRIAL_STAGE).odb $(call hashed,flow/trial_eco.tcl flow/cut.tcl flow/overflow.tcl flow/pins.tcl \
		flow/port_buffers.tcl flow/pins/eco.txt)
	$(call stage,TRIAL_STAGE=$(TRIAL_STAGE) REVISION=eco $(OPENROAD) flow/trial_eco.tcl,trial_eco)
