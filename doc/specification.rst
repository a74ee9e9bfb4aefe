Thrift-LDE specification
========================

Thrift-LDE computes latent attention for one decode step of a group of heads. It is built for ASAP7 at
943 ps (1.06 GHz at the slow corner, 0.63 V, 100 C). The engine is two hardened levels: ``lde_shard``,
built once and placed eight times (``u_shard0`` to ``u_shard7``), and ``lde_engine``, which holds the
spine logic and the eight shards. Each shard holds 64 of the 512 latent dimensions of every cached token,
computes partial logits and partial outputs, and passes them on a ring that ends at the softmax in the
spine. Ports and registers are specified in *Thrift-LDE interface*.

Function
--------

A head is processed in four passes. We describe them for 16 lanes per shard (``LANES`` = 16), where one
token takes a slot of 4 cycles. With 8 lanes a slot is 8 cycles and everything else is unchanged. The
engine is built with 8 lanes (Floorplan, Sizes).

1. **Load.** The absorbed query of the head (512 FP8 values) and its value up-projection slice W_UV
   (64 outputs by 512 latents, FP8) arrive on the fill stream and are written into the idle half of
   every shard's query buffer and into the idle W_UV SRAM. The latent pages arrive the same way.
2. **Logit pass.** In slot c every shard reads the four 128-bit rows of token c from its page buffer and
   multiplies them with its 64 query values. Its partial logit enters the ring, which adds the partials
   of shards 0 to 7 in that order and delivers the logit to the softmax.
3. **Value pass.** The softmax keeps the running maximum and sum, and broadcasts a normalized weight p'
   for every token to all shards. In slot c the value pass processes token c - D, where the lag D
   (``VALUE_LAG``, 15) covers the time from the logit slot to the weight's arrival. Each shard reads the
   token's rows again and moves each of its 64 accumulators toward the latent:
   ``acc = acc + p' * (c - acc)``. Because p' is the token's share of the running sum, the accumulator
   is always a convex combination of the latents seen so far, so it never leaves the FP8 range.
4. **Up-projection.** When the value pass has finished, each shard rounds its accumulators to FP8 and
   multiplies them with the W_UV slice, one output every slot, 64 outputs in all. The ring sums the
   outputs, and the output unit converts them to BF16 and sends 8 beats of 8 values on ``m_axis``.

Heads run one after another, since the accumulators hold one head. The next head's query and W_UV can
load while a head runs, because both are double-buffered.

Parity interleave
~~~~~~~~~~~~~~~~~

A page buffer is two SRAMs. Token t of a page sits in SRAM (t mod 2), rows 4(t/2) to 4(t/2)+3. The logit
pass reads token c while the value pass reads token c - D. D is odd, so the two passes always read
different SRAMs, and each SRAM serves one read per cycle. Fill writes only a buffer that no pass is
reading.

When page k is not loaded in time, the logit pass waits at token 128k on the slot grid, and the value
pass goes on alone. It issues value-only slots for tokens 128k - D to 128k - 1 (page-end slots). In a
streamed head the last of them frees the buffer of page k - 1, which page k + 1 will need. Once page k
is in, the page-end slots stop and the logit pass restarts with as many logit-only slots as page-end
slots were issued. After them the two passes again share each slot at lag D. They never share a slot at
any other lag, so the parity rule holds across the wait (review finding R3).

Data layout
~~~~~~~~~~~

A 512-value vector (one token's latent, a query, or one output row of W_UV) is sent as 16 beats of 256
bits. Beat j carries the global dimensions 32j to 32j+31, value v of the beat in bits [8v+7:8v]. Beat j
goes to shard (j mod 8), which stores it as its local dimensions 32h to 32h+31 with h = j div 8. Shard
k therefore holds global dimensions 32k to 32k+31 and 256+32k to 256+32k+31.

Inside a shard, local dimension d belongs to row group g = d div 16 and lane d mod 16. A 128-bit SRAM row
holds one row group of one token, lane l in bits [8l+7:8l]. W_UV row 4i+g holds the weights of output i
for row group g.

Number formats
--------------

Every step below is exact integer arithmetic. The reference model (``model/lde_model.py``) follows it
bit for bit, and the testbench compares every output beat with the model.

Inputs
~~~~~~

Latents, queries and W_UV are FP8 E4M3: sign s, 4-bit exponent e with bias 7, 3-bit fraction f. We use
the significand m = 8 + f for e > 0 and m = f for e = 0, and the effective exponent max(e, 1), so the
value is (-1)^s * m * 2^(max(e,1) - 10). The largest value is 448. The code with e = 15 and f = 7 is
NaN in the standard; we do not support it on input and decode it with the same formula (480).

Products and partial sums
~~~~~~~~~~~~~~~~~~~~~~~~~

The dot array converts each product of two FP8 values to signed fixed point with 16 fraction bits,
truncating the magnitude:

   P = (-1)^(sa xor sb) * floor(ma * mb * 2^(max(ea,1) + max(eb,1) - 4))

The magnitude of P is below 2^34. A shard sums the 64 products of a token (or of an output) exactly, and the sum S is
below 2^40 in magnitude. The shard's partial is then

- a logit partial, sat32(floor(S / 2^8)): signed 32 bits with 8 fraction bits (Q23.8), or
- an output partial, sat32(S): signed 32 bits with 16 fraction bits (Q15.16),

where sat32 clamps to [-2^31, 2^31 - 1]. The two formats differ because one 32-bit format cannot serve
both passes. A full-range logit is 512 * 448 * 448, about 1.0e8, which needs 27 integer bits, while a
head output of 0.03 needs many fraction bits. Logits beyond +-2^23 saturate. The order of the logits is
kept only while no partial and no ring sum saturates, because the ring saturates at every hop (Ring). A
token with a large dot product whose partials change sign can then end below a weakly matching token and
get the zero weight.

Ring
~~~~

The ring sum starts at shard 0 and passes shards 1 to 7: sum_0 = partial_0 and
sum_k = sat32(sum_{k-1} + partial_k). The top receives sum_7. The same 32 wires carry logits and outputs;
the top knows which from the sequence, since the first N sums of a head are logits and the next 64 are
outputs.

Online softmax
~~~~~~~~~~~~~~

The softmax keeps the running maximum m (int32, Q23.8) and the running sum l as an unsigned 47-bit L
with 32 fraction bits. For a non-positive difference d it computes the exponential as a 256-entry table
and a shift:

   dc = max(d, -8192), u = floor(-dc * 23637 / 2^14), k = floor(u / 256), f = u mod 256,
   E(d) = T[f] * 2^(-15-k), with T[f] = round(32768 * 2^(-f/256)) (halves round up).

23637 is log2(e) with 14 fraction bits, and the clamp at -32.0 only cuts weights below 2^-46. For the
first logit s of a head, m = s, L = 2^32 (l = 1.0) and p' = 1. For every later logit:

1. m_new = max(m, s); (Tp, kp) = E(s - m_new); (Tr, kr) = E(m - m_new).
2. L_new = floor(L * Tr / 2^(15+kr)) + floor(Tp * 2^17 / 2^kp).
3. a = bit length of L_new (33 to 47); Ln = floor(L_new / 2^(a-16)); Q = floor(Tp * 8192 / Ln).
4. sh = 2 if Q >= 8192, 1 if Q >= 4096, else 0; mant = floor(Q / 2^sh); exp = a + kp - 31 - sh.
5. The weight p' = p / l_new is sent as a 16-bit code {exp[4:0], mant - 2048}, meaning
   (2048 + frac) * 2^-(11+exp). An exponent above 30 is sent as the zero code 0xF800.

The second broadcast word is a dither value from a 16-bit LFSR, set to 0xACE1 at the start of each head.
Each broadcast sends the current value and then advances it: the low bit is shifted out to the right
and, if it was 1, the register is XORed with 0xB400.

We send p' in this floating form, and not the pair (p', r') in UQ1.15 that the plan first had, because a
fixed-point p' rounds small weights to zero. A context of one token at score 0 followed by 16,384 tokens
at score -11.25 gives each later token p = 1.3e-5, below half an LSB of UQ1.15, although together they
carry 17.6% of the weight. With r' = 1 - p' the update needs only p', and the floating code keeps 12
significant bits down to 2^-41. The same case is why L has 32 fraction bits: with 16, each of those
tokens adds nothing to the sum and the result reads 49.2 instead of 45.0.

Value update
~~~~~~~~~~~~

Each accumulator A is signed 24 bits with 14 fraction bits (Q10.14). A latent converts to this format
exactly: C = (-1)^s * m * 2^(max(e,1)+4). For a token with code (exp, frac) and dither w:

   M = 2048 + frac, sft = 11 + exp, prod = M * (C - A),
   D = floor(w / 2^(16-sft)) if sft <= 16, else w * 2^(sft-16),
   A = A + floor((prod + D) / 2^sft).

The zero code leaves A unchanged. The first token of a head has p' = 1 and sets A = C exactly, so no
clear is needed between heads. The dither makes the rounding unbiased on average: without it, a long run
of increments below 2^-14 would be lost (equal scores, 2,048 zeros followed by 2,048 latents of 2^-5 must
give about 2^-6, and truncation gives 0).

Requantization and output
~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of the value pass every accumulator is rounded to FP8 E4M3, to nearest with ties to even.
It cannot exceed 448, because it is a convex combination of FP8 values (review finding R1). A result of
zero is 0x00. The up-projection uses the same products and partials as the logit pass, in the output
format (Q15.16). The output unit rounds each summed output to BF16, to nearest with ties to even, and
packs outputs 8b to 8b+7 into beat b, output 8b+i in bits [16i+15:16i].

Decode step
-----------

Software writes a STEP command with the context length N (1 to 16,384) and the head count H (1 to 256),
and sends the step's packets on the fill stream in this order, for each head h:

1. the query of head h (16 beats),
2. the W_UV slice of head h (1,024 beats),
3. the pages that head h needs and that are not resident.

A context of up to 256 tokens is resident: its one or two pages are sent once, after the W_UV slice of
head 0, and stay in the page buffers for every head of the step. A longer context is streamed: every
head is followed by all its pages, 0 to P - 1 with P = ceil(N/128). The pages of a streamed step take
the two page buffers in turn across its heads, so page p of head h goes into buffer (hP + p) mod 2.
The engine accepts beats only into a free buffer and holds ``s_axis_tready`` low otherwise. Query half
and W_UV slice h mod 2 belong to head h; each is free once head h-2 has finished with it, so the stream
can run at most one head's query and W_UV ahead.

This order is required. A driver that sends three pages before a query would fill both page buffers
and then wait for a buffer that only the missing query can free. The engine checks the order instead
of hanging: a packet of the wrong kind, an unknown ``tuser`` value or ``tlast`` on the wrong beat sets
ORDER_ERROR and aborts the step. The step's outputs end there, except for an output beat already
offered on ``m_axis``, which stays until it is taken. The core then stays in an error state, shown by
STATUS.ERROR_STATE, in which it drops every beat on the stream and discards every command until a
CLEAR written while the fabric side saw that same error state. Each command carries a count of the
core's error states, taken at its write, so no command queued before the abort, not even a CLEAR
written in an earlier error state, can end it, and no step runs on the rest of the aborted step's
stream. The recovery order for software is in *Thrift-LDE interface*, Command word.

Step time
~~~~~~~~~

The time per head, in clk cycles, has three regimes. A slot is 4 cycles with 16 lanes and 8 cycles with
the built 8 lanes, and D is 15.

========================  ==============================  ======================  ==========================
Regime                    Bound                           16 lanes                8 lanes, as built
========================  ==============================  ======================  ==========================
Resident, small N         fill of W_UV and query          1,040 up to N = 170     1,040 up to about N = 43
Resident, larger N        compute                         about 4N + 4D + 300     8N + 698 from there to 256
Streamed, N above 256     fill of pages, W_UV and query   about 16N + 1,040       16N + 1,040
========================  ==============================  ======================  ==========================

The fill bound is one cycle for each beat of the W_UV slice (1,024) and the query (16). In the resident
regime a head spends N slots in its logit pass, D more until the value pass ends, 64 in the
up-projection, and then the latency of the ring and the output unit, about 45 cycles with 16 lanes and
66 as built. That gives 4N + 360 with 16 lanes, which meets the fill bound at N = 170, and 8N + 698 with
8 lanes, which meets it at N = 42.75. The shard's part of these latencies, for the built 8 lanes, is
given to the cycle in *Thrift-LDE interface*, Shard timing.

The fill bound holds once the stream's lead is used up, the query and W_UV slice of one head that the
second query and W_UV buffers take ahead of the head that uses them. Until then, as at the start of a
step, a resident head takes only its compute time, 8N + 698 cycles as built, and the heads that follow
approach the fill bound over a few heads as the lead shrinks.

A streamed head must receive 16 beats for each of its N tokens, which takes longer than its compute at
either width. The logit pass then waits at every page for the fill while the value pass ends the page
before (Parity interleave). These cycles count as fill wait (PERF_FILL_WAIT) and not as logit cycles, so
the pass rate (one logit every slot) does not hide them. Each page buffer is free before its next page
is offered, so with the stream offered back to back and ``m_axis_tready`` high, every streamed head
after the first takes 16N + 1,040 cycles as built. The one exception is a head whose last page holds
n = 1 to 8 tokens (N mod 128 = n). The next head's page 0 goes into the buffer of that head's second-last
page, whose value pass and release outlast the fill of the last page, the next query and the next W_UV
slice. The fill then waits 134 - 16n cycles at the head boundary, so at N = 260 a head takes 5,270
cycles against 5,200.

Floorplan
---------

The engine is 777.6 x 388.8 um (2:1), with two rows of four shards on either side of a 43.2 um
spine that runs the whole width at mid-height. Shard positions follow the ring, so that every hop
joins neighbours and the ring ends at the centre of the spine, where the softmax sits.

==========================  ========  ========  ========  ========
Column (west to east)       0         1         2         3
==========================  ========  ========  ========  ========
Upper row                   shard 1   shard 0   shard 7   shard 6
Lower row (mirrored, MX)    shard 2   shard 3   shard 4   shard 5
==========================  ========  ========  ========  ========

Each phase pair of the scan clocks (shards p and p+4) has one shard in each row and in different
columns, which spreads the shift current. The outline of both levels was fixed at RTL freeze, and
each level's limits hold it as a goal on die_area_um2 (31,551 um2 for the shard, 302,331 um2 for the
engine). ``flow/lde_shard/size.tcl`` and ``flow/lde_engine/size.tcl`` set these outlines and stop the
floorplan when the netlist no longer fits them.

Sizes
~~~~~

The shard was sized from its first synthesis (``lde_shard_first_synthesis``), flat, at the slow
corner, with clock gates inferred and LVT, RVT and SLVT cells allowed.

=======  ========  ======  ==============  ===============
LANES    Cells     Flops   Cell area um2   SRAM area um2
=======  ========  ======  ==============  ===============
16       71,343    11,226  9,918           8,256
8        45,682    9,021   6,651           8,256
=======  ========  ======  ==============  ===============

The SRAM area is the Liberty's, and the six outlines take 8,427 um2. The plan expected about 27,000
cells per shard. We set ``LANES`` to 8, which comes nearest. The
value array's sixteen rescale lanes (a 12-bit by 26-bit multiply, a shift and a dithered add each)
dominate the 16-lane shard. Eight lanes give one logit every 8 cycles, which still meets the
throughput goal (logit_interval x lanes <= 64), and double the compute-bound part of the step time.

The shard's size step then fills its core with the synthesized cells, scan flops included, the six
SRAMs and an estimate of the taps. In ``lde_shard_route_6`` it printed::

    lde_shard size: cells 7745 um2, SRAMs 8427 um2, taps about 183 um2
    lde_shard size: die 184.896 x 170.640 um, core 1.080 1.080 183.816 169.560, 53.1% of the core at start

The core is the die less 1.08 um on every side, 182.736 x 168.480 um or 30,787 um2, and the
16,355 um2 to place fill 53.1% of it against the 53% target. The clock tree, repair and hold
buffers raise that to 55.4% as routed (``make check-floorplan`` on ``lde_shard_route_6``). The size
step stops at 56% at the start, which leaves about 880 um2 for a later netlist. The die is 107
steps of 1.728 um across (the M3, M5 and M7 pitch and a whole number of sites) and 79 steps of
2.16 um (eight rows) up, so that the engine can place every copy on its tracks.

The engine's width is four shards, two 10 um channels, the 12 um middle channel that takes the north
pins down to the spine, and a 2.16 um margin on each side, so 4 x 184.896 + 2 x 10 + 12 + 2 x 2.16 =
775.90 um, rounded up to 450 steps of 1.728 um, 777.6 um. Its height is two shards, the margins and
a spine of at least 41.7 um, which the 262 fill pins set (262 x 0.144 um + 4 um). That gives
2 x 170.64 + 41.73 + 4.32 = 387.33 um, rounded up to 180 steps of 2.16 um, 388.8 um. The spine's
logic needs far less height, since 3,352 um2 at 50% of a 773 um row is 8.7 um (the size step of
``lde_engine_route_5``).

==============================  ==================  ==================================================
Size                            As built (um)       Margin
==============================  ==================  ==================================================
Shard                           184.896 x 170.640   53.1% at the start against a stop at 56%
Channels, west to east          9.936, 11.952,      each under the 12 um limit
                                9.936
Spine                           43.2                2.7 um above and below the west pin row
North pin row                   11.4 long           inside the 11.952 um middle channel
East margin                     4.03                the width rounded up to the 1.728 um grid
Engine                          777.6 x 388.8       2.00:1
==============================  ==================  ==================================================

The shards stand on 0.144 um steps in x, so that their M3 and M5 pins fall on the engine's tracks,
and on whole rows in y. Each channel is rounded down to that step, which makes them 9.936 and
11.952 um, and the spine takes what is left of the fixed height, 43.2 um. In ``lde_engine_route_4``
the cells, taps and shards fill 86.6% of the engine's core, of which the engine's own cells are
4,709 um2 beside the shards' 252,405 um2.

Engine
~~~~~~

The upper row is placed as drawn (R0) and the lower row mirrored about the x axis (MX), so that
every shard's pin edge faces the spine. The shards' placement is fixed before the cells are placed,
with a 1 um halo.

The fill stream enters on the west edge, its 262 pins on M4 centred on the spine (y = 175.5 to
213.3 um), and its bus runs east along the spine with register stages at the west end and at the
centre. The output stream leaves on the east edge (131 pins on M4, y = 185.1 to 203.8 um). Clocks,
resets, AHB-Lite and scan (121 pins on M5, x = 382.2 to 393.6 um) are on the north edge over the
middle channel, with the six clock pins together in the middle of the row. *Thrift-LDE integration
notes* list every pin. In the placement of ``lde_engine_route_4`` the fill distributor sits at the
west end of the spine, the softmax just east of its centre and the output unit at the east end. The
sequencer, the clock-domain crossing and the AHB-Lite registers stand in the middle channel
between the upper shards, close to the north pins. The engine routes signals on M2 to M7.

Shard
~~~~~

The six SRAMs stand in a row along the edge away from the spine (the north edge of the shard's own
frame), in three mirrored pairs: page 0, page 1 and the W_UV slices. In each pair the west SRAM is
mirrored (MY), so that the two pin edges face a shared 12 um channel where the read and write
registers go, and the pairs stand back to back. The row is 6 x 16.72 + 3 x 12 = 136.32 um long,
centred in the core with about 23 um to spare on each side, and its SRAMs span y = 85.32 to
169.32 um, at the top of the core. The dot array, value array and query buffer fill the 84.2 um
band between the SRAMs and the spine edge, and the ring stop and control sit at the spine edge.

All 409 signal pins are on the spine edge (south in the shard's own frame) on M5 at 0.432 um,
176.3 um from end to end. The clock pin is at the middle, with the ring, reset and status pins
beside it. The fill bus spreads to both sides, the commands on the west half and the probability
broadcast on the east half, and the scan ports sit at the two ends. The shard routes signals on M2
to M6.

Power grid
----------

Partitions route signals up to M6 and the engine up to M7, which leaves M8 and M9 to the supply.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Layer
     - Shard
     - Engine
     - Use
   * - M1, M2
     - 0.018 um rails on the rows
     - 0.018 um rails on the rows of the spine and channels
     - standard-cell rails
   * - M5
     - 0.12 um straps, 2.7 um pitch
     - 0.12 um straps, 5.4 um pitch
     - via stacks to the rails, and in the shard across the SRAMs' M4 supply bars
   * - M6
     - 0.288 um straps, 5.4 um pitch
     - 0.288 um straps, 5.4 um pitch
     - the shard's supply pins
   * - M7
     - none
     - 0.544 um straps, 5.4 um pitch, over the whole engine
     - joins the shards' M6 pins
   * - M8, M9
     - none
     - 1.6 um straps, 5.0 um pitch
     - the mesh under the bumps, whose M9 straps are the engine's supply pins

The grids are built by ``flow/lde_shard/pdn.tcl`` and ``flow/lde_engine/pdn.tcl``, and each pitch
holds a pair of VDD and VSS straps. The shard's M5 straps stand at half the M6 pitch, so that every
rail reaches a via stack on each supply every 2.7 um. At 5.4 um, three layouts with different
clock-buffer spreading read 0.435% to 0.464% on VDD against the shard's 0.4% share, the drop lying
in the rails between stacks at strong clock buffers (``lde_shard_route_1``, ``lde_shard_signoff_2``
and ``_3``). The engine's halo around each shard is 0.5 um at its north and south edges, so that the
spine's M5 VSS straps reach the last row's rail under the shards. With 1 um most of them stopped
short, and VSS read 22.7% in ``lde_engine_signoff_1``.

The bumps stand at a 50 um pitch over the whole engine, one VDD and one VSS array offset by 25 um
in x and y, and centred on the die. There are 128 VDD pads and 105 VSS pads, since only whole pads
inside the die count. A bump is modelled by its 16 um pad, with a feed point on every M9 strap of
its net under it. At a 5.0 um strap pitch three straps pass under each pad, so sign-off reads 384
VDD and 315 VSS feed points (``signoff/lde_engine.bumps.toml``, written by
``scripts/bump_pads.tcl``). One point per bump would read about twice the drop of the real pad
(review finding R8).

The IR target is 3% per rail at 1.25 times each workload's power. Static drop scales with power, so
the limit at the workload's own power is 2.4%, shared as 0.4% inside a shard and 2.0% in the
engine's grid. The shift workload is judged at 1.25 times its power against 0.5% and 2.5%.

========  ========  ======  ======  ======  =============================================
Level     Workload  VDD     VSS     Limit   Run
========  ========  ======  ======  ======  =============================================
shard     decode    0.174%  0.172%  0.4%    ``lde_shard_power_5`` on ``lde_shard_route_5``
engine    decode    0.914%  0.983%  2.0%    ``lde_engine_ir_3`` on ``lde_engine_route_4``
shard     shift     0.073%  0.084%  0.5%    ``lde_engine_scan_sim_2``
engine    shift     0.278%  0.275%  2.5%    ``lde_engine_scan_sim_2`` on ``lde_engine_route_4``
========  ========  ======  ======  ======  =============================================

SRAM power is estimated at 4 mW for each active macro and 0.5 mW for each idle one, because the
SRAM model has a typical view only. The decode figures count every SRAM as active and are therefore
estimates. The worst, VSS at the engine level, leaves 1.0 point of its 2.0% share.

Clocks and modes
----------------

================  =======================  ==========================================  ==============
Clock             Port                     Period                                      Modes
================  =======================  ==========================================  ==============
clk               ``clk``                  943 ps                                      func
hclk              ``hclk``                 2.0 ns, asynchronous to clk                 func
scan_clk0 to 3    ``scan_clk0`` to ``3``   10 ns, rising edges at 0, 2.5, 5, 7.5 ns    shift, capture
================  =======================  ==========================================  ==============

Phase p clocks shards p and p+4, and phase 0 also clocks the top logic, including the hclk domain. In
each phase ``lde_clock_ctrl`` selects clk or scan_clkp with a clock mux on the static ``scan_mode``
input, and hclk or scan_clk0 for the fabric side. Each shard's clock then passes a root clock gate in
the spine, and the fill distributor, softmax and output unit have root gates of their own. The
sequencer opens them when a step starts and closes them when the engine is idle. The gates' test enable
is ``scan_en``, so every gate is open in shift.

Clock tree. A shard's registers are clocked its own mean insertion after its clock pin (326 ps at
SS, 202 ps at FF on the routed shard, written with its views), and the shard's port budgets count
from that mean. So the spine's registers are clocked that much after the shard pins: each shard's
branch leaves its phase mux ahead of the spine's tree, crosses to the shard over BUFx12 repeaters
every 100 um and ends in the shard's root gate beside its clock pin, padded so that the eight pins
agree within 8 ps; each phase's own registers (the spine's on phase 0, the lockup latches on
phases 1 and 2) follow a chain of delay buffers until their mean reaches the latest shard pin plus
the shard's insertion (``flow/lde_engine/cts.tcl`` and ``cts_repair.tcl``). The root gates thus
sit late in their branch, so that their enables, launched by the spine's registers, meet setup.

Clock latency budget. Every port budget, and every spine-to-shard path past the test mux, loses 5%
of the clock latency to on-chip variation, so the tree's budget is 655 ps at SS at both the spine's
and the shards' registers, which costs 33 ps at a port against 45 ps at the 894.5 ps measured (54
against 74 ps over the two sides of a spine-to-shard path). No layout meets it yet. The spine's tree is the largest segment
because every register is padded to its deepest path, 578.9 ps from the mux through a unit's root
gate and a second gate at the west end of the fill distributor, against at most 426.8 ps behind one
gate, and the budget assumes test muxes centred under the ``clk`` port, root gates on the straight
path to their units and one level of gating. The shard branches carry 271 ps of pads that lift their pins to the
spine's target and go with it, and the shard's own tree (294 ps, a top tree to its 101 clock gates
and a subtree below each) keeps its figure until the next shard layout. The limit is shift hold at
the phase hops, where a shard's last flop and the lockup latch behind it take the same phase over
different branches, so a segment must come out of both and the hop's hold at FF must pass again.

==========================================  ===========  =================================================
Segment                                     Budget (SS)  Measured, ``lde_engine_route_4`` (SS, mean)
==========================================  ===========  =================================================
``clk`` port to test mux output             120 ps       177.0 ps (phase 3: 203.2 ps)
Test mux to shard root gate                 180 ps       406.0 ps (380.7 to 442.8), 271.1 ps of it pads
Shard root gate (ICGx4)                     50 ps        45.9 ps
Root gate to shard clock pin                5 ps         1.4 ps
Shard tree, clock pin to registers          300 ps       294.1 ps (256.7 to 377.7), estimate
Shard registers                             655 ps       931.5 ps, estimate
Test mux to spine registers                 535 ps       717.5 ps (428.9 to 902.0)
Spine registers                             655 ps       894.5 ps (605.9 to 1,079.0)
==========================================  ===========  =================================================

The measured figures are nominal arrivals without derate (``make clock-segments``). The shard's rows
are estimates that rest on its abstract: its tree is timed in the shard's own database
(``lde_shard_route_5``) from an ideal edge at the clock pin, as its view assumes, and added to the pin
arrivals in the engine. The branch budget is that of the farthest shard, about 315 um from centred
muxes at the 0.54 to 0.59 ps/um of today's longer repeater branches, and nearer shards are padded to
the same pin arrival.

============  ==============  ===========  ==========================================
Mode          ``scan_mode``   ``scan_en``  Use
============  ==============  ===========  ==========================================
func          0               0            normal operation
shift         1               1            scan shift through the chains
capture       1               0            scan capture with the test clocks
============  ==============  ===========  ==========================================

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are active low and asynchronous at the ports. Each is
synchronized by two flip-flops in its own domain and then applied synchronously, since no ASAP7 scan
flip-flop has an asynchronous reset. The core reset reaches the shards through a three-stage register
pipeline. Every clock gate is held open while the core reset is active and for one cycle after the last
pipeline stage releases, because a synchronous reset behind a closed gate resets nothing (review
finding R5). In ``scan_mode`` the synchronizers are bypassed so that the tester controls reset directly.

Each reset is also synchronized into the other domain. The command FIFO and the status crossing are
held in reset while either domain is in reset, so a reset of one domain alone can neither replay old
commands nor lose the pointer agreement (review finding R6). While the core is in reset, a command write
gets an ERROR response and sets CMD_REFUSED.

Each reset must be held low for at least 8 hclk cycles (16 ns) with both clocks running. That covers
the two-stage synchronizer, the two-stage synchronizer into the other domain, the three-stage shard
pipeline and one gated clock edge, all counted in the slower hclk with margin.

========================================  ==============================================================
Port                                      While the logic behind it is in reset
========================================  ==============================================================
``s_axis_tready``                         low (no beat is accepted)
``m_axis_tvalid``, ``tdata``, ``tlast``   low
``ahb_hreadyout``                         high while ``hresetn`` is low; an access that starts before the
                                          fabric side has left reset is held in its data phase until it has
``ahb_hresp``, ``ahb_hrdata``             OKAY and 0
``ahb_irq``                               low
CMD writes (core in reset)                ERROR response, CMD_REFUSED set
shard ``ring_out_valid``, ``busy``        low
========================================  ==============================================================

A core reset alone ends any step in progress. Its outputs are lost, the command FIFO is emptied, and
the stream must be restarted from the first packet of a new step. It also ends the error state of an
order error. A fabric reset alone clears the registers and the FIFO but lets a running step finish.
Its STEP_DONE is reported if the step ends after the status crossing has left reset, and is lost if
the step ends before. STEP_COUNT, copied at the next STEP_DONE, still counts it. A fabric reset
leaves the core's error state as it is, and an ORDER_ERROR raised while the reset is active is lost.
STATUS.ERROR_STATE shows the error state from the first access after the reset for as long as it
lasts, so software recovers with CLEAR as after ORDER_ERROR.
