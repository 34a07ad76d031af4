# Terms of the grant that the rotating-priority ECO reuses

# Each engine's blocked term and the six clash terms stay nets of their own in every synthesis, built apart
# from the fixed chain, so that B0's rotated grant can be built on them as they are in the base layout. Only
# synthesis reads this file.
set_dont_touch [get_nets {u_xbar.u_grant.blocked[*] u_xbar.u_grant.clash[4] u_xbar.u_grant.clash[8]
                          u_xbar.u_grant.clash[9] u_xbar.u_grant.clash[12] u_xbar.u_grant.clash[13]
                          u_xbar.u_grant.clash[14]}]
