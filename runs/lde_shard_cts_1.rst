lde_shard clock tree, first attempt
===================================

``make shard-cts`` on the 8-lane shard. Before the tree, the six SRAM clock pins are taken off the
clock net (``cts.tcl``), so that the tree builder does not give them a macro tree of their own.
After the tree (``cts_repair.tcl``) each SRAM goes back on the register tree, the SDC is read
again with ``::clock_tree_built`` set, so that port budgets count from the mean clock arrival, and
setup and hold are repaired at both corners.

The first attempt tapped each SRAM one buffer above the leaf net of its nearest flops, to clock it
a little ahead of its interface registers. The net one level up was a level-1 net of the tree::

    cts: u_page_buf.g_sram\[0\].u_sram.u_ram clocked from clknet_1_1__leaf_clk_regs, above leaf clknet_leaf_5_clk_regs
    ...
    final |       0 |       9 |            0 |    +5.6% | -400.366 | -24457.305 | u_page_buf.g_sram[5].u_sram.u_ram/addr_in[5]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Took 411 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
    [INFO DPL-0034] Detailed placement failed on the following 58 instances:
    [ERROR DPL-0036] Detailed placement failed.

The SRAM inputs missed hold by up to 400 ps, and the hold buffers that repair put next to the
SRAM pins could not all be legalized in the 12 um channels. The cause is the tap: a level-1 net
spans half the shard, so the SRAM clock reached the far SRAMs late rather than early.

The second attempt put each SRAM on the leaf net that clocks most of its 16 nearest flops. The
SRAM inputs still missed hold, by less::

    cts: u_page_buf.g_sram\[0\].u_sram.u_ram clocked from clknet_leaf_12_clk_regs
    ...
     1620 |       0 |    3555 |            0 |    +1.6% | -133.222 | -14898.628 | u_page_buf.g_sram[0].u_sram.u_ram/addr_in[3]
    Terminated

The process was ended from outside during hold repair, after 3,555 hold buffers, so this attempt
has no database, and the cause is not yet read from a timing report. Three SRAMs share each of
two leaves, whose buffers sit in the logic band while the clock pins are at the top of the SRAMs,
so the likely cause is an SRAM clock that arrives after its address registers' clock, where the
plan wants it about 60 ps before.
The next step is a clock buffer of its own for each SRAM pair, placed at the clock pins and
driven from the leaves' parent, with the read-address registers moved into the channels.

Not reached: setup after the tree, the port budgets on the built tree and the views from it.
