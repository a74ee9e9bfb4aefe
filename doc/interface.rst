Thrift-LDE interface
====================

This document gives what is seen at the ports and registers of ``lde_engine`` and ``lde_shard``, with
the outcome wherever two requests meet on one address or resource. Number formats and the order of a
decode step are in *Thrift-LDE specification*.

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

Both streams follow the AXI4-Stream rules: a beat moves in a cycle with valid and ready both high,
``m_axis_tvalid`` never waits for ``m_axis_tready``, and the output data stays unchanged while valid is
high and ready is low.

Fill stream packets
~~~~~~~~~~~~~~~~~~~

======  =====  ================================================================================
tuser   Kind   Beats
======  =====  ================================================================================
1       QUERY  16: the absorbed query of one head
2       WUV    1,024: output row i of the head's W_UV in beats 16i to 16i+15
3       PAGE   16 per token: page p holds tokens 128p to min(128p+127, N-1), token by token
======  =====  ================================================================================

``tlast`` is high on exactly the last beat of each packet. The packet order of a step is given in the
specification's *Decode step* section. Beats offered while no step is active wait, with
``s_axis_tready`` low.

Registers
---------

Registers are 32 bits wide at word addresses. Only aligned word accesses (``ahb_hsize`` = 2, address
bits [1:0] zero) are accepted; a byte, halfword or misaligned access gets an ERROR response and changes
nothing. Other addresses read 0 and ignore
writes, with an OKAY response.

=======  =================  ======  ============================================================
Offset   Name               Access  Fields
=======  =================  ======  ============================================================
0x000    ID                 RO      0x4C44_4510
0x004    CONFIG             RO      [7:0] LANES, [15:8] VALUE_LAG, [23:16] command FIFO depth (4)
0x008    CTRL               RW      [0] IRQ_DONE_EN, [1] IRQ_ERROR_EN
0x00C    STATUS             RO/W1C  see below
0x010    CMD                WO      command word, pushed into the command FIFO; reads return 0
0x014    STEP_COUNT         RO      steps completed since reset, wraps at 2^32
0x018    PERF_LOGITS        RO      logits that entered the softmax in the last step
0x01C    PERF_LOGIT_CYCLES  RO      cycles of the last step's logit passes, from the first to the
                                    last logit slot of each head, less the cycles frozen at a page
0x020    PERF_FILL_WAIT     RO      cycles of the last step in which the sequencer waited for a
                                    query, W_UV slice or page to load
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
5      CMD_FULL        RO      the command FIFO is full
=====  ==============  ======  ================================================================

``ahb_irq`` is high while (STEP_DONE and IRQ_DONE_EN) or ((ORDER_ERROR or CMD_REFUSED) and
IRQ_ERROR_EN). STEP_COUNT and the PERF registers are counted in the core clock and copied to the fabric
side when a step ends, before STEP_DONE is set there, so a read during a step returns the previous
step's values. All of them read 0 after either reset.

Command word
~~~~~~~~~~~~

========  ===========  =======================================================================
Bits      Field        Meaning
========  ===========  =======================================================================
[31:28]   op           1 STEP, 2 CLEAR; other values are popped and ignored
[13:0]    N - 1        STEP: context length, 1 to 16,384 tokens
[21:14]   H - 1        STEP: number of heads, 1 to 256
========  ===========  =======================================================================

Commands run in order. A STEP that is popped while another step runs waits until that step ends.
After an order error the core pops and discards every STEP until it pops a CLEAR. Beats offered before
the CLEAR has been taken are still discarded, so software starts the next step's stream only once
STATUS.STEP_ACTIVE shows that step running. Beats offered after the last packet of a step wait for the
next step.

Where requests meet
-------------------

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
Fill into a buffer still in use             ``s_axis_tready`` stays low until the buffer is
                                            free; no beat is lost or reordered
STEP written while a step runs              queued in the command FIFO and started after it
CMD write with the FIFO full                ERROR response, CMD_REFUSED set, FIFO unchanged
CMD write while the core is in reset        ERROR response, CMD_REFUSED set
Other register access during a core reset   served normally; STATUS.CORE_RESET reads 1
W1C write in the cycle the core sets the    the set wins: the bit stays 1
same STATUS bit
Write to a read-only register               ignored, OKAY
Output stream held by the receiver          the up-projection of the next head waits until the
                                            output unit has sent the whole previous head; after a
                                            stall the stored beats leave one every other cycle
Access in the first hclk cycle after        the address phase is taken; HREADYOUT stays low in
``hresetn`` rises                           the data phase until the fabric side has left
                                            reset (one hclk cycle, two when the synchronizer's
                                            first stage is metastable), then the access completes
CMD write in the first few ns after         accepted with OKAY and then cleared with the FIFO
``rst_n`` falls                             (up to 6 ns, before the reset reaches the fabric side)
Status event at a reset                     a STEP_DONE or ORDER_ERROR in flight when either
                                            domain enters reset may be lost
Beat or command in the first clk cycle      taken as usual once ``s_axis_tready`` is high; a
after ``rst_n`` ends                        command is popped as soon as both FIFO sides are
                                            out of reset
==========================================  ===================================================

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

The spine issues at most one command per slot. A command that arrives before the previous slot has
ended starts at once and cuts the earlier slot short; the spine never does this. The weight words
arrive in token order and are queued in the shard (32 entries), one consumed per value token. A ring
hop takes two cycles: the input register and then the add into the output register.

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
