# Repair settings for every layout stage (laypnr)
# The rows have room to spare, so area is priced low against period, and setup repair goes on closing the
# ends within reach where the worst one stays missed, in place of stopping early. Port buffers are kept
# through the rebuilding of logic, which otherwise folded the buffer of cand_data[39] into an AND gate and
# failed sign-off's port buffer check.
set_opt_config -area_per_period 10 -close_reachable 1 -keep_port_buffers 1
