RING_BUILD := build/ring
RING_VERILATOR := verilator --binary --timing --no-sched-zero-delay --timescale 1ps/1ps -j 4 --threads 1

RING_TB_SOURCES := rtl/peebles_pkg.sv rtl/sync_cell.sv rtl/reg_ring.sv tests/unit/reg_ring_tb.sv
SCRUB_TB_SOURCES := rtl/peebles_pkg.sv rtl/clock_gate.sv rtl/sram_64x256.sv rtl/models/fakeram7_64x256.sv \
	tests/unit/ICGx1_ASAP7_75t_R.sv rtl/scrub_unit.sv tests/unit/scrub_unit_tb.sv

# core and ring periods in ps: as specified, close together, and the ring faster than the core
RING_PERIODS := 1000:9973 1013:3001 2903:1931

# the smallest, planned and largest accepted table sizes
SCRUB_ENTRIES := 16 32 48

# a run passes only with exit status 0 and its PASS line
define ring_run
	status=0; timeout 120 $(1) > $(2) 2>&1 || status=$$?; \
	grep -E "ERROR|PASS|FAIL" $(2) | head -20; \
	grep -q "^PASS" $(2) && [ $$status -eq 0 ] || { echo "failed, see $(2)"; exit 1; }
endef

.PHONY: unit-ring lint-ring

unit-ring: $(RING_BUILD)/reg_ring_tb/reg_ring_tb $(foreach n,$(SCRUB_ENTRIES),$(RING_BUILD)/scrub_unit_tb_$(n)/scrub_unit_tb)
	@set -e; for pair in $(RING_PERIODS); do \
		core=$${pair%:*}; ring=$${pair#*:}; \
		$(call ring_run,$(RING_BUILD)/reg_ring_tb/reg_ring_tb +core_period=$$core +ring_period=$$ring,$(RING_BUILD)/reg_ring_tb.$$core.$$ring.log); \
	done
	@set -e; for n in $(SCRUB_ENTRIES); do \
		$(call ring_run,$(RING_BUILD)/scrub_unit_tb_$$n/scrub_unit_tb,$(RING_BUILD)/scrub_unit_tb_$$n.log); \
	done

$(RING_BUILD)/reg_ring_tb/reg_ring_tb: $(RING_TB_SOURCES)
	@mkdir -p $(@D)
	$(RING_VERILATOR) --top-module reg_ring_tb --Mdir $(@D) -o $(@F) $(RING_TB_SOURCES) \
		> $(@D).build.log 2>&1 || { tail -40 $(@D).build.log; exit 1; }

$(RING_BUILD)/scrub_unit_tb_%/scrub_unit_tb: $(SCRUB_TB_SOURCES)
	@mkdir -p $(@D)
	$(RING_VERILATOR) --top-module scrub_unit_tb -GENTRIES=$* --Mdir $(@D) -o $(@F) $(SCRUB_TB_SOURCES) \
		> $(@D).build.log 2>&1 || { tail -40 $(@D).build.log; exit 1; }

lint-ring:
	verilator --lint-only -Wall tests/unit/lint.vlt rtl/peebles_pkg.sv rtl/sync_cell.sv rtl/reg_ring.sv \
		--top-module reg_ring
	for n in $(SCRUB_ENTRIES); do \
		verilator --lint-only -Wall -GHAZARD_ENTRIES=$$n tests/unit/lint.vlt rtl/peebles_pkg.sv \
			rtl/clock_gate.sv rtl/sram_64x256.sv rtl/models/fakeram7_64x256.sv \
			tests/unit/ICGx1_ASAP7_75t_R.sv rtl/scrub_unit.sv --top-module scrub_unit || exit 1; \
	done
