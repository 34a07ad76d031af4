`verilator_config
// The package serves every unit, so most of its constants are unused here.
lint_off -rule UNUSEDPARAM -file "*/wpe_pkg.sv"
// Clock-gate enables reach the latch of the cell model, which Verilator sees
// as an asynchronous use of the same net.
lint_off -rule SYNCASYNCNET -file "*/wpe_winbuf.sv"
