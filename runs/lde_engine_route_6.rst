lde_engine: sixth layout, on the views of lde_shard_route_6, stopped at the global route
========================================================================================

Runs: ``make engine-final`` on the views of ``lde_shard_route_6`` (mean register insertion
290.2 ps at SS), from the floorplan, in a build folder of its own. Flow of ``lde_engine_grt_2``
with the outline fixed at 777.6 x 388.8 um and three new steps: hold into the synchronizers' first
stages in the test modes, repaired after the tree in a session with the shift mode's constraints
(``flow/lde_engine/test_hold.tcl``); and, in the global route, a buffer at the shard pins of every
net whose shard pins see more than 70 ps, the shard pins set to one shard insertion before the
spine's mean, and the port groups padded again, all on the global route's parasitics
(``flow/lde_engine/grt.tcl``). Four attempts at the global route failed on the new steps; none
reached detailed routing. The last commit of the branch turns the global-route steps off by
default (``ENGINE_GRT_BALANCE ?= 0``); the test-hold step stays in the flow.

Clock tree and test-mode hold
-----------------------------

The tree is the same as in ``lde_engine_grt_2`` (same netlist, views and scripts up to it): shard
pins padded to 622 to 637 ps at SS, spine mean 917 ps. The new step then read the shift mode:

::

    test_hold: u_cdc.g_pointer_sync[0].u_write_gray_sync.first_stage$_DFF_P_/D from -30.0 to 25.9 ps over 4 buffers
    test_hold: u_cdc.u_acknowledge_sync.first_stage$_DFF_P_/D from -25.0 to 26.2 ps over 4 buffers
    test_hold: 14 first stages, 36 buffers

Nine of the fourteen first stages missed hold in the shift mode at the tree (-13.5 to -30.6 ps),
as ``lde_engine_signoff_5_partial`` had found on the routed wire (-42.9 ps). Each now has 25 to
33 ps of slack there. The functional bound on these crossings (943 ps) is not near.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stopped at
     - Cause
   * - 1
     - DPL-0036 after the design repair, 50 min in
     - the first timing query after the stock repair legalized its long-wire buffers with the
       default reach; the flow's own legalization has a wider one
   * - 2
     - stopped by hand after 40 min of the input buffering
     - each buffer inserted through the resizer re-legalized the engine and updated its global
       route, about three minutes an edit (57 edits)
   * - 3
     - ODB-0370 at ``clkbuf_shard0_pad_1``
     - the flow holds its own clock buffers (dont_touch) from timing repair
   * - 4
     - EST-0104 (inconsistent parasitics state) at the start of the step's timing repair
     - not found; it follows the database edits of the new steps

Figures from attempt 4, on the global route's parasitics at SS:

::

    grt: 57 shard input nets over 70 ps, buffered at their pins
    grt: shard input nets still over 70 ps: 57
    grt: shard pins at 605 591 587 600 606 593 599 587 ps (slow); spine mean 887 ps, target 597
    grt: gate _35320_, 261 port registers at 847..900 ps (slow), mean 887: 0 buffers

- The spine's mean fell from 917 ps at the tree to 887 ps on the global route, as in
  ``lde_engine_route_5`` (890 to 855), while the shard pins stayed at 612 to 637 ps. Removing one
  or two pad buffers ahead of each root gate brought them to 587 to 606 ps against the target of
  597 ps, so the shards' registers would run with the spine's.
- The input buffers did not help: the same 57 nets stayed over 70 ps. In a test on the tree's
  database with the placement estimate, the same buffering took 297 nets over 60 ps down to 58,
  and the timing report through a buffer made in the database showed 0 ps through it, so the
  session did not time those buffers. Not traced further.
- No port group needed padding on the global route. The fill stream's first group spreads over
  53 ps (847 to 900 ps against a mean of 887), so padding its gate would push its latest register
  out of the window; its early registers need their own leaf buffers.

Next
----

The test-hold step is in the flow. The global-route steps stay behind ``ENGINE_GRT_BALANCE=1``
until the edits are made in a way that the step's timing repair accepts (a session of their own
between the global route and its repair, or the resizer's own commands on the placement
estimate).

A fifth attempt with them off (commit 91b1865) finished the global route in 48 minutes: no
overflow, 473 buffers on 378 nets for slew, setup -35.4 ps before and -22.1 ps after repair on the
flow's constraints (the fill stream at 480 ps outside, ``u_fill_dist.main_data`` and
``s_axis_tready``), hold +6.8 ps after 115 hold buffers. Its detailed route was running at the end
of this pass and is not recorded.
