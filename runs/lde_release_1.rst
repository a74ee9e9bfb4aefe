Release run 1: make signoff from a clean clone (ended during the shard's sign-off)
==================================================================================

Run: a clean clone of commit 4d2eaea with an empty ``build`` folder (a link to a new folder under
``/var/cache``), ``nice -n 10 make signoff`` at the default ``NUM_CORES=8``, beside the engine's
ECO runs. Started at 05:12 and stopped at 08:36, when the machine's free memory fell to 1 GB
with the engine's full sign-off and an ECO routing session beside it; no check had failed.

What it built and compared, from the clone's build folder (``lde_shard`` only):

- Synthesis to GDS in 2 h 40 min (``6_final`` at 07:52). ``5_route.odb``, ``6_final.odb`` and
  ``6_final.v`` are byte for byte those of ``lde_shard_route_7`` in the main build folder (MD5
  930718dc... for ``6_final.odb``, 9d0b99f7... for ``6_final.v``), and every stage key under
  ``keys/`` is equal. ``6_final.gds`` differs in its bytes; the GDS was not compared by layer.
- The shard's views (``make shard-views``), then ``signoff run signoff/lde_shard.toml --record``:
  16 checks had passed (lock, placement, size, structure, grid, design, lvs, macros, equiv,
  crossings, rtl, parasitics, electrical, slack with 54 of 54 items, corners, routing) when the run
  was ended; drc, power and the rest had not finished. No verdict.

Not run: the engine's stages, its sign-off and the project's own checks. The clone's Makefile
predates the engine ECO's default steps of 4ff1a90, so its engine part would not match the current
flow; the next release run starts from a current clone, and its shard stages can be taken over
from this folder, whose keys match.
