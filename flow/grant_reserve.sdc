# Grant reserve of the base layout (ps)

# B0 replaces the fixed grant order with a rotating one by ECO, and the rotated grant of an engine that can be
# last in line sits a few gate levels behind the terms that the base grant starts from. The base therefore
# keeps this much slack, beyond the clock, on every path through a grant to its loads: the window-buffer and
# CTU address and enable registers, the engines' request state and pipeline valid bits, and the engines' slot
# and plan clock-gate enables. The figures per engine are derived in the specification under the grant
# reserve. Synthesis, placement, clock tree and routing of the base read this file. The ECO stage, the final
# reports and the sign-off and hand-off constraints never do, so the ECOs' repair does not chase the reserve.

# Reserve by grant
# The grant nets keep their names from synthesis on. Layout's buffers and copies of a grant hang behind its
# named net, so every path from a grant to a load passes that net.
set grant_period [get_property [get_clocks clk] period]
foreach {engine reserve} {0 160 1 140 2 120 3 105} {
    set_max_delay [expr {$grant_period - $reserve}] -through [get_nets u_xbar.u_grant.grant[$engine]]
}
