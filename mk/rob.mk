ROB_BUILD := build/rob
ROB_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wall -j 4 --threads 1 tests/unit/lint.vlt

ROB_MODELS := rtl/clock_gate.sv rtl/sram_64x256.sv rtl/models/fakeram7_64x256.sv tests/unit/ICGx1_ASAP7_75t_R.sv
ROB_BANK_SOURCES := rtl/peebles_pkg.sv $(ROB_MODELS) rtl/reorder_bank.sv tests/unit/reorder_bank_tb.sv
ROB_XBAR_SOURCES := rtl/peebles_pkg.sv rtl/clock_gate.sv tests/unit/ICGx1_ASAP7_75t_R.sv rtl/return_xbar.sv \
	tests/unit/return_xbar_tb.sv

.PHONY: unit-reorder

unit-reorder: $(ROB_BUILD)/reorder_bank_tb/Vreorder_bank_tb $(ROB_BUILD)/return_xbar_tb/Vreturn_xbar_tb
	timeout 300 $(ROB_BUILD)/reorder_bank_tb/Vreorder_bank_tb > $(ROB_BUILD)/reorder_bank_tb.log 2>&1; \
	status=$$?; cat $(ROB_BUILD)/reorder_bank_tb.log; exit $$status
	timeout 300 $(ROB_BUILD)/return_xbar_tb/Vreturn_xbar_tb > $(ROB_BUILD)/return_xbar_tb.log 2>&1; \
	status=$$?; cat $(ROB_BUILD)/return_xbar_tb.log; exit $$status

$(ROB_BUILD)/reorder_bank_tb/Vreorder_bank_tb: $(ROB_BANK_SOURCES) tests/unit/lint.vlt
	@mkdir -p $(@D)
	$(ROB_VERILATOR) --Mdir $(@D) --top-module reorder_bank_tb -o $(@F) $(ROB_BANK_SOURCES)

$(ROB_BUILD)/return_xbar_tb/Vreturn_xbar_tb: $(ROB_XBAR_SOURCES) tests/unit/lint.vlt
	@mkdir -p $(@D)
	$(ROB_VERILATOR) --Mdir $(@D) --top-module return_xbar_tb -o $(@F) $(ROB_XBAR_SOURCES)
