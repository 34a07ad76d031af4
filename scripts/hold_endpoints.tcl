# Hold slack of every timed endpoint at SS and at FF, on the extracted layout, for the hold buffer breakdown
# (scripts/hold_buffers.py). HOLD_ODB, HOLD_SPEF and HOLD_OUT come from the environment.

set corners {slow fast}
source flow/setup.tcl
read_db $::env(HOLD_ODB)
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
foreach corner $corners {
    read_spef -corner $corner $::env(HOLD_SPEF)
}
foreach corner $corners {
    report_checks -path_delay min -corner $corner -format end -endpoint_path_count 1 \
        -group_path_count 1000000 -digits 1 > $::env(HOLD_OUT)/hold_$corner.txt
}
