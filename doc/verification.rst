Thrift-LDE verification
=======================

The engine is verified at its ports by one self-checking testbench, ``tb/lde_engine_tb.sv``, written
from the specification and the interface document. Its expected results come from the reference model
(``model/lde_model.py``), through vectors that ``model/gen_cases.py`` writes into ``tests/cases``. The
shard is tested where it stands, as ``dut.u_shard0`` and its seven copies, and also alone by
``tb/lde_shard_tb.sv``, which drives one shard at its ports from the interface's shard timing.
Sign-off runs the bench (``signoff run ... --only bench``), the mutants and, later, gate-level
simulation and coverage. The shard's bench is an extra bench of the shard's configuration. Sign-off
runs it in the shard's coverage and mutant checks, while the shard's bench check runs the engine's
bench alone, and the engine's sign-off does not run it. A failing run of it fails the shard's coverage
check, which CI runs: with the logit latency one edge late in a copy of the bench, ``signoff run
signoff/lde_shard.toml --only coverage`` gave 'run test=first,seed=1 of lde_shard_tb does not pass'
and SIGNOFF FAIL.

Reference model
---------------

The model is the specification's integer arithmetic, written plainly in Python. ``model/test_model.py``
checks it in turn against independent references: FP8 decoding, requantization and BF16 rounding against
nearest-even searches, the softmax and value update against a floating-point softmax on random contexts
of 64 to 2,048 tokens, the two underflow cases of the review (45.06 against 44.97 in floating point, and
271 LSB against 256 for the small-latent case, within the dither's spread), flat heads, the saturation
limits of both ring formats, the stream layout, and that the committed vectors equal freshly generated
ones. A perturbation option (``--perturb dither``, ``sum`` or ``log2e``) makes it fail, which was run
once to see the checks catch a wrong constant.

Testbench runs
--------------

The bench drives the fill stream and an AHB-Lite master (hclk at 2.0 ns, asynchronous to clk), compares
every output beat and its ``tlast`` with the model, and has a watchdog in every run.

==============================================  ====================================================
Run                                             What it shows
==============================================  ====================================================
``test=workload``                               two steps back to back (N = 64, H = 4 and N = 256,
                                                H = 3) with fill running; prints logit_interval,
                                                lanes, head_cycles and fill_wait_cycles and compares
                                                the step time with the specification's regimes (R2)
``test=stream384``                              streamed contexts of 384 and 383 tokens (a short last
                                                page) over two and three heads: page waits with
                                                page-end slots, heads that start in page buffer 1,
                                                the weight queue and the release of page buffers (R3)
``test=flat``                                   flat heads with latents of 8.0 and 448 at 256 tokens
                                                and a flat streamed head of 640 tokens (R1)
``test=range``                                  saturating logits and outputs near 2^-10 (S5), a
                                                rounding case: accumulators on and beside FP8
                                                midpoints in every shard and lane group, each
                                                passed to its own output (ties to even), and a
                                                Booth case: a last p' with a Booth digit of -2,
                                                every accumulator on a rounding edge after it
``test=backpressure`` (two seeds and cases)     m_axis held low for long stretches while heads queue,
                                                fill offered into buffers still in use; on the
                                                383-token case the stream must keep running into the
                                                next head while an output is held (S3)
``test=resets`` (four passes)                   each reset alone in mid-traffic, both together, at
                                                the minimum length from random points and in each
                                                hclk cycle of a pointer update, and an access in the
                                                first cycle after each reset (R5, R6, S6); each pass
                                                after the first draws a new hclk phase
``test=orderbad``                               a page where a query is expected, and a W_UV beat
                                                first behind a queued step: ORDER_ERROR in STATUS and
                                                on ahb_irq, W1C, the drain, CLEAR and a correct step
                                                after it (S4)
``test=capture``                                the small case on the test clocks (scan_mode = 1,
                                                scan_en = 0, the four phases in step), resets acting
                                                without synchronizer delay, CMD refused in reset
``test=abort``                                  four tests, each also a run of its own name.
                                                ``abort_hold``: an order error while an output beat
                                                waits for m_axis_tready, which keeps the beat on the
                                                bus until its handshake, and nothing follows it.
                                                ``abort_queue``: CLEAR and a STEP queued behind a
                                                step that an order error aborts, with the source
                                                running on into the next head, are discarded, and
                                                the step written after CLEAR runs on its own data.
                                                ``abort_reset``: hresetn alone after or during an
                                                order error, with STATUS.ERROR_STATE set until
                                                CLEAR and a correct step after it.
                                                ``abort_stale_clear``: after an order error,
                                                CLEAR, a STEP of N = 274 and H = 2, a second
                                                CLEAR and a one-head STEP written in consecutive
                                                hclk cycles, so the second CLEAR comes before
                                                ERROR_STATE reads 0. The first STEP is aborted at
                                                the end of head 0, and the second CLEAR and the
                                                STEP behind it are discarded. ERROR_STATE stays
                                                set and STEP_ACTIVE clear while head 1 is dropped
                                                with s_axis_tready high, no output beat appears,
                                                and a CLEAR written after the abort ends the
                                                error state before a correct step
``test=scan_shift``                             clk and hclk stopped low during a step, 100 shift
                                                cycles on the four test clocks with no simulation
                                                check firing, both resets (the sink takes no beat
                                                until they end) and a correct step after
``test=fill_rate``                              streamed steps of 383 and 640 tokens with the fill
                                                back to back: no page beat waits for a buffer, a
                                                head's pages take 16N cycles at the fill port and
                                                head 0 takes 16N + 1,040, each within 40 cycles
==============================================  ====================================================

The shard's bench plays the spine for shard 5's share of three heads of 140 tokens (page 1 and both
halves of the query and W_UV buffers in use), with vectors from the model in ``tests/cases/shard``. It
sends the commands on the slot grid, now and then holding a slot up to 16 cycles longer as while a
page loads, each weight word at a random edge between its token's logit slot and the edge before its
value slot, fill beats two or more edges apart, and random data on every input whose valid is low. Every
sum is checked for its value and for the edge at which it leaves, and ``ring_out_data`` must not change
between sums.

============================  ==========================================================================
Run                           What it shows
============================  ==========================================================================
``test=first``                ``ring_first`` high: every logit at C + 22 and every output at
                              max(U + 36, V + 55) + 8i, with UPPROJ one slot after the last value slot
                              in head 0 (the drain sets the time) and four slots after it in head 1
                              (UPPROJ sets it)
``test=ring`` (two seeds)     ``ring_first`` low: the ring input held 0 to 7 partials behind for runs
                              of 12 tokens, so that up to eight partials wait, then released one an
                              edge; each sum is the saturated sum of input and partial and leaves an
                              edge after its input; inputs near both limits saturate
============================  ==========================================================================

``busy`` is checked in reset, between heads and while a partial waits for its ring sum. It was seen to
drop for one cycle while a logit left the dot array with no slot running (a held slot), so the bench
does not judge it between a command and its partial. The spine reads ``busy`` only to keep the root
gates open after a step, when every partial has left.

The page-SRAM conflict of R3 is an assertion in ``lde_page_buf``, and the value-pass lag is an
assertion in ``lde_seq``: a value slot for a token whose weight has not been broadcast fires it. Both
were seen to fire on a broken copy of the design (a fill into a buffer being read, and a lag of 13).
Every simulation check of the engine and the shard (``lde_seq``, ``lde_shard``, ``lde_page_buf`` and
``lde_shard_ctrl``) starts with the first reset and is turned off by a scan shift edge (``scan_en``
high) until the next reset. Shift leaves the state arbitrary, and both resets are applied after the
return to function.

Other checks
------------

``make lanes-check`` elaborates the shard with LANES = 12 and passes only if elaboration fails with the
package's message (R4). It was seen to fail when given LANES = 16.

``make reset-xsim`` runs the four-state reset simulation in Icarus (``tests/xsim``). Every register
starts at X, both clocks run, and both resets are applied once at their minimum length. It passes when
every control output is known from the first clock edge after release and holds its reset value, and
every shard's and top unit's reset was seen low on a clean edge of its gated clock (R5). It was seen to
fail with a 2-cycle reset, with the root gates forced closed, and with the reset-time gate opening
removed. The engine then stays idle, and every root gated clock (eight shards, fill distributor,
softmax, output unit) must stay still from the seventh clk edge after the release, since the gates
close one cycle after the reset has passed the two synchronizer stages and the three pipeline stages.
The last gated edge comes at the fifth. This part was seen to fail with shard 5's gate forced open
(``+gate_held_open``, 97 edges) and on copies of ``lde_clock_ctrl`` with the shard gates' or the unit
gates' test enable tied to 1 (98 edges on each gated clock). The simulation looks inside the engine,
which sign-off's bench may not, and it runs on the RTL only.

``make scan-chains scan-sim`` traces every scan chain of both levels on their databases and then
shifts through each chain of the netlists written from them (``tb/scan/lde_scan_tb.sv``): the shard
alone in Icarus and in Verilator, and the engine with its eight shards in Verilator, on the four test
clocks a quarter period apart. Every chain is first flushed with zeros and then loaded with a
pseudo-random pattern of its own. A chain passes when its output shows the length and inversion of
its description, every bit of the pattern in order and no unknown. At the engine this covers the
top's own segment, the three lockup latches and the chains of all eight shards. The engine's last 32
shifts are dumped for the shift IR analysis.

Verilator builds the engine with ``lde_shard`` as a hierarchical block, verilated and compiled once
and instantiated eight times, since a single model of the eight copies took about 90 minutes and
9 GB to build. A hierarchical block is not traced, so ``u_shard0`` is given a renamed copy of the
shard's netlist that stays in the top model and in the dump. Taps, fill and decap cells have no
signal pin and are left out of the netlists. The check was seen to fail at the engine when the scan
inputs of two shard flops on different chains were exchanged in the shard's netlist (chain 0
position 100 and chain 3 position 90, so chains 0 and 3 failed in length and contents), and when a
chain was described one flop longer than it is (``lde_engine_scan_sim_1``).

Power reports
-------------

``make power-reports`` reports the specification's IR-drop and idle-power targets for both
workloads at 1.25 times their power, at both levels. Sign-off's own power and IR checks run the
decode window at its own power only. The decode workload is the peak window of ``test=workload``
on the netlists, as ``make idle-power`` dumps it, with every SRAM at 4 mW. The shift workload is
the last 32 shifts of the engine's shift simulation (``make scan-sim-engine``), with every SRAM at
0.5 mW. ``scripts/workload_ir.tcl`` gives every cell its power at the typical corner from the
activity of its nets and solves the shard's grid first, fed where the engine's M7 straps cross
its M6 straps. It then solves the engine's grid, fed at the bump pads, with each shard as a macro
that carries the shard's power. The idle window of the same testbench run gives the idle power
(``scripts/idle_power.tcl``), and ``make report-targets`` on the same databases gives the gated
flops. ``scripts/power_report.py`` writes a report for each workload under ``build/power/reports``,
and an excerpt and the engine's drop map of each to ``runs/`` (``power_decode.txt`` and
``power_decode_ir.png``, and the same for shift).

Each level's worst drop is judged against its share of the 3% (0.5% in a shard, 2.5% in the
engine's grid), and the two worst drops of a rail, added, against 3%. The idle power is judged
against the decode workload's full load. The shift report shows it against the shift load for
comparison only. Figures that rest on the SRAM estimate or on the shard's abstract are marked as
estimates in the excerpts.

The target fails when a dump is missing or covers less than 95% of a level's nets, when a tool
session stops, when a figure or report line is missing or cannot be read, when a report is of
another database than the one given, and when a limit is looser than the specification's. It was
seen to fail on a dump that does not exist (``FLW-0981`` in the shard's session), on the engine's
decode figures with one line cut short ('drop_VSS unreadable'), on figures of another database
and on an idle limit of 0.2.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, for each level. The first
engine draw caught 24 of the 30 and passed the control draw. The survivors got the tests above (the
383-token stream, the queued order error, the capture run, the rounding case), after which 27 to 28 of
30 were caught, and 20 of 20 in control logic, depending on the value array's revision.

The shard's draw (default seed) once left a survivor in the value array's arithmetic: in lane 7, bit 7
of the accumulator read as 0 in the row of Booth digit 1, when that digit of p' is 2 or -2. That row
then changes the product sum by 2^10, which moves an update by one accumulator LSB at most, and only
when the sum lies near a multiple of 2^(11 + exponent). A random context seldom does that, and even
then the requantized latent rarely changes. The Booth case in ``test=range`` does both in every
accumulator. Nine tokens with equal logits give token 8 a p' of 1/9 (code 0x2638, digit 1 of its
fraction is -2), every accumulator has bit 7 set before token 8, and the model picks token 8's latent
so that 2^10 less in the sum moves the FP8 result by one code. ``model/gen_cases.py`` checks that each
of the 512 latents changes under that fault, and the shard's draw catches the mutant in ``test=range``.

The present figures come from these runs. Before is the state of commit eecf113, with each run given
its own ``--out`` folder, and after adds the shard's bench. The RTL and the engine's bench are the same
in both.

.. code-block:: sh

   signoff run signoff/lde_engine.toml --only bench,mutants --out build/checks/mut_engine -j 4
   signoff run signoff/lde_shard.toml --only bench,mutants --out build/checks/mut_shard -j 4

======================  ===============  ===============  ==================================
Draw                    Before           After            Survivors after
======================  ===============  ===============  ==================================
engine, all modules     27 of 30         27 of 30         8, 19, 31
engine, control logic   20 of 20         20 of 20         none
shard, all modules      28 of 30         30 of 30         none
shard, control logic    19 of 20         20 of 20         none
======================  ===============  ===============  ==================================

The shard's survivors before were mutants 24, 26 and 109. Mutant 24 drops ``requant_req`` from the
start condition of requantization, so requantization starts one cycle later with the same data. It
shows only where UPPROJ sets the output time, not where the drain of the last value updates sets it,
and the engine's bench judges the head time within a tolerance. The interface now states both
latencies, and ``test=first`` fails on the mutant with head 1's outputs one edge late. Mutants 26 (bit 14 of a partial inverted as it is written
into one entry of the ring stop's partial FIFO) and 109 (entry 2 of that FIFO loaded in every cycle)
need more partials waiting than the engine ever holds: a shard holds its partial for 2k + 1 cycles, 15
in shard 7, so no more than two wait. ``test=ring`` holds the ring input up to seven partials behind
and catches both. Extra benches do not count at a release, where the engine's bench alone binds (28 of
30 and 19 of 20 in this draw, above the bars).

On the RTL of commit f989fee (``signoff run signoff/lde_engine.toml --only
lock,design,bench,coverage,mutants``) the engine's draws catch 27 of 30 and 20 of 20 again. The same
three faults survive, numbered 7, 19 and 31 in that draw, since the changed design moved the
numbering by one.

The engine's three survivors stay, because none of them changes what the engine's ports show and the
draw runs only the engine's bench:

- Mutant 8 loads shard 0's ``ring_out_data`` in every cycle (``take`` stuck at 1 as its enable). No
  specified behaviour is broken: with ``ring_first`` high a partial leaves in the cycle after it is
  written, so the register only reloads the sum it holds. In a shard without ``ring_first`` the same
  fault changes ``ring_out_data`` between sums, which ``test=ring`` of the shard's bench catches (seen
  on a copy with the fault in the ring stop, while ``test=first`` passed on it).
- Mutant 19 ties the test enable of shard 1's root clock gate to 1, so that gate never closes. This
  breaks the closing of the root gates when the engine is idle (*Thrift-LDE specification*, Clocks and
  modes), which changes nothing at the engine's ports. The four-state reset simulation checks it
  (``make reset-xsim``, see above); sign-off's mutant run does not include that simulation.
- Mutant 31 holds shard 4's ``value_idle`` at 1. No specified behaviour is broken: with UPPROJ at least
  a slot after the last value slot, as the interface requires, the value array waits for its own
  pipeline before it requantizes. The shard's bench passes on a copy with this fault.

Timing exceptions
-----------------

Every exception in ``constraints/`` has its reason beside it. Those between clocks (the clk and hclk
crossings, ``scan_in`` to the fabric domain's scan inputs, ``scan_en`` to the later shift phases)
need no proof beyond that reason. Three lie inside one clock, in the engine's functional mode. A
fourth, a false setup path through the scan flops' SI pins, was removed after the routed engine of
``lde_engine_route_2`` showed that it matched no path: with ``scan_en`` held at 0 by case analysis, no
arc through a scan input is timed in this mode.

- ``set_false_path -setup -through`` the lockup latches' outputs. A lockup latch drives only the
  next shard's ``scan_in`` port, which reaches only the scan inputs of that shard's first flops in
  each chain, and in this mode every scan flop's scan-enable is 0, so no value on a scan input is
  captured. The RTL (``lde_engine``, ``g_chain``) connects each latch's output to the next shard's
  ``scan_in`` alone, and ``make scan-chains`` traces every chain of the engine through its three
  latches on the layout (it fails on a phase change without a latch or a latch off the launching
  phase). The latches' setup is timed in the shift mode, at 10 ns, and their hold in every mode.
- ``set_false_path -setup -to`` the shards' ``scan_in`` pins. The RTL (``lde_engine``) joins
  ``u_shard0`` to ``u_shard3``'s ``scan_out`` to ``u_shard4`` to ``u_shard7``'s ``scan_in`` directly,
  and the other shards' ``scan_in`` to a lockup latch or the top's own segment. Inside a shard,
  ``scan_in`` is unread in the RTL and ``scripts/scan_stitch.tcl`` joins each bit to the scan input
  of its chain's first flop alone, so with ``scan_en`` at 0 no value on it is captured. The shift
  mode times the hop at 10 ns, and hold is timed in every mode.
- ``set_false_path -hold`` from ``rst_n`` and ``hresetn``. In this mode each reaches the first
  stage of a two-flop synchronizer (the bypass for scan mode is deselected by ``scan_mode`` = 0;
  sign-off's crossing check reads the synchronizer's structure), where an arrival at any time is
  resolved by the second stage; the ports keep a one-period bound on setup. ``hresetn`` also clears
  the AHB-Lite data-phase flag (``u_ahb_regs.data_phase``) directly, so that an access started
  right after the release is held rather than lost. That path needs no hold check either. The
  master is idle when ``hresetn`` rises, so on the edge that may or may not see the release the
  flag takes 0 both ways, and the first access after it waits with HREADYOUT low until the
  synchronized reset ends (*Thrift-LDE interface*, Where requests meet, Resets). At the assertion
  an early or late arrival only moves the clear by one edge while the bus is in reset. The sign-off
  configuration lists this path as a crossing with the same reason.
  The implementation constraints (``constraints/lde_engine.flow.sdc``) keep this exception out.
  There each path from ``rst_n`` and ``hresetn`` gets a minimum delay of 200 ps of its own
  (``set_min_delay -ignore_clock_latency``) beside the one-period bound on setup, so that the flow
  repairs the hold that the test modes time, where the tester drives both resets on
  ``scan_clk0``. ``rst_n`` missed that hold check by 100.7 ps at SS in ``lde_engine_signoff_3``
  while the flow held it false. A hold check against the mean register of the clock, as the
  AHB-Lite inputs have, would also move the setup bound to that register's clock arrival (setup
  -176 ps at the clock tree in ``lde_engine_cts_5``).

Flat timing
-----------

``scripts/flat_timing.tcl`` (``make flat-timing``) times both netlists together, every copy of the
shard with its own parasitics, one OpenSTA session for each mode and corner. It reads the engine's
mode constraints as written, with one translation: an exception ``-to`` pins that are all
hierarchical in the flat netlist (the shards' ``scan_in``, endpoints at the engine's own level,
where the shard is a macro) is applied ``-through`` them, which selects the same paths. Any warning
while the constraints are read fails the session. Until this was added, OpenSTA dropped that false
path with a warning (1551, 'not a valid endpoint') and the script let it pass, so the worst
functional setup path of ``lde_engine_flat_3`` (-121 ps) was a scan hop that the constraints declare
false. The check was seen to fail on a copy of the functional constraints with one more exception
``-to`` a shard's ``scan_in`` pin (``set_multicycle_path``, which is not translated): 'does not apply
as written: Warning 1551', FAIL. On the netlists of ``lde_engine_route_4`` with ideal clocks and no
parasitics (a development run), the translated constraints read without a warning.
