lde_engine: ECO with the clock steps on lde_engine_route_7 (unfinished)
=======================================================================

Runs: ``make engine-final ENGINE_SKIP_ECO=0 NUM_CORES=4`` on a copy of the routed database of
``lde_engine_route_7``, with the default steps ``portclocks slew hold`` (commits c7be30d to
d28bee0), beside that layout's sign-off and a second engine route.

Two starts stopped with a segmentation fault in the clock step, before its first report. The
first ran the clock edits inside the incremental global route; the second, with the edits moved
ahead of it, crashed in ``est::EstimateParasitics::computeAverageCutResistance`` at the first
estimate of a new pad's net. A session of its own reproduced the crash with the platform's wire
model alone and ran clean with ``set_wire_rc -clock -layer M5`` (the tree's own clock-wire model),
which the clock step now sets.

The third start, on the ECO's own extraction at SS:

::

    eco: 34 slew violations before repair
    eco: gate _35320_, 261 port registers from 794.1..862.9 (mean 843.4) to 803.6..872.5 ps (mean 843.9, slow), 1 edits
    eco: gate _35320_, 20 leaves, 38 edits: 835.6..861.9 ps (mean 845.5, slow)
    eco: gate _35321_, 25 leaves, 44 edits: 826.1..852.4 ps (mean 847.0, slow)
    [INFO RSZ-0038] Inserted 38 buffers in 22 nets.
    [INFO RSZ-0032] Inserted 145 hold buffers.
    eco: 836 cells new, moved or resized, 0 of them swapped in place

Every port group came within 36 ps of the mean (47.15 allowed), where the worst had been 49.3 ps
early. The 836 new cells put 1,572 nets in the held route. Its first try took 40 minutes and left
50 violations after pass 4 (594, 74, 69, 50, 50), so the ECO listed the held nets at them and
started again with 1,616 nets. That second try read 634 violations after pass 0 and was stopped
there to end the session, so no ECO database has reached the final stage or sign-off. The hold step's margin (10 ps, the flow's)
makes most of the new cells; a smaller margin on the routed wire would shorten the route.
