# lde_shard global route, before routing: repair margins for the routed wire

# Hold
# From this stage's estimate to sign-off's extracted wire, hold at a data input fell by up to
# 14.8 ps in lde_shard_route_4 (u_ctrl.requant_req), and at a scan input by up to 7.5 ps. Three
# endpoints left at 8.3 to 11.9 ps missed by 0.65 ps in lde_shard_signoff_4. So this stage repairs
# to 16 ps, where the clock-tree stage keeps 10. A margin of 20 ps would also cover the 4 to 6 ps
# that the engine's flat timing loses inside a shard, but in lde_shard_route_5 it put 7,942
# endpoints under it at one buffer each, and was stopped after 2,257 buffers: the hold buffers
# were heading for the specification's 8% of the cell area. Most such endpoints are scan hops
# (5,845 of the 8,110 under 20 ps at this stage of lde_shard_route_4).
set ::env(HOLD_SLACK_MARGIN) 16

# Slew, in percent of the limit
# The enable of clock gate _80030_ (u_ctrl.issue_value) was estimated at 266.6 ps here and came
# out at 331.9 ps on the routed wire, 24% more, against the 320 ps limit. At 25% this stage leaves
# no net above 240 ps, which that growth keeps under the limit.
set ::env(SLEW_MARGIN) 25
