# Short simulations of the project's own checks (Poppy)

SIMULATOR := poppy

# $(1) is the file list, $(2) the testbench top, $(3) the log and $(4) plusargs. Assertions of the RTL are left
# out, because these benches drive unknown inputs on purpose and judge the ports alone.
simulate = timeout 600 $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --no-assert $(4) > $(3) 2>&1

# Options at the head of a netlist's file list. The kit's cell models run without their specify blocks, since
# these checks judge function and not delay.
netlist_options := -nospecify
