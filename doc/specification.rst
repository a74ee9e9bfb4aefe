Thrift-LDE specification
========================

Thrift-LDE computes latent attention for one decode step of a group of heads. It is built for ASAP7 at
943 ps (1.06 GHz at the slow corner, 0.63 V, 100 C). The engine is two hardened levels: ``lde_shard``,
built once and placed eight times (``u_shard0`` to ``u_shard7``), and ``lde_engine``, which holds the
spine logic and the eight shards. Each shard holds 64 of the 512 latent dimensions of every cached token,
computes partial logits and partial outputs, and passes them on a ring that ends at the softmax in the
spine. Ports and registers are specified in *Thrift-LDE interface*; this document describes the function,
the number formats, the timing regimes, the floorplan and the clocking.

Function
--------

A head is processed in four passes. We describe them for 16 lanes per shard (``LANES`` = 16), where one
token takes a slot of 4 cycles. With 8 lanes a slot is 8 cycles and everything else is unchanged.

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
different SRAMs, and each SRAM serves one read per cycle. When a page is not loaded in time, both
passes stop on the slot grid and restart together, so the parity rule holds after the stall (review
finding R3). Fill writes only a buffer that no pass is reading.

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
head output of 0.03 needs many fraction bits. Logits beyond +-2^23 saturate. Saturation keeps the order
of the logits, so the best-matching token keeps the largest weight.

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
head is followed by all its pages, 0 to ceil(N/128) - 1. The engine accepts beats only into a free
buffer and holds ``s_axis_tready`` low otherwise. Query half and W_UV slice h mod 2 belong to head h; each
is free once head h-2 has finished with it, so the stream can run at most one head's query and W_UV ahead.

This order is required. A driver that sends three pages before a query would fill both page buffers
and then wait for a buffer that only the missing query can free. The engine checks the order instead
of hanging: a packet of the wrong kind, an unknown ``tuser`` value or ``tlast`` on the wrong beat sets
ORDER_ERROR, aborts the step, and discards every beat on the stream until software sends CLEAR.

Step time
~~~~~~~~~

The time per head has three regimes. The figures use D = 15, 4-cycle slots, and about 45 cycles of ring
and softmax latency.

============================  ==================================  ========================================
Regime                        Bound                               Cycles per head
============================  ==================================  ========================================
Resident, N below about 180   fill of W_UV and query              1,040 (1,024 + 16 beats)
Resident, about 180 to 256    compute                             about 4N + 4D + 300
Streamed, N above 256         fill of pages, W_UV and query       about 16N + 1,040
============================  ==================================  ========================================

In the resident regime a head spends 4N cycles in its logit pass, 4D more until the value pass ends,
256 in the up-projection, and about 45 for the ring and output. The shard's part of these latencies,
for the built 8 lanes, is given to the cycle in *Thrift-LDE interface*, Shard timing. The two bounds
meet where 4N + 360 = 1,040, at N = 170. A streamed head must receive 16 beats for each of its N tokens. The logit
pass then waits at every page for the fill, and those waits are counted separately, so the pass rate
(one logit every 4 cycles) does not hide them.

Floorplan
---------

The engine is a rectangle of about 2:1 with two rows of four shards on either side of a 40 um spine.
Shard positions follow the ring, so that every hop joins neighbours and the ring ends at the centre of
the spine, where the softmax sits.

==========================  ========  ========  ========  ========
Column (west to east)       0         1         2         3
==========================  ========  ========  ========  ========
Upper row                   shard 1   shard 0   shard 7   shard 6
Lower row (mirrored, MX)    shard 2   shard 3   shard 4   shard 5
==========================  ========  ========  ========  ========

Each phase pair of the scan clocks (shards p and p+4) has one shard in each row and in different
columns, which spreads the shift current. Inside a shard the six SRAMs stand in a row along the edge
away from the spine, in three mirrored pairs (page 0, page 1, W_UV) whose pin edges face a shared
channel for the read and write registers. The dot array, value array and query buffer fill the band
between the SRAMs and the spine edge, and the ring stop and control sit at the spine edge, where every
shard pin is placed. The fill stream enters on the west edge of the engine and its bus runs east along
the spine, with register stages at the west end and the centre. The output unit sits at the east end.
Clocks, resets, AHB-Lite and scan enter on the north edge near its centre. Sizes are derived from the
first synthesis in *Thrift-LDE integration notes*.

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

A core reset alone ends any step in progress: its outputs are lost, the command FIFO is emptied, and
the stream must be restarted from the first packet of a new step. A fabric reset alone clears the
registers and the FIFO but lets a running step finish; its STEP_DONE is reported after the fabric side
has left reset.
