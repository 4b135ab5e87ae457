Run 3: compare array and reduction re-pipelined
===============================================

The per-pixel accumulation in the reduction was a five-operand 21-bit sum
behind a select that fanned out to 24 loads, and the compare array's
slope-times-offset products were 40x20 bits in one stage. We gave each
unit one more stage: the products are cut into 7-bit pieces of the
offset and summed in pairs, and the accumulation is a masked sum per
pixel followed by a plain two-input add. The partition latency grows from
26 to 28 cycles, which uses the two spare cycles of the 36-cycle budget.

.. list-table::
   :header-rows: 1

   * - Whole partition, synthesis at 694.4 ps
     - Before
     - After
   * - Cells (registers)
     - 124,329 (22,792)
     - 133,531 (25,253)
   * - Estimate
     - missed by 97 ps
     - met, 0 ps to spare
   * - SLVT share
     - 11.6%
     - 8.5%

The partition still has no margin in synthesis: at 674 ps the clock is
out of reach again. The least-slack paths are rd_meta into the compare
array, setup's probe-count compare and the stepper's slot base. All
random bit-exact benches of the four units pass at LANES 4, 3 and 2.
