# lde_shard global route, before routing: repair margins for the routed wire

# Hold
# From this stage's estimate to sign-off's extracted wire, hold at a data input fell by up to
# 14.8 ps in lde_shard_route_4 (u_ctrl.requant_req), and three endpoints left at 8.3 to 11.9 ps
# missed by 0.65 ps in lde_shard_signoff_4. The engine's flat timing reads hold inside a shard
# 4 to 6 ps worse again, so this stage repairs to 20 ps, where the clock-tree stage keeps 10.
set ::env(HOLD_SLACK_MARGIN) 20

# Slew, in percent of the limit
# The enable of clock gate _80030_ (u_ctrl.issue_value) was estimated at 266.6 ps here and came
# out at 331.9 ps on the routed wire, 24% more, against the 320 ps limit. At 25% this stage leaves
# no net above 240 ps, which that growth keeps under the limit.
set ::env(SLEW_MARGIN) 25
