# lde_engine: constraints that the ECO session adds to the flow's SDC (flow/common/eco.tcl)
#
# Hold at the shards' clock pins. The flow's SDC keeps 33 ps of hold uncertainty there, 25 ps more
# than elsewhere, for the error of the global route's estimates at the fill bus and for flat timing
# reading hold across a shard's edge worse than sign-off (13 ps in lde_engine_flat_3). The ECO times
# the extracted routed wire, where the first part is gone: with the 33 ps its hold step put a
# buffer on fill-bus paths that sign-off then read 12 ps short of setup (u_fill_dist.fill_data[105]
# into u_shard6, hold24785, lde_engine_eco_5). The ECO keeps 10 ps for the second part over the
# clock's 8.
set_clock_uncertainty -hold 18 [get_pins u_shard*/clk]
