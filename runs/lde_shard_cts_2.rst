lde_shard clock tree, SRAM taps and delayed fill gates
======================================================

.. image:: lde_shard_4_cts.png
   :width: 480

``make shard-cts`` on the 8-lane shard (45,999 cells from synthesis, 9,947 scan flops, a
183.2 x 170.6 um die), after the two attempts of ``lde_shard_cts_1.rst``. The tree is the
stock one, built with the SRAM clock pins off the clock net. Everything below is in
``cts_repair.tcl``.

SRAM clocks
-----------

We first saved the tree before repair and read the arrivals. At the fast corner the
registers that drive the SRAM pins (``read_row``, ``write_row``, ``write_data``,
``write_select`` and the request flags) are clocked at 210 to 231 ps, so a 60 ps lead puts the
SRAM pins near 150 ps. The pins are at the top of each 84 um tall SRAM, 90 to 160 um from the
tree, and every way of reaching them was timed before one was kept:

* A buffer at the pins, on a net of the tree, costs 80 to 125 ps from that net's driver. A
  BUFx4 there drives the two 25 fF clock pins with a 170 ps slew at the slow corner.
* Tapping the clock port's net or the root buffer's net directly adds 150 um of wire to it and
  moved every register of the shard 30 ps later.

Each SRAM pair now has a BUFx12 between its two clock pins at the top of the channel, fed over a
trunk by a BUFx8 that sits beside a buffer of the ungated tree. The script times every tree net
whose driver switches 30 to 130 ps before the target and keeps the one that brings the pins
nearest to it::

    cts: SRAM pair 0 tapped from delaynet_38_clk, pins at 171 ps, registers from 229 ps (fast)
    cts: SRAM pair 1 tapped from delaynet_40_clk, pins at 169 ps, registers from 231 ps (fast)
    cts: SRAM pair 2 tapped from delaynet_37_clk, pins at 172 ps, registers from 231 ps (fast)

The SRAM pins are clocked 58 to 62 ps ahead of their registers at the fast corner and about
100 ps ahead at the slow one. Their worst hold slack before repair was +55 ps at the fast corner
(``addr_in`` from ``read_row``), and repair put no hold buffer on any net into an SRAM.

Fill beat gates
---------------

After repair two endpoints still missed setup at the slow corner, the clock gates of the fill
beat buffer, whose enable is ``fill_valid`` straight from the port::

    _78212_/ENA (ICGx1_ASAP7_75t_R)      1054.26 1103.83  -49.57 (VIOLATED)
    _78211_/ENA (ICGx1_ASAP7_75t_R)      1054.50 1102.65  -48.15 (VIOLATED)

A gate is clocked one gated subtree (about 140 ps at the slow corner) ahead of its registers,
while the port's budget counts from the registers' mean arrival, so the port's 377 ps inside
budget is too short for an AND3, the gate's 66 ps setup and that lead. Repair had already sized
the port buffer and the AND3 up to SLVT. Each such gate now gets BUFx2 delays on its clock pin
until its enable meets setup with 10 ps to spare, and timing is repaired once more::

    cts: clock gate _78211_ delayed by 4 buffers, enable slack 14.4 ps
    cts: clock gate _78212_ delayed by 4 buffers, enable slack 11.5 ps
    [INFO RSZ-0046] Found 775 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1522 hold buffers.

The beat registers move later by the same amount, which their 267 fill inputs pay in hold
buffers. Registering ``fill_valid`` in ``lde_page_buf`` before it reaches a gate, as every other
port is, would remove both the delays and these buffers.

Chains within clock groups
--------------------------

The second row left 9,781 hold buffers, 8.2% of the cell area against a target of 8%. Half of
them drove scan inputs: the tree balances the clock gates' subtrees only to within about 150 ps,
and the chains, stitched along 10 um columns, hopped between subtrees at almost every flop.
``scan_stitch.tcl`` now keeps the flops of each clock gate together (105 groups), groups in the
order of their centres and each group along its own columns::

    scan_stitch: 9947 flops in 8 chains of 1243 1244, by placement in 105 clock groups
    [INFO RSZ-0046] Found 1580 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1725 hold buffers.
    cts: clock gate _78211_ delayed by 3 buffers, enable slack 12.2 ps
    cts: clock gate _78212_ delayed by 4 buffers, enable slack 25.7 ps
    [INFO RSZ-0032] Inserted 998 hold buffers.

Only 116 hold buffers now drive a scan input. The placement and tree of this run differ from
the earlier ones, and all three SRAM pairs took the root buffer's net, with pins at 140 to 162 ps
against registers from 201 ps (fast), so pair 0 leads by 39 ps instead of 60. No hold buffer
sits on an SRAM input here either.

Results
-------

Slack from a fresh session on ``4_cts.odb`` (placement parasitics, clock wires at M5):

.. list-table::
   :header-rows: 1

   * - Run
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold SS / FF (ps)
     - Hold buffers
     - SRAM pin hold before repair, FF (ps)
   * - Tap one level above the flops' leaf (``lde_shard_cts_1.rst``)
     - not read
     - not read
     - -400 after repair
     - DPL-0036
     - -400
   * - Tap on the flops' leaf (``lde_shard_cts_1.rst``)
     - not read
     - not read
     - -133, ended
     - 3,555 when ended
     - -133
   * - Own SRAM buffers, before the gate delays
     - -49.6
     - -97.7
     - +10.0 / +10.0
     - 8,259
     - +55
   * - Own SRAM buffers and gate delays
     - -7.3
     - -120.5
     - +10.0 / +10.0
     - 9,781 (713 um2, 8.2% of cell area)
     - +55
   * - Chains stitched within clock groups
     - +7.5
     - 0
     - +14.2 / +9.0
     - 2,723 (199 um2, 2.4% of cell area)
     - not read

The fresh session reads 1 ps under the 10 ps hold margin at the fast corner, because the flow's
last legalization moved cells after repair. The SRAM timing rests on the typical-only SRAM view
and is an estimate.
