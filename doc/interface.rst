Thrift-LDE interface
====================

Software runs the engine through a small AHB-Lite register slave on hclk and feeds it through a
256-bit AXI4-Stream on clk. For each decode step it writes a STEP command, streams every head's
query, W_UV slice and pages in a fixed order, and receives eight 128-bit beats of BF16 outputs per
head on the output stream. This document gives what is seen at the ports and registers of
``lde_engine`` and of its partition ``lde_shard``. Number formats and the order of a decode step
are in *Thrift-LDE specification*.

Engine ports
------------

=======================  =====  ======  ===========================================================
Port                     Dir    Clock   Function
=======================  =====  ======  ===========================================================
``clk``                  in             core clock, 943 ps
``rst_n``                in     async   core reset, active low
``hclk``                 in             fabric clock, 2.0 ns, asynchronous to ``clk``
``hresetn``              in     async   fabric reset, active low
``ahb_hsel``             in     hclk    AHB-Lite slave select
``ahb_haddr[11:0]``      in     hclk    byte address of a word; bits [1:0] must be zero
``ahb_htrans[1:0]``      in     hclk    IDLE and BUSY are ignored, NONSEQ and SEQ start an access
``ahb_hwrite``           in     hclk    write when high
``ahb_hsize[2:0]``       in     hclk    must be 2 (word); other sizes get an ERROR response
``ahb_hburst[2:0]``      in     hclk    not used: every beat is decoded as a single access
``ahb_hprot[3:0]``       in     hclk    not used
``ahb_hwdata[31:0]``     in     hclk    write data
``ahb_hready``           in     hclk    bus ready
``ahb_hreadyout``        out    hclk    slave ready
``ahb_hresp``            out    hclk    0 OKAY, 1 ERROR (two-cycle response)
``ahb_hrdata[31:0]``     out    hclk    read data
``ahb_irq``              out    hclk    level interrupt, see CTRL
``s_axis_tvalid``        in     clk     fill stream beat valid
``s_axis_tready``        out    clk     fill stream ready
``s_axis_tdata[255:0]``  in     clk     32 FP8 values, value v in bits [8v+7:8v]
``s_axis_tuser[3:0]``    in     clk     packet kind, equal on every beat of a packet
``s_axis_tlast``         in     clk     last beat of a packet
``m_axis_tvalid``        out    clk     output beat valid
``m_axis_tready``        in     clk     output beat ready
``m_axis_tdata[127:0]``  out    clk     8 BF16 outputs, output 8b+i in bits [16i+15:16i]
``m_axis_tlast``         out    clk     last (8th) beat of a head
``scan_mode``            in     static  test mode: test clocks selected, synchronizers bypassed
``scan_en``              in     test    scan shift enable
``scan_in[7:0]``         in     scan    chain inputs, timed against scan_clk0
``scan_out[7:0]``        out    scan    chain outputs, timed against scan_clk3
``scan_clk0`` to ``3``   in             test clocks, 10 ns, a quarter period apart
=======================  =====  ======  ===========================================================

Both streams follow the AXI4-Stream rules. A beat moves in a cycle with valid and ready both high,
``m_axis_tvalid`` never waits for ``m_axis_tready``, and the output beat stays unchanged while valid is
high and ready is low, through an abort too. Only a core reset clears it (Where requests meet,
Resets).

Fill stream packets
~~~~~~~~~~~~~~~~~~~

======  =====  ================================================================================
tuser   Kind   Beats
======  =====  ================================================================================
1       QUERY  16: the absorbed query of one head
2       WUV    1,024: output row i of the head's W_UV in beats 16i to 16i+15
3       PAGE   16 per token: page p holds tokens 128p to min(128p+127, N-1), token by token
======  =====  ================================================================================

``tlast`` is high on exactly the last beat of each packet. The packet order of a step is given in
*Thrift-LDE specification*, Decode step. For example, a resident step of N = 256 and H = 2 sends
the query (16 beats) and W_UV (1,024) of head 0, pages 0 and 1 (2,048 each), and then the query and
W_UV of head 1, 6,176 beats in all. While no step runs, ``s_axis_tready`` is low and no beat is
taken, except in the error state. At most two beats offered after the last packet of a step are taken,
and they wait for the next step.

Registers
---------

Registers are 32 bits wide at word addresses. Only aligned word accesses (``ahb_hsize`` = 2, address
bits [1:0] zero) are accepted. A byte, halfword or misaligned access gets an ERROR response and
changes nothing. Other addresses read 0 and ignore writes, with an OKAY response, and so do the bits
that no table lists (CTRL [31:2] and STATUS [31:7]). An access with an OKAY response has no wait
state, unless it starts in the first cycle after a fabric reset.

=======  =================  ======  ============================================================
Offset   Name               Access  Fields
=======  =================  ======  ============================================================
0x000    ID                 RO      0x4C44_4510
0x004    CONFIG             RO      [7:0] LANES, [15:8] VALUE_LAG, [23:16] command FIFO depth,
                                    0x0004_0F08 as built (8 lanes, lag 15, depth 4)
0x008    CTRL               RW      [0] IRQ_DONE_EN, [1] IRQ_ERROR_EN
0x00C    STATUS             RO/W1C  see below
0x010    CMD                WO      command word, pushed into the command FIFO; reads return 0
0x014    STEP_COUNT         RO      steps completed since the last core reset, wraps at 2^32
0x018    PERF_LOGITS        RO      logits that entered the softmax in the last step
0x01C    PERF_LOGIT_CYCLES  RO      cycles of the last step's logit passes, from the start of the
                                    first logit slot of each head to the start of its last, less
                                    the cycles in which it waited for a page, so 8(N - 1) per head
                                    as built and 0 for N = 1
0x020    PERF_FILL_WAIT     RO      cycles of the last step in which the sequencer waited for a
                                    query, W_UV slice or page to load, page-end slots included
0x024    PERF_HEAD_CYCLES   RO      cycles of the last step, from its start to its last output beat
=======  =================  ======  ============================================================

=====  ==============  ======  ================================================================
Bit    STATUS field    Access  Meaning
=====  ==============  ======  ================================================================
0      STEP_ACTIVE     RO      a step is running in the core
1      STEP_DONE       W1C     a step has ended (its last output beat was accepted)
2      ORDER_ERROR     W1C     the fill stream broke the packet order; the step was aborted
3      CMD_REFUSED     W1C     a CMD write was refused (FIFO full or core in reset)
4      CORE_RESET      RO      the core domain is in reset
5      CMD_FULL        RO      the command FIFO is full, as the fabric side sees it
6      ERROR_STATE     RO      the core is in the error state after an order error (Command word)
=====  ==============  ======  ================================================================

``ahb_irq`` is a register that follows (STEP_DONE and IRQ_DONE_EN) or ((ORDER_ERROR or
CMD_REFUSED) and IRQ_ERROR_EN) one hclk cycle later. STEP_COUNT and the PERF registers are counted
in the core clock and copied to the fabric side when a step ends, one hclk cycle before STEP_DONE
is set there, so a read during a step returns the previous step's values. All of them read 0 after
either reset. An aborted step copies nothing.

Status timing
~~~~~~~~~~~~~

The core's status reaches the fabric side through two-flop synchronizers, and its events through the
request and acknowledge handshake of the status crossing. At the rated clocks (943 ps and 2.0 ns) each
change below happens at a rising hclk edge in the range given, counted from the event, and a read
whose data phase follows that edge returns it. The range covers every phase of the two clocks, and its
upper end allows for a synchronizer that resolves one edge late.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Event
     - Change
     - hclk edges
   * - STEP popped from the command FIFO
     - STEP_ACTIVE rises
     - 2 to 4
   * - Handshake of a step's last output beat
     - STEP_ACTIVE falls
     - 2 to 4
   * - Handshake of a step's last output beat
     - STEP_COUNT and the PERF registers copied
     - 4 to 6
   * - Handshake of a step's last output beat
     - STEP_DONE set
     - 5 to 7
   * - Beat out of order at the head of the edge buffer (Where requests meet, Fill stream)
     - ERROR_STATE rises
     - 2 to 4
   * - Beat out of order at the head of the edge buffer
     - STEP_ACTIVE falls
     - 3 to 5
   * - Beat out of order at the head of the edge buffer
     - ORDER_ERROR set
     - 5 to 7
   * - CLEAR that ends the error state popped (Command word)
     - ERROR_STATE falls
     - 2 to 4
   * - Command popped from a full FIFO
     - CMD_FULL falls
     - 2 to 3
   * - ``rst_n`` falls
     - CORE_RESET rises
     - 3 to 4
   * - ``rst_n`` rises
     - CORE_RESET falls
     - 4 to 7
   * - ``hresetn`` rises while a step runs
     - STEP_ACTIVE reads 1 again
     - 2 to 5
   * - ``hresetn`` rises while the core is in the error state
     - ERROR_STATE reads 1 again
     - 2 to 3

In the error state the core pops a command about one hclk cycle after the data phase of its write,
so when no other command waits ahead of it, ERROR_STATE reads 0 from the second to the fourth hclk
edge after the data phase of the CLEAR's write. After ``hresetn`` rises, the fabric side serves
accesses once it has left reset (Where requests meet, Resets), and STEP_ACTIVE reads 0 until the edge
above even while a step runs. ``hresetn`` clears neither CORE_RESET nor the core's error state, so
CORE_RESET and ERROR_STATE read the core's state from the first access after a fabric reset. An abort
in the last cycles of a fabric reset shows in ERROR_STATE at its own edge in the table, if that is
later.

Command word
~~~~~~~~~~~~

========  ===========  =======================================================================
Bits      Field        Meaning
========  ===========  =======================================================================
[31:28]   op           1 STEP, 2 CLEAR, other values are popped and ignored
[27:22]   reserved     ignored
[21:14]   H - 1        STEP: number of heads, 1 to 256
[13:0]    N - 1        STEP: context length, 1 to 16,384 tokens
========  ===========  =======================================================================

For example, a STEP of N = 256 tokens and H = 3 heads is 0x1000_80FF, and CLEAR is 0x2000_0000.
Commands run in order. A command written while a step runs waits in the FIFO until that step
ends.

The core numbers its error states with a two-bit count that steps at each abort and at each CLEAR
that ends an error state, so the count is odd in an error state and names which one. ERROR_STATE is
its parity. The FIFO stores each command word with a tag, the count as the fabric side sees it at
the write. An order error aborts the step and puts the core in the error state. There the core pops
and discards every command, except a CLEAR whose tag is the count of this error state, that is a
CLEAR written while ERROR_STATE read 1 for this abort. That CLEAR ends the error state. Commands
queued before the abort are therefore discarded, CLEARs among them, whenever they were written.
Outside the error state the tag is ignored and a CLEAR has no effect. Software
recovers from an order error in this order:

1. See ORDER_ERROR or ERROR_STATE in STATUS.
2. Stop the fill source. A beat it has already offered may stay on ``s_axis``, and it is taken and
   dropped.
3. Write a CLEAR.
4. Write again the STEPs that were queued behind the aborted step, since they were discarded.
5. Start the next step's stream once STATUS.STEP_ACTIVE shows that step running.

ORDER_ERROR is cleared by a W1C write at any point in this order.

Where requests meet
-------------------

The tables below give the outcome wherever two requests can meet on one register, buffer, port or
reset, or state that the order is free. A cycle is an hclk cycle on the register side and a clk
cycle on the core side.

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - W1C write to STATUS in the cycle the core sets the same bit
     - The set wins and the bit stays 1.
   * - STATUS read in the cycle a flag is set
     - The read returns the old value. The next read shows the flag.
   * - STEP_COUNT or a PERF register read while a step ends
     - The core publishes the step's counts one clk cycle after the step ends, and the fabric side
       copies all five registers in one hclk edge, one cycle before it sets STEP_DONE. A read
       returns either the old or the new value of a register, never a mix of bits. Registers read
       after STEP_DONE was seen belong to that step until the next step ends.
   * - A counter increment during a step against the copy
     - The order is free. The core counts into working registers and publishes them only when the
       step ends, so a copy never holds a partial count.
   * - CTRL write that enables an interrupt while its flag is set
     - ``ahb_irq`` rises one cycle after the write completes.
   * - W1C write that clears the last flag behind ``ahb_irq``
     - ``ahb_irq`` falls one cycle after the write completes.
   * - Write to a read-only register or an unused address
     - Ignored, OKAY.
   * - CMD write with the FIFO full
     - ERROR response, CMD_REFUSED set, FIFO unchanged. CMD_REFUSED is set at the end of the
       response's first cycle, so a STATUS read after the write shows it. With IRQ_ERROR_EN set,
       ``ahb_irq`` rises at the edge that ends the response. CMD_FULL trails a pop (Status timing), so a write made
       once CMD_FULL reads 0 is accepted.
   * - CMD write while the core is in reset
     - ERROR response, CMD_REFUSED set as for a full FIFO.
   * - Other register access while the core is in reset
     - Served normally. STATUS.CORE_RESET reads 1, and STEP_COUNT and the PERF registers read 0.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - STEP written while a step runs
     - It waits in the command FIFO and is popped in the clk cycle after the running step ends.
       Up to four commands wait.
   * - STATUS.STEP_ACTIVE between two queued steps
     - It can stay 1 from one step into the next, since the core is idle for one clk cycle only.
       Software counts steps by STEP_DONE or STEP_COUNT.
   * - STEP_ACTIVE and STEP_DONE at the end of a step
     - STEP_ACTIVE falls at least one cycle before STEP_DONE is set (Status timing), so a poll
       can see both at 0. Software waits for STEP_DONE.
   * - CLEAR written during a step
     - It waits in the FIFO behind the step. If the step ends normally, CLEAR is popped and has no
       effect. If the step is aborted by an order error, CLEAR is popped at once and discarded with
       the other commands queued before the abort, and the core stays in the error state.
   * - CLEAR written after an abort but before ERROR_STATE reads 1
     - Its tag is the count from before the abort, so it is discarded. ERROR_STATE rises before
       ORDER_ERROR is set (Status timing), so a CLEAR written after a poll has seen either ends the
       error state.
   * - Command popped in the error state
     - Discarded, unless it is a CLEAR tagged with this error state's count, which ends it.
   * - A second CLEAR written before ERROR_STATE reads 0 again
     - Its tag is the count of the error state that the first CLEAR ends. Popped while the core
       is idle, it has no effect. If it waits behind a STEP that is then aborted, it is discarded
       with the other commands queued before that abort, and the core stays in the error state.
   * - STEP_ACTIVE and ORDER_ERROR at an abort
     - STEP_ACTIVE falls two cycles before ORDER_ERROR is set, and at least one when the two
       synchronizers resolve differently. So once a poll has seen ORDER_ERROR, STEP_ACTIVE reads 1
       only for a later step.
   * - ORDER_ERROR in STATUS against the CLEAR command
     - The order is free. The W1C write clears the flag and ``ahb_irq``, and CLEAR ends the core's
       error state. Each needs its own request.
   * - A step ends and the next step's first beat is out of order
     - STEP_DONE and ORDER_ERROR are both set, and the copied counters belong to the step that
       ended.

Fill stream
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Packets for the next head while a head computes
     - Taken as soon as their buffer is free. The query half and W_UV slice of head h are free
       once head h - 2 is done with them. A query half is freed when the last logit of its head
       has reached the softmax, and a W_UV slice when the last output sum of its head has arrived. A
       streamed page is free 32 cycles after the value pass has issued its last token, and
       resident pages stay held until the step ends. Fill writes only a free buffer, so it never
       meets a pass on an SRAM.
   * - Packet for a buffer still in use
     - The engine takes at most two beats of it into its edge buffer and then holds
       ``s_axis_tready`` low until the buffer is free. No beat is lost or reordered.
   * - Beat out of order
     - A beat is checked when it reaches the head of the edge buffer, and a bad beat aborts the
       step there. A bad beat that waits behind a beat held for a busy buffer is found only when
       that beat moves on, so the abort can come well after the bad beat was taken.
   * - Beats offered while no step runs
     - None is taken, and ``s_axis_tready`` stays low. The error state is the exception below.
   * - Beats offered after the last packet of a step
     - At most two are taken, and they wait for the next step. ``s_axis_tready`` is low otherwise.
   * - Beats offered in the error state
     - ``s_axis_tready`` is high and every beat is dropped until the core pops the CLEAR that ends
       the error state. After that, ``s_axis_tready`` stays low until the next step runs. A dropped
       beat is not checked, so it never sets ORDER_ERROR again after a W1C write has cleared it.

Output stream
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Output stream held by the receiver
     - The up-projection of the next head waits until the output unit has sent the whole previous
       head. Beats leave at most one every other cycle.
   * - Order error while an output beat waits for ``m_axis_tready``
     - The step is aborted and the output unit drops the rest of its head. The waiting beat stays
       on the bus, with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until ``m_axis_tready``
       takes it. It is the aborted step's last beat, and its ``tlast`` ends no head of a later
       step. The output unit counts as busy until that beat has gone, so the next step's first
       up-projection waits for it.
   * - Outputs of an aborted step
     - The beats sent are a prefix of the step's outputs, and its length is free. Since a bad beat
       can be found late (Fill stream), a head whose outputs were already computed can still lose
       any of its beats, its last included.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Stream ports after ``rst_n`` falls
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` are low from
       the sixth clk edge after the fall (the seventh when the synchronizer's first stage resolves
       late). Beats taken before then are lost with the step.
   * - CMD write in the first cycles after ``rst_n`` falls
     - Accepted with OKAY until the third hclk edge after the fall (the fourth when the
       synchronizer resolves late), and then lost, because the reset clears the FIFO or ends the
       step that the command started.
   * - Access in the first hclk cycle after ``hresetn`` rises
     - The address phase is taken. HREADYOUT stays low in the data phase until the fabric side
       has left reset (one cycle, two when the synchronizer's first stage resolves late), and then
       the access completes.
   * - Access while ``hresetn`` is low
     - Ignored, with HREADYOUT high and an OKAY response.
   * - Beat or command in the first clk cycle after ``rst_n`` ends
     - A beat is taken once ``s_axis_tready`` is high. A command is popped as soon as both sides
       of the FIFO are out of reset, and a CMD write gets ERROR until STATUS.CORE_RESET reads 0.
   * - ``rst_n`` and ``hresetn`` together
     - Any overlap and either order of release. The FIFO and the status crossing stay in reset
       until both are released. While only ``hresetn`` is still low, the core is idle and gets no
       command. While only ``rst_n`` is still low, the fabric side serves its registers and
       refuses commands.
   * - A reset in any cycle of a FIFO pointer update
     - Both sides of the FIFO clear, so no stale entry is replayed.
   * - Status event at a reset
     - A STEP_DONE or ORDER_ERROR raised while either side of the crossing is in reset, or in
       flight when it enters reset, is lost. After ``hresetn`` alone, STEP_COUNT reads 0 until the
       next STEP_DONE, and then counts the steps since the last core reset.
   * - ``hresetn`` alone while the core is in the error state, or an order error while
       ``hresetn`` is low
     - The core stays in the error state, and the FIFO is emptied. ERROR_STATE reads 1 once the
       fabric side has left reset (Status timing), so STATUS reads 0x40, and software recovers
       with a CLEAR as after ORDER_ERROR (Command word).
   * - ``rst_n`` in the error state
     - The core reset ends the error state. ERROR_STATE reads 0 from the edge at which
       CORE_RESET rises.

Shard ports
-----------

All shard ports are synchronous to the shard's ``clk`` and registered inside the shard.

============================================  =====  ================================================
Port                                          Dir    Function
============================================  =====  ================================================
``clk``                                       in     gated clock from the spine
``rst_n``                                     in     synchronous reset, active low
``ring_first``                                in     tied high on shard 0 only, which starts each sum
``fill_valid``                                in     fill beat for this shard
``fill_target[2:0]``                          in     0, 1 page buffer; 2, 3 W_UV slice; 4, 5 query
``fill_addr[7:0]``                            in     page: {token in page[6:0], half};
                                                     W_UV: {0, output[5:0], half}; query: {0, half}
``fill_data[255:0]``                          in     beat data, shared by all shards
``cmd_valid``, ``cmd_op[3:0]``,               in     command broadcast, see below
``cmd_arg[15:0]``
``prob_valid``, ``prob_p[15:0]``,             in     weight code p' and dither word of one token
``prob_r[15:0]``
``ring_in_valid``, ``ring_in_data[31:0]``     in     ring sum from the previous shard
``ring_out_valid``, ``ring_out_data[31:0]``   out    ring sum to the next shard or the top
``busy``                                      out    a pass, up-projection or ring entry is pending
``scan_en``, ``scan_in[7:0]``,                in,    scan; ``scan_en`` also holds every SRAM disabled
``scan_out[7:0]``                             out
============================================  =====  ================================================

A page or W_UV beat with half h is written as two SRAM rows, for row groups 2h and 2h+1: page rows
4(u/2) + g of SRAM (u mod 2) for token u of the page, W_UV rows 4i + g for output i.

=====  =========  ===========================================================================
op     Command    cmd_arg
=====  =========  ===========================================================================
1      HEAD       [0] query half, [1] W_UV slice; starts a head
2      SLOT_L     slot counter c: logit pass token c
3      SLOT_V     c: value pass token c - VALUE_LAG
4      SLOT_LV    c: logit token c and value token c - VALUE_LAG
5      UPPROJ     [1] W_UV slice: requantize and run the 64 outputs
6      ABORT      end all passes, empty the weight and partial FIFOs
=====  =========  ===========================================================================

A slot command selects a token's rows by the low 8 bits of its token number alone: bit 7 picks the
page buffer, bit 0 the SRAM and bits 6:1 the rows. For a streamed head whose page 0 is in page buffer
1, the spine sends every slot argument with bit 7 inverted, which moves both passes to the other buffer
and keeps their SRAMs apart. While the logit pass waits for a page, the spine sends SLOT_V alone for
the last VALUE_LAG tokens of the page before (page-end slots).

The spine issues at most one command per slot. A command that arrives before the previous slot has
ended starts at once and cuts the earlier slot short, which the spine never does. The weight words
arrive in token order and are queued in the shard (32 entries), one consumed per value token. A ring
hop takes two cycles: the input register and then the add into the output register.

A shard does not arbitrate between a fill and a read of one SRAM, nor check the order of its
commands. The spine never fills a buffer that a pass reads and never sends a value slot before the
token's weight word, and simulation assertions report either (``lde_page_buf``,
``lde_shard_ctrl``, ``lde_seq``).

Shard timing
~~~~~~~~~~~~

The shard keeps fixed latencies, so a shard alone can be checked to the cycle. Edges below are rising
edges of ``clk``, counted from the edge that takes the command (``cmd_valid`` high), for the built
``LANES`` = 8 and its slot of 8 cycles.

=============================================  ==========================================================
Event                                          Timing
=============================================  ==========================================================
Logit partial of SLOT_L or SLOT_LV at edge C   ready at edge C + 22
Output i of UPPROJ at edge U, the head's       ready at edge max(U + 36, V + 55) + 8i; the second term
last value slot at edge V                      holds while the last value updates drain
Ring sum taken from ``ring_in`` at edge R      leaves on ``ring_out`` at edge R + 1, added to the oldest
                                               waiting partial
Weight word of token t                         taken no later than the edge before the value slot of t
Page or W_UV fill beat                         written as two rows in two cycles; beats for one shard
                                               come at least two edges apart
=============================================  ==========================================================

With ``ring_first`` high a partial leaves on ``ring_out`` at the edge at which it is ready, and
``ring_in`` is not read. Otherwise each partial waits for its ring sum, which may be taken from the
edge after the partial is ready. Up to eight partials can wait, in order, so the ring input of a shard
may fall behind its own partials by up to eight. A sum that arrives with no partial waiting, or a
ninth partial, is a protocol error. In the engine, shard k takes the sum 2k - 1 edges after its
partial is ready, so no shard holds more than two.

``ring_out_data`` keeps the last sum sent until the next one, so the ring wires between partitions
only switch with a sum. It is undefined from reset until the first sum, and an ABORT may change it
once. ``busy`` is high while a partial waits for its ring sum and low once a head's last sum has
left, until the next slot command.
