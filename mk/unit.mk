UNIT_BUILD := build/unit
UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wall -j 4 --threads 1 tests/unit/lint.vlt

UNIT_DECODER_SOURCES := rtl/peebles_pkg.sv rtl/clock_gate.sv rtl/rs_decoder.sv \
	tests/unit/ICGx1_ASAP7_75t_R.sv tests/unit/rs_decoder_tb.sv
UNIT_INPUT_SOURCES := rtl/peebles_pkg.sv rtl/ecc_input.sv tests/unit/ecc_input_tb.sv

.PHONY: unit-decoder

unit-decoder: $(UNIT_BUILD)/rs_decoder_tb/Vrs_decoder_tb $(UNIT_BUILD)/ecc_input_tb/Vecc_input_tb
	timeout 300 $(UNIT_BUILD)/rs_decoder_tb/Vrs_decoder_tb > $(UNIT_BUILD)/rs_decoder_tb.log 2>&1; \
	status=$$?; cat $(UNIT_BUILD)/rs_decoder_tb.log; exit $$status
	timeout 300 $(UNIT_BUILD)/ecc_input_tb/Vecc_input_tb > $(UNIT_BUILD)/ecc_input_tb.log 2>&1; \
	status=$$?; cat $(UNIT_BUILD)/ecc_input_tb.log; exit $$status

$(UNIT_BUILD)/rs_decoder_tb/Vrs_decoder_tb: $(UNIT_DECODER_SOURCES) tests/unit/lint.vlt
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/rs_decoder_tb --top-module rs_decoder_tb -o Vrs_decoder_tb \
		$(UNIT_DECODER_SOURCES)

$(UNIT_BUILD)/ecc_input_tb/Vecc_input_tb: $(UNIT_INPUT_SOURCES) tests/unit/lint.vlt
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/ecc_input_tb --top-module ecc_input_tb -o Vecc_input_tb \
		$(UNIT_INPUT_SOURCES)
