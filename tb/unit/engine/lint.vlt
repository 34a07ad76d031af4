`verilator_config
// The package serves every unit, so most of its constants are unused here.
lint_off -rule UNUSEDPARAM -file "*/wpe_pkg.sv"
