Thrift-LDE design review
========================

The plan was reviewed before design work from the requirements and the plan alone, by working concrete
cases through it. A second reading of the plan added cases S1 to S6. Cases R1 to S6 held for the plan
as written. Case P1 was found by simulating the RTL at the engine's ports, and its fix changed the plan's
page handling. Every fix is part of the specification. The last column names the testbench run or the
flow run that covers it; the runs are listed in *Thrift-LDE verification*.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 256 tokens with equal logits and a latent of 2.0 give acc = 512, above the FP8 maximum of 448,
       when the accumulator holds a plain weighted sum.
     - high
     - The softmax broadcasts the normalized weight, so the accumulator is a convex combination of
       latents and fits Q10.14 at any length.
     - bench run ``flat`` (latents 8.0 and 448 at 256 tokens, and a flat streamed head of 640 tokens)
   * - R2
     - At 128 tokens a head needs at least 1,040 cycles for its W_UV and query fill, so the step gives
       one logit per 8 cycles while the pass rate still reads 4.
     - medium
     - The specification derives three regimes, and the bench prints head_cycles and fill_wait_cycles
       beside logit_interval.
     - bench run ``workload`` (N = 64 and N = 256, compared with the regime formulas)
   * - R3
     - At 384 tokens the logit pass waits for a page; weights already broadcast are lost and the
       restarted value pass reads the same SRAM as the logit pass.
     - medium
     - The logit pass waits on the slot grid while the value pass finishes the page before. The two
       passes share slots only at lag D, and each shard queues the weights in flight.
     - bench run ``stream384``, with the RTL assertion that no page SRAM gets two requests in a cycle
   * - R4
     - With 12 lanes a token takes 5.33 cycles and one cycle needs rows of both SRAMs of a page.
     - medium
     - LANES is 8 or 16, checked at elaboration.
     - ``make lanes-check`` elaborates with LANES = 12 and must fail
   * - R5
     - The shard reset pipeline reaches shards whose root gates are closed, so they keep stale state.
     - high
     - Every clock gate is forced open during reset and until the pipeline has released.
     - bench runs ``resets`` (minimum-length rst_n while idle, then a command in the first cycle) and
       the four-state reset simulation
   * - R6
     - A fabric reset alone clears the command FIFO's write pointer, and the core replays stale entries.
     - high
     - Each reset is synchronized into the other domain; the FIFO clears while either is in reset;
       command writes get ERROR while the core is in reset.
     - bench runs ``resets`` (each reset alone with entries in flight, a reset in each hclk cycle of a
       pointer update)
   * - R7
     - With scan_en held at 1 by case analysis, OpenSTA passes no edge through the clock gates, so the
       flow repairs no shift hold.
     - medium
     - The flow's SDC leaves scan_en free; only the sign-off SDCs set it.
     - sign-off timing in shift at the fast corner, and the flat timing script
   * - R8
     - One source point per bump reads 2.7% drop at 1.6 W/mm2, above the top grid's share.
     - high
     - Each bump is modelled by its 16 um pad with a point on every M9 strap under it; the shares are
       0.4% in a shard and 2.0% in the top.
     - sign-off ir on both levels for the decode workload, and the shift IR script
   * - S1
     - The shift sign-off SDC sets scan_en = 1 on every clock gate's test enable, so almost every scan
       flop has no clock and no shift path is checked in any mode.
     - high
     - The shift sign-off SDC sets the case value on the flip-flops' scan-enable pins and leaves the
       gates' test enables free; the run fails if a scan flop or lockup latch has no clock.
     - ``make check-shift-clocks`` (``scripts/check_shift_clocks.tcl``): on the shard's clock-tree
       database the earlier SDC, with the case value on the scan_en port, left 9,731 of 9,947 scan
       flops with no timed scan input, and the fixed SDC leaves none; sign-off timing in shift at both
       corners
   * - S2
     - Weights in UQ1.15 round to zero: after one token at score 0, 16,384 tokens at -11.25 with latent
       256 should give about 45 and give 0; equal scores with small latents lose every increment.
     - high
     - p' is sent as a floating code with 12 significant bits, the update is acc + p'(c - acc), and
       rounding uses a 16-bit LFSR dither that the model repeats.
     - ``model/test_model.py`` (both cases against a floating-point softmax), bench runs against the
       model
   * - S3
     - With m_axis stalled for 3,000 cycles, the next head's 64 sums arrive with nowhere to go.
     - high
     - The output unit stores a whole head (8 beats), and the sequencer starts an up-projection only
       when it is empty.
     - bench run ``backpressure``
   * - S4
     - A driver that sends pages 0, 1 and 2 before the query of a 257-token context hangs the stream.
     - high
     - The specification fixes the packet order; a breach sets ORDER_ERROR, aborts the step and drains
       the stream until CLEAR.
     - bench run ``orderbad``
   * - S5
     - The 32-bit ring sum has no binary point: 27 integer bits leave logits in steps of 1/16, and 16
       fraction bits wrap a large logit negative.
     - medium
     - Logits are Q23.8 and outputs Q15.16, with saturation of each partial and each ring add.
     - bench run ``range`` (saturating logits and outputs near 2^-10)
   * - S6
     - The first AHB write after hresetn is accepted by a slave still in reset and lost with OKAY.
     - medium
     - The address phase is captured outside the synchronized reset and the data phase waits with
       HREADYOUT low until the slave has left reset.
     - bench run ``resets`` (an access in the first cycle after hresetn)
   * - P1
     - A streamed step of N = 2,398 (19 pages, H = 3) on a back-to-back stream. The value pass freezes
       with the logit pass at each page boundary, so page k+1 is held 150 cycles for the buffer of page
       k-1, and a head takes 41,958 cycles against 39,408.
     - medium
     - While the logit pass waits for page k, the value pass ends page k-1 in value-only slots
       (page-end slots) and frees its buffer. The pages of a streamed step take the two page buffers
       in turn across its heads. A short wait remains at the end of a head whose last page holds 8
       tokens or fewer (*Thrift-LDE specification*, Step time).
     - bench runs ``fill_rate`` (streamed heads on a back-to-back stream checked against 16N + 1,040
       cycles) and ``stream384``
