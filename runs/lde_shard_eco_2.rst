lde_shard: the ports ECO on lde_shard_route_5, stopped
======================================================

Run: ``make shard-final NUM_CORES=4`` with ``SHARD_SKIP_ECO=0`` and ``SHARD_ECO_STEPS=ports``
(``flow/lde_shard/eco.tcl``, ``mk/eco.mk``) on ``5_route_unpatched.odb`` of ``lde_shard_route_5``,
beside the engine's placement, clock tree and global route (``lde_engine_route_4``). Stopped by
hand 75 minutes in.

Why
---

The partial sign-off of ``lde_shard_route_5`` (``shard5_timing``) fails ``electrical``
(``port_buffers``): ``scan_out[2]`` is driven straight by its chain end,
``u_page_buf.g_beat[0].data[247]`` (SDFHx1), with no buffer between. Reading the stage
databases (``3_place``, ``4_cts``, ``5_1_grt``, ``6_final``) shows where it comes from:

- At placement, ``scan_out[1]`` and ``scan_out[2]`` are already joined to their chain ends'
  nets, while the other six ports keep the flow's output buffers (``output476``, ``output479`` to
  ``output483``). The scan stitcher (``scripts/scan_stitch.tcl``, ``lde_scan_connect_output``)
  joins a chain end to the input of the port's output buffer when it finds one, and otherwise to
  the port itself; for these two ports it found none.
- The global route's design repair buffered ``scan_out[1]`` for its load (``max_cap9116``,
  BUFx16f) and left ``scan_out[2]``, whose chain end stands next to the port.

What the run did
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Read from the ECO log
   * - Parasitics of the routed database
     - 52,996 nets extracted
   * - ports
     - one BUFx2 (``port_buffer_0``) at ``scan_out[2]``, driven by
       ``u_page_buf.g_beat[0].data[247]``; no other output port had a non-buffer driver
   * - Legalization
     - 52,738 unchanged cells locked; ``port_buffer_0`` placed at (157.788, 31.590)
   * - Wires removed
     - 2 nets (``_00834_``, ``port_net_0``)
   * - Pin access
     - 12 minutes
   * - Detailed route, pass 0
     - 694 violations after 48.5 minutes (4 threads, 20.2 GB, peak 21.0 GB)
   * - Detailed route, pass 1
     - 20% done after 10 minutes, no fewer violations; stopped

So the router worked over the whole shard again for two changed nets, at the cost of a full
detailed route (``lde_shard_route_5``: 40 and 48 minutes for its first two passes at 6 threads),
as in ``lde_shard_eco_1``. The violations that pass 0 found lie away from the one new cell (they
rose from 0 at 20% of the windows to 694 at 100%), so the router's state on the routed database is
not the one it left; the cause was not found.

Decision
--------

The ECO would have ended about two and a half hours later, and the engine is built on the views
of the router's database. The shard is signed off as routed (``lde_shard_signoff_5``), with
``scan_out[2]`` listed in ``signoff/pending``. The ECO stage is skipped by default again
(``SHARD_SKIP_ECO ?= 1``), and a skipped ECO now keys on nothing but the routed database, so the
scripts of a skipped stage do not force a new final stage. The ports step stays in the ECO for
the next layout; the better fix, for the next placement, is for the stitcher to add an output
buffer where it finds none.
