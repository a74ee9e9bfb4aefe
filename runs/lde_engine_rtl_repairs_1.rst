lde_engine: RTL repairs of the abort, the error state, the test-mode checks and the streamed fill
=================================================================================================

Runs: simulations of the engine's RTL at its ports against the interface and the specification,
which found the five defects below, then scratch benches of each mend (not committed), then the
engine testbench's new runs on the RTL before the mends (commit df29fa2) and after them (commit
518869b with the bench of 7d33a49), and ``signoff run signoff/lde_engine.toml --only
lock,design,bench`` on main after the merge (16 of 16 bench items pass). The layouts built from
this RTL are ``lde_shard_route_8`` and ``lde_engine_route_9``.

Defects and mends
-----------------

1. **An order error withdrew the waiting output beat.** With ``m_axis_tready`` low, an abort's
   flush cleared ``m_axis_tvalid`` like a reset did, and the beat was never transferred, which
   AXI4-Stream does not allow. The flush in ``lde_out`` now leaves an offered beat on the bus
   until its handshake, and a new register ``aborted_beat`` keeps that beat's ``tlast`` from
   counting as a sent head of the next step. Without that register a held last beat, taken after a
   CLEAR and a new STEP, ended the new step with STEP_DONE after one stale beat (scratch run).
2. **A CLEAR queued behind a step let the rest of the aborted stream into the next step.** The
   sequencer ended the error state on any CLEAR, however long it had waited. In the bench's input
   B (a streamed step of N = 383 whose head 0 lacks ``tlast``, with CLEAR and a second STEP
   queued), the second step took head 1 of the aborted stream as its own and ended with
   STEP_DONE. Each command word now carries a tag, STATUS.ERROR_STATE as the fabric side saw it
   at the write, and in the error state only a CLEAR with the tag set ends it. Every command
   queued before the abort is discarded.
3. **After an order error a fabric reset left the engine discarding commands, with STATUS at
   0x00.** The core's error state survives ``hresetn``, and ORDER_ERROR, its only sign, did not.
   STATUS[6] ERROR_STATE now shows the core's error register through a two-flop synchronizer;
   after a fabric reset alone in the error state STATUS reads 0x40 from the first access.
4. **The shards' checks stopped a simulation in scan shift.** ``lde_shard``'s protocol check fired
   on a ``scan_clk1`` edge in shift, on state that shift makes arbitrary. The checks of
   ``lde_shard``, ``lde_page_buf``, ``lde_shard_ctrl`` and ``lde_seq`` now turn off at a shift edge
   and on again with the next reset.
5. **Streamed heads waited 150 cycles at every page from the third on.** At a page boundary the
   value pass froze with the logit pass, so page k-1 was freed only after page k had loaded, and
   page k+1 waited for its buffer. The value pass now finishes page k-1 in value-only slots while
   the logit pass waits. A second, older wait at head boundaries (the next head's page 0 needed
   the buffer of the last page) is removed by taking the two page buffers in turn across the
   step's heads, except where the last page of a head holds 1 to 8 tokens.

Step time of a streamed head (scratch bench, back-to-back stream, ``m_axis_tready`` high, each
run matched the reference model):

==============  ===========  ==============  ==================  =========================
N, H            16N + 1,040  Before (df29fa2)  Page-end slots     Buffers in turn (518869b)
==============  ===========  ==============  ==================  =========================
260, 2          5,200        5,350           5,302               5,270
384, 2          7,184        7,468           7,318               7,184
640, 2          11,280       11,864          11,414              11,280
1,408, 2        23,568       25,052          23,702              23,568
2,398, 2        39,408       41,958          39,408              39,408
==============  ===========  ==============  ==================  =========================

Resident steps (N = 43, 200, 256) took the same cycles before and after. The wait that stands,
134 - 16n cycles when the last page of a head holds n = 1 to 8 tokens, needs a third page buffer
or fill and read arbitration in the shard (pending row ``streamed-head-boundary``).

Tests
-----

=================  =====================================================  ==================
Bench test         What failed on df29fa2                                 After the mends
=================  =====================================================  ==================
``abort_hold``     "m_axis beat changed or withdrawn while m_axis_tready  pass
                   was low"
``abort_queue``    input B: 8 output mismatches (head 1 of the aborted    pass
                   step), then a step running that none commanded
``abort_reset``    "STATUS.ERROR_STATE not set after the fabric reset     pass
                   (STATUS 00000000)"
``scan_shift``     ``lde_shard.sv:263 ... protocol error (page 0, pair    pass
                   0, ring 1)``
``fill_rate``      "head 0: 7318 cycles ... by 150 (allowed 40)"          pass
=================  =====================================================  ==================

Items 1 to 3 run as one bench run (``+test=abort``), because sign-off's design check allows 12
bench runs. The four reset runs became one run of four passes for the same reason, and each pass
after the first draws a new hclk phase, as the four runs did. ``orderbad`` now expects
STATUS.ERROR_STATE while the core is in the error state.

Not run on this RTL before the layouts started: coverage, mutants and the gate-level simulation
(the sign-off runs of the new layouts make them).
