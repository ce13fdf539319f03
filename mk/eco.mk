ECO_DIR = $(BUILD_DIR)_eco
# parasitics that sign-off extracted from the base, one file a corner
ECO_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
ECO_SPEF = $(foreach corner,$(TIMING_CORNERS),$(ECO_SPEF_DIR)/$(corner).spef)

.PHONY: eco eco-rules

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/reports/eco_rules.json $(ECO_DIR)/chains.txt $(ECO_DIR)/lib
eco-rules: $(ECO_DIR)/reports/eco_rules.json

# The base's database and parasitics are inputs by content only, so that this never rebuilds the
# base, and a missing one stops the stage. OpenROAD reads its script a command at a time, and an
# edit during the first run ended it after its detailed route, so the stage runs a copy.
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: LOGS = $(ECO_DIR)/logs
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: REPORTS = $(ECO_DIR)/reports
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: $(call hashed,$(BUILD_DIR)/final.odb $(ECO_SPEF) \
		eco/eco.tcl flow/pins.tcl flow/port_buffers.tcl flow/pins/eco.txt $(BACKEND_SCRIPTS) \
		constraints/$(DESIGN)_func.sdc \
		flow/backend_settings.mk) $(KIT_LIBS) $(CORNER_LIBS)
	@mkdir -p $(ECO_DIR)
	cp eco/eco.tcl $(ECO_DIR)/eco.tcl
	$(call stage,ECO_DIR=$(ECO_DIR) ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(OPENROAD) $(ECO_DIR)/eco.tcl,eco)

$(ECO_DIR)/final.gds: LOGS = $(ECO_DIR)/logs
$(ECO_DIR)/final.gds: REPORTS = $(ECO_DIR)/reports
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(call hashed,flow/gds.py)
	$(call stage,$(PYTHON) flow/gds.py --def $< --out $@,gds)

# the report is kept only when every rule holds
$(ECO_DIR)/reports/eco_rules.json: $(ECO_DIR)/final.odb $(call hashed,$(BUILD_DIR)/final.odb scripts/eco_rules.py)
	$(OPENROAD) -python scripts/eco_rules.py --base $(BUILD_DIR)/final.odb --eco $< --report $@.new
	mv $@.new $@

# the own checks read the chains and the run-time libraries from the layout's folder
$(ECO_DIR)/chains.txt: $(BUILD_DIR)/chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/lib:
	@mkdir -p $(@D)
	ln -sfn $(abspath $(BUILD_DIR)/lib) $@
