`verilator_config
// the package serves every unit, so each one uses only part of it
lint_off -rule UNUSEDPARAM -file "*/peebles_pkg.sv"
// the ring has no clock gate, so its scan enable is not used before scan insertion
lint_off -rule UNUSEDSIGNAL -file "*/reg_ring.sv" -match "*'scan_en'*"
