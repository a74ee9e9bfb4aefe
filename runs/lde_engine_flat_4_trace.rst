lde_engine: where flat timing and sign-off part on lde_engine_route_4
=====================================================================

Runs: a one-off OpenSTA session on the netlists and slow extractions of ``lde_engine_flat_4``
(``lde_engine_route_4`` with the shard of ``lde_shard_route_5``) with the functional constraints,
which printed the clock arrival at every register by level; and two OpenROAD sessions on
``lde_engine_route_5`` (its global-route database with the global route's parasitics, and its
final database with its extraction) that printed the shard pins' arrival and the spine's mean.
Neither script is committed. Sign-off's own report of ``lde_engine_signoff_4``
(``timing/func/SS/setup.rpt``) was read for the paths below.

Two findings of the flat run
----------------------------

Flat timing read the fill stream at -87 ps (``s_axis_tdata[24]`` into ``u_fill_dist.main_data[24]``)
where sign-off read -43.3 ps on the same layout, and it listed ``scan_in[1]`` into the scan input
of ``u_fill_dist.fill_data[0]`` at -75 ps, which sign-off's summary did not show.

Both constraint sets time that scan input in the functional mode. ``scan_en`` = 0 selects D, but
the scan flop's Liberty has no condition on its SI check, so a scan-input port path keeps its
setup check at the quarter period that both constraint sets give ``scan_in``. Sign-off's report
holds the same path at -31.1 ps, one of the 25 endpoints that missed; it was not the worst, so the
summary did not name it. Neither the constraints nor the script's translation of them is wrong
about the check.

Both paths part by the same 44 ps, and the difference is the port budgets' reference. Each budget
counts from the mean clock arrival over the registers. At the engine level the shards are macros,
which the mean leaves out; in the flat netlist their 81,416 registers count too, and they run late:

::

    engine      4402 registers mean 877.7 min 595.5 max 1063.2 ps
    u_shard0   10177 registers mean 951.8 min 813.7 max 1035.9 ps
    u_shard2   10177 registers mean 893.9 min 755.8 max 978.1 ps
    u_shard6   10177 registers mean 942.3 min 804.2 max 1026.4 ps
    (shards 1, 3, 4, 5, 7 between 907.2 and 925.1)

The reference register of the flat session is clocked at 983.5 ps (late), against 939.8 ps in
sign-off. So the flat budgets are tighter by the shards' lateness. The shards' mean insertion in
their views (287 ps at SS) is right: each shard's registers come one insertion after its pin. The
pins are late. The clock tree's step pads every shard pin to one insertion before the spine's mean,
on the placement estimate of the clock wires. The spine's tree comes out faster routed than
estimated, the shard branches (repeater trunks) about as estimated:

.. list-table::
   :header-rows: 1

   * - ``lde_engine_route_5``, SS
     - Spine mean (ps)
     - Shard pins (ps)
     - Pins plus insertion less the mean
   * - Clock tree step, placement estimate
     - 890
     - 594 to 615
     - about 0
   * - Global route, its parasitics
     - 854.6
     - 581.8 to 612.5
     - +14 to +45
   * - Routed, extracted
     - 846.8
     - 559.8 to 619.2
     - 0 to +60

The same lateness explains the flat hold miss at the fill bus into ``u_shard1`` (-13 ps at FF):
the shard's registers capture 30 to 60 ps after the spine's, which the views cannot show.

Fix
---

The global route's parasitics come within 8 ps of the routed spine mean. The engine's global-route
step (``flow/lde_engine/grt.tcl``) now sets each shard pin to within 8 ps of that mean less the
shard's insertion before timing repair, removing pad buffers of the tree's step ahead of a late
shard's root gate and adding them ahead of an early one, and pads the port groups again on the same
parasitics. It also repairs the test-mode hold into the synchronizers' first stages
(``flow/lde_engine/test_hold.tcl``, after the tree) and buffers shard input nets over 70 ps at their
pins. The first layout with these steps is ``lde_engine_route_6``.
