lde_shard first synthesis
=========================

The shard was synthesized at the slow corner (WC), flat, with the adder map off, ``-noabc`` for
Yosys's own pass and LVT, RVT and SLVT cells, and with clock gates inferred ahead of flop mapping
(``clockgate``, four flops at least). The plan estimated 27,000 cells and about 3,900 um2 of
standard cells.

Both lane counts were built from the same RTL, with only ``LANES`` changed in ``lde_pkg``:

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - SRAM area (um2)
   * - 16
     - 71,343
     - 11,226
     - 92
     - 9,918
     - 8,256
   * - 8
     - 45,682
     - 9,021
     - 100
     - 6,651
     - 8,256

From ``synth_stat.txt`` of the two runs::

    LANES=16   71343 1.82E+04 cells      11226 3.27E+03   DFFHQNx1_ASAP7_75t_L
    LANES=8    45682 1.49E+04 cells       9021 2.63E+03   DFFHQNx1_ASAP7_75t_L

Neither count is near the estimate. The flops explain most of it: at 16 lanes the value array
alone holds 6,594 of them (accumulators 1,536, the pair FIFO 1,024 as flops, and 3,300 in the
pipeline of the carry-save tree and rescale stages), the page buffer 1,805 and the query buffer
1,025. Scan flops (SDFHx1, 0.36 um2 against 0.29 um2) take the cell area at 16 lanes to 10,736 um2
and the shard to 200.4 x 187.9 um at 53%, against 165 x 148 um in the plan.

Both counts lie under the sign-off ceiling (1.5 times the limit file's 54,000). Eight lanes fit
the plan better: 36% fewer cells, a 181 x 168 um shard and a 760 x 380 um engine, at one logit
every 8 cycles, which still meets logit_interval * lanes <= 64. The RTL now sets LANES = 8, and
the placement runs after this one use it.
