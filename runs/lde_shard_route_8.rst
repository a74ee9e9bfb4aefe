lde_shard: eighth layout, on the RTL whose checks stay quiet in scan shift
=========================================================================

Runs: ``make shard-final NUM_CORES=8 && make shard-views`` at commit 55c0470 from an empty build
folder, then ``signoff run signoff/lde_shard.toml -j 6 --record`` (excerpt
``lde_shard_signoff_8.txt``), beside the engine's layout ``lde_engine_route_9``.

The only RTL change against ``lde_shard_route_7`` is outside synthesis: the simulation checks of
``lde_shard``, ``lde_page_buf`` and ``lde_shard_ctrl`` turn off at a scan shift edge
(``lde_engine_rtl_repairs_1``), and ``lde_shard_ctrl`` has a ``scan_en`` port for its check that
synthesis leaves unread. Synthesis gave the same netlist, and the layout followed
``lde_shard_route_7`` step for step: ``6_final.v`` has the MD5 9d0b99f7... of that layout, the
router's violations fell 18,338, 2,784, 2,048, 52, 5, 5 and 0 as before, and every figure of the
sign-off report is that of ``lde_shard_signoff_7`` except the bench's longest run and the
coverage of the shard's lines by the engine bench (98.0% of lines and 97.2% of branches, was
98.8% and 98.2%). ``6_final.odb`` differs in its bytes (MD5 5555d2e7..., was 930718dc...); the two
databases were not compared object by object, since the earlier one is gone.

Stages
------

==================  ===========  =========================================================
Stage               Time         Result read from the log
==================  ===========  =========================================================
Floorplan           0.4 min      as ``lde_shard_route_7``
Global placement    2.7 min
Clock tree          4.7 min
Global route        9.6 min      no overflow
Detailed route      57.4 min     18,338 violations after pass 0, 0 at the end; peak 21.5 GB
Final report        2.4 min      ``6_final.odb``, ``6_final.gds``
==================  ===========  =========================================================

The whole build took 1 h 23 min, against 2 h 40 min for the same layout in ``lde_release_1``,
which ran beside the engine's sign-off and an ECO.

Sign-off
--------

``SIGNOFF PASS lde_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. Setup +1.0 ps at SS, hold +4.8 ps at FF, port skew 29.0 ps, drc with no judged marker on
69 of 342 windows, IR drop 0.188%.

Own checks
----------

``make report-targets-shard check-floorplan-shard check-shift-clocks-shard`` on ``6_final.odb``:
SLVT 9.76% of cells, hold buffers 3.73% of the cell area, 96.93% of flops behind clock gates,
clock insertion 229.5 to 366.6 ps (mean 295.2) at SS, ``RESULT lde_shard PASS``; chains of 1,271
and 1,272 flops; ``SHIFT_CLOCKS PASS 6_final.odb lde_shard.shift.sdc: 0 of 10171 scan cells
unclocked``. Every figure equals that of ``lde_shard_route_7``.
