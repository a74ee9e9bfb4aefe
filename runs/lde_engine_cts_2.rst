lde_engine: leaf groups balanced, first trial
=============================================

Run: the engine's clock-tree stage alone (``do-cts`` of the engine's ORFS make, 6 threads) at
commit df70b3b with the fast ``lde_mean`` of the following commit, on the engine placed with
trial shard views: LEF and Liberty written from the rebuilt shard's clock-tree database (RTL and
synthesis of 61ec082; mean register insertion 372 ps at SS and 248 ps at FF, placement
parasitics), not from a routed shard. The engine was synthesized and placed on views from the
shard's placement, whose Liberty carries a 3 ns clock path, so placement timing does not count
here. Figures are the lines that ``flow/lde_engine/cts_repair.tcl`` and ``cts_balance.tcl``
print, slow corner, read from the stage's log.

What was read:

- Shard pins after their branches: 347 to 594 ps; target for the spine 965 ps (latest pin plus
  the shard's insertion). Phase 0's registers had a mean of 979 ps straight from the stock tree,
  so the spine delay chain added nothing.
- Leaf groups of phase 0's tree: 417, from 678 to 1,100 ps. The target was raised to 1,035 ps,
  the latest tenth of the groups. 53 late groups moved to earlier nets of their trees, no clock
  gate moved, 76 early groups padded with 432 BUFx4. Afterwards 1,017 to 1,194 ps: spread 177 ps
  against 422, but the nets that took the moved groups made some of their other groups later.
  A second pass is now in the flow.
- Shard pins padded to 663 ps (8 to 13 buffers each), 658 to 678 ps.
- Test mode: the fabric registers from 305 to 1,075 ps over 31 buffers on the hclk mux's test
  input, against the core's 1,073 ps.
- Timing after the stage: WNS -441.6 ps, hold +9.9 ps, 4,167 hold buffers. The worst paths were
  timed with ``scan_mode`` unset: the test-mode measurement ended with ``unset_case_analysis``,
  which removed the SDC's own case value, so the AHB outputs and clock-gate enables were timed
  through the test clock paths (AHB read data -791 ps before repair in a max-delay group). The
  step now sets ``scan_mode`` back to 0. These timing figures therefore do not judge the
  balancing.
- Run time of the stage: about 35 minutes, most of it in the trial moves of late groups (each
  trial is a timing update of the whole clock network).

Not yet read: the stage with the fix and the second pass (running when this was written), the
global route, detailed route and sign-off of an engine built this way.
