lde_engine: port-group clock arrivals by parasitics model, lde_engine_route_7b
==============================================================================

Runs: one OpenROAD session (ORFS ``run`` target, 4 threads) on the global route's database of
``lde_engine_route_7b`` with the flow SDC: clock arrivals at SS on the placement estimate (clock
wire model of the M5 layer, as the tree's step uses), then on the parasitics of a new global route
of the same database (the platform's layer model, clocks on M4 to M7). The routed figures are the
ECO's extraction of the same layout (``lde_engine_eco_3``). The script was a scratch file of this
session and is not in the repository; the numbers below are copied from its output.

Arrivals in ps at SS; "mean" is the mean over every register of ``clk``, from which the port
budgets count; the port groups are the fill distributor's skid registers (``_35320_``,
``_35321_``) and two units with port registers.

.. list-table::
   :header-rows: 1

   * - Model
     - mean
     - ``_35320_`` (261)
     - ``_35321_`` (261)
     - unit 0 (3)
     - unit 2 (131)
   * - placement estimate
     - 869.4
     - -18.7 .. +48.7
     - -18.6 .. -7.4
     - +16.6 .. +32.1
     - +21.1 .. +28.2
   * - global route
     - 898.8
     - -6.8 .. +67.4
     - -13.4 .. +2.4
     - +24.9 .. +39.5
     - +19.8 .. +28.4
   * - routed, extracted
     - 843.0
     - -49.5 .. +19.0
     - -28.8 .. -19.8
     - +25.6 .. +37.6
     - +15.4 .. +22.2

The global route's parasitics put the spine's mean 56 ps later than the routed wire, and the
fill stream's first group 57 ps later against that mean; the placement estimate is nearer but off
in the same sense. That group's far leaf comes through long clock wires, which the router lays
mostly on M6 and M7 (43% and 17% of the engine's clock wiring in ``lde_engine_route_7b``, read
from its DEF). So no balance before the route, on either model, puts that group within the
47.15 ps that sign-off allows on the routed wire; the port steps on the global route
(``ENGINE_GRT_BALANCE``) are no answer either. The balance has to be made on the extracted wire,
which is what the ECO's ``portclocks`` step does (``lde_engine_eco_3``: 834.8 .. 860.8 ps against
a mean of 845.1).

Not done: the platform's layer model was not compared with the extraction rules layer by layer.
