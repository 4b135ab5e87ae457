Run 6: first mutant draw on the top's bench
===========================================

Once all twelve bench runs passed, the sign-off command's mutant check
ran on the top's configuration (6 threads, 1,364 s). It met both bars,
so mutants join CI from here. Seven mutants survived and need better
tests. The reasons below are read from the bench's stimulus and have not
been confirmed by a run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Likely reason, not yet confirmed
   * - 3
     - pcf_tap.sv:64, TMS stuck at 1 in Exit1-DR
     - the TAP driver never visits Pause-DR
   * - 5
     - pcf_setup.sv:341, bit 8 of one reciprocal table entry
     - no quad hits that determinant range
   * - 7
     - pcf_compare.sv:64, zref1[9] stuck at 1 in u_part1
     - bit 9 of the fixed receiver depth is below the compare's margin in
       the bench's depth maps
   * - 10
     - pcf_regs.sv:89, read-address bit 1 of the counter carry select
     - counters are read before their byte carries matter
   * - 98
     - pcf_regs.sv:118, counter read-back top-byte carry
     - counts stay under 2^24 in every run
   * - 100
     - pcf_setup.sv:302, leading-one position of the determinant
     - no determinant magnitude reaches bit 14 with that pattern
   * - 109
     - pcf_mbist.sv:112, March element end address
     - a wrong end address still covers the flipped address used
