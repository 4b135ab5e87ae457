Runs
====

Every run that decided something, in order. Times are ps at SS (0.63 V,
100 C) with 5% OCV and the setup uncertainty, and areas are standard-cell
area without macros unless a row says otherwise. A dash means the stage
did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS (ns)
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - pcf_part
     - synthesis
     - -375 (estimate)
     - -
     - -
     - -
     - -
     - 22,468 with banks
     - trial_synthesis.rst
   * - 1
     - pcf_top
     - synthesis
     - -92 (estimate)
     - -
     - -
     - -
     - -
     - 16,403 with macros
     - trial_synthesis.rst
   * - 2
     - pcf_part
     - clock tree
     - -262
     - -2,761 (placed)
     - +0.8
     - 0
     - -
     - 25,898 (placed)
     - first_placement.rst
   * - 2
     - pcf_top
     - placement
     - -393
     - -1,094
     - -12.6
     - 0
     - -
     - 187,358 with partitions
     - first_placement.rst
   * - 3
     - pcf_part
     - synthesis
     - 0 (estimate)
     - -
     - -
     - -
     - -
     - -
     - partition_repipeline.rst
   * - 4
     - pcf_part
     - global route
     - -108.6
     - -157.0
     - +0.8
     - 0
     - -
     - 28,024 (clock tree)
     - scan_timing_grt.rst
   * - 4
     - pcf_top
     - global route
     - -181.0
     - -113.8
     - +0.9
     - 0
     - -
     - -
     - scan_timing_grt.rst
   * - 5
     - pcf_part
     - global route
     - -108.6
     - -157.0
     - +0.8
     - 0
     - -
     - -
     - ci_check.rst
   * - 5
     - pcf_top
     - global route
     - -416.0
     - -259.2
     - +0.8
     - 0
     - -
     - 202,864 with partitions
     - ci_check.rst
   * - 6
     - pcf_top
     - mutants (RTL)
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants_first.rst
   * - 7
     - pcf_part
     - synthesis
     - -291 (estimate)
     - -
     - -
     - -
     - -
     - 24,115
     - partition_rtl_timing.rst
   * - 8
     - pcf_top
     - mutants and coverage (RTL)
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants_second.rst
   * - 9
     - pcf_part
     - final round
     - -58.2
     - -
     - -4.3
     - 0
     - 0
     - 22,696 (placed)
     - routed_levels.rst
   * - 9
     - pcf_top
     - final round
     - -123.8
     - -
     - +5.0
     - 0
     - 0
     - -
     - routed_levels.rst
   * - 10
     - pcf_part
     - final round
     - -14.6
     - -
     - +5.5
     - 0
     - 0
     - -
     - routed_levels.rst
   * - 10
     - pcf_top
     - detailed route
     - -110.6
     - -
     - -15.3
     - 0
     - 0
     - -
     - routed_levels.rst
   * - 11
     - pcf_part
     - final round
     - +2.2
     - 0
     - +10.0
     - 0
     - 0
     - 23,872
     - routed_levels.rst
   * - 11
     - pcf_top
     - final round
     - -37.2
     - -0.51
     - +0.5
     - 0
     - 0
     - 10,270
     - routed_levels.rst
   * - 14
     - pcf_top
     - final round (CI)
     - -88.2
     - -2.61
     - +4.0
     - 0
     - 0
     - 9,984
     - routed_levels.rst
   * - 15
     - pcf_part
     - final round (clean build folder)
     - +2.2
     - 0
     - +10.0
     - 0
     - 0
     - 23,872
     - routed_15.rst
   * - 15
     - pcf_top
     - final round
     - -145.1
     - -66.5
     - +4.0
     - 0
     - 0
     - 11,616
     - routed_15.rst
   * - 16
     - pcf_top
     - final round (L2 pin stage)
     - -39.7
     - -4.2
     - +4.8
     - 0
     - 0
     - 11,600
     - routed_15.rst
   * - 17
     - pcf_part
     - whole sign-off run (run 15 layout)
     - pass
     - -
     - pass
     - 0
     - 0
     - -
     - signoff_full.rst
   * - 18
     - pcf_top
     - sign-off but DRC (run 16 layout)
     - -46.0
     - -3.83
     - -
     - 0
     - not run
     - -
     - signoff_full.rst
   * - 19
     - pcf_top
     - final (new grid, fab_clk delay at SS)
     - -108.7
     - -36.9
     - +5.1
     - 0
     - 0
     - -
     - top_grid_clocks.rst
   * - 20
     - pcf_top
     - final (small-macro straps, delay on both corners, trst_n)
     - -97.3
     - -17.5
     - +3.1
     - 0
     - 0
     - 10,357
     - top_grid_clocks.rst
   * - 21
     - pcf_part
     - sign-off: gatesim and constraint audits (run 15 layout)
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff_run22.rst
   * - 22
     - pcf_top
     - whole sign-off run (run 20 layout)
     - -100.7
     - -
     - -129.4 (shift)
     - 0
     - 0 (620 windows)
     - 10,363
     - signoff_run22.rst
   * - 23
     - pcf_part
     - mutants (RTL), hand-made
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants_third.rst
   * - 24
     - pcf_top
     - testbench (RTL), edges run and the L2 model
     - -
     - -
     - -
     - -
     - -
     - -
     - bench_edges_l2_latency.rst
   * - 25
     - pcf_top
     - testbench (RTL), invalidate with the L2 pin stage
     - -
     - -
     - -
     - -
     - -
     - -
     - bench_copy_chances.rst
   * - 26
     - pcf_top
     - final (shift hold checks in the flow SDC, not kept)
     - -148.4
     - -20.6
     - +0.7
     - 0
     - 0
     - -
     - top_grid_clocks.rst
   * - 27
     - pcf_top
     - final (L2 pin stage)
     - -65.7
     - -2.4
     - +4.6
     - 0
     - 0
     - 10,465
     - top_grid_clocks.rst
   * - 28
     - pcf_part
     - final (fixed outline, new machine)
     - +5.0
     - 0
     - +9.5
     - 0
     - 0
     - -
     - closure_28_36.rst
   * - 28
     - pcf_top
     - final (fixed outline)
     - -71.7
     - -4.7
     - +0.4
     - 0
     - 0
     - -
     - closure_28_36.rst
   * - 29
     - pcf_top
     - final (shift constraints, no fab_clk root delay)
     - -32.4
     - -1.7
     - +0.8
     - 0
     - 0
     - -
     - closure_28_36.rst
   * - 30
     - pcf_part
     - final (M5 every 2.16 um, SLVT recovery)
     - +0.7
     - 0
     - +10.0
     - 0
     - 0
     - 23,971
     - closure_28_36.rst
   * - 30
     - pcf_top
     - final (on run 30's partition)
     - -101.9
     - -18.7
     - +1.5
     - 0
     - 0
     - -
     - closure_28_36.rst
   * - 31
     - pcf_top
     - final (M7 over the small macros)
     - -71.6
     - -11.0
     - +6.5
     - 0
     - 0
     - -
     - closure_28_36.rst
   * - 32
     - pcf_top
     - final (tree without skew on purpose)
     - -50.6
     - -2.8
     - +0.5
     - 0
     - 0
     - -
     - closure_28_36.rst
   * - 33
     - pcf_part
     - final (setup touch-up, 5 ps)
     - +4.8
     - 0
     - +10.0
     - 0
     - 0
     - 23,971
     - closure_28_36.rst
   * - 34
     - pcf_top
     - final (on run 33's partition)
     - -141.0
     - -10.2
     - +5.5
     - 0
     - 0
     - -
     - closure_28_36.rst
   * - 35
     - pcf_part
     - final (touch-up margin 12 ps)
     - +4.6
     - 0
     - +10.0
     - 0
     - 0
     - 23,971
     - closure_28_36.rst
   * - 36
     - pcf_top
     - final (on run 35's partition)
     - -68.2
     - -1.3
     - +5.0
     - 0
     - 0
     - 10,364
     - closure_28_36.rst
   * - 37
     - pcf_part
     - whole sign-off run (run 33 layout)
     - -0.7
     - -
     - +9.7
     - 0
     - 0 (clean)
     - -
     - closure_28_36.rst
   * - 38
     - pcf_part
     - whole sign-off run (run 35 layout)
     - +5.5
     - -
     - +9.7
     - 0
     - 0 (clean)
     - -
     - closure_28_36.rst
   * - 39
     - pcf_top
     - sign-off run without DRC, mutants or the bench (run 36 layout)
     - -59.5
     - -0.8
     - +5.4
     - 0
     - -
     - -
     - closure_28_36.rst
   * - 40
     - pcf_top
     - sign-off levels check (run 36 layout), after run 38 was recorded
     - -
     - -
     - -
     - -
     - -
     - -
     - closure_28_36.rst
   * - 41
     - pcf_top
     - global route (wide rules for late nets, run 36's tree)
     - -91.2
     - -26.2
     - -
     - 0
     - -
     - -
     - closure_41_62.rst
   * - 42
     - pcf_top
     - global route (low area price, run 36's tree)
     - -96.0
     - -21.5
     - -
     - 0
     - -
     - -
     - closure_41_62.rst
   * - 43
     - pcf_top
     - final (nets over 150 um on M4 to M7)
     - -37.9
     - -0.3
     - +5.2
     - 0
     - -
     - -
     - closure_41_62.rst
   * - 44
     - pcf_top
     - final (run 43 routed, final round shortens late nets)
     - -24.1
     - -0.2
     - +4.2
     - 0
     - -
     - -
     - closure_41_62.rst
   * - 45
     - pcf_top
     - routed (M6 and M7 for nets over 250 um)
     - -132.7
     - -46.9
     - -
     - 0
     - -
     - -
     - closure_41_62.rst
   * - 46
     - pcf_top
     - routed (run 43, low area price from placement)
     - -120.9
     - -43.0
     - -
     - 0
     - -
     - -
     - closure_41_62.rst
   * - 47
     - pcf_top
     - final (run 43, wide rules at global route)
     - -91.5
     - -14.0
     - +3.2
     - 0
     - -
     - -
     - closure_41_62.rst
   * - 48
     - pcf_top
     - final (100 um threshold)
     - -132.7
     - -31.8
     - +5.1
     - 0
     - -
     - -
     - closure_41_62.rst
   * - 49
     - pcf_top
     - final (ties and clocks left out, run 44's final round)
     - -47.7
     - -0.95
     - +5.1
     - 0
     - -
     - -
     - closure_41_62.rst
   * - 50
     - pcf_top
     - final (result-queue regions)
     - -33.3
     - -3.3
     - +3.8
     - 0
     - -
     - -
     - closure_41_62.rst
   * - 51
     - pcf_top
     - routed (placer's reset register copies), stopped
     - -136.3
     - -37.2
     - -
     - 0
     - -
     - -
     - closure_41_62.rst
   * - 52
     - pcf_top
     - final (run 50 from commit 47f5334, 8 threads)
     - -33.3
     - -3.3
     - +3.8
     - 0
     - 0
     - -
     - closure_41_62.rst
   * - 53
     - pcf_top
     - sign-off drc, lvs, antenna (run 36 layout)
     - -
     - -
     - -
     - -
     - 0 (clean)
     - -
     - closure_41_62.rst
   * - 54
     - pcf_top
     - sign-off slack (run 52 layout)
     - -28.2
     - -1.6
     - -5.6
     - -
     - -
     - -
     - closure_41_62.rst
   * - 55
     - pcf_top
     - final (partition clock pins moved later, commit cfc8bed)
     - -14.5
     - -0.2
     - +2.6
     - 0
     - 0
     - -
     - closure_41_62.rst
   * - 56
     - pcf_top
     - sign-off slack (run 55 layout)
     - -7.4
     - -0.02
     - -7.2
     - -
     - -
     - -
     - closure_41_62.rst
   * - 57
     - pcf_top
     - final (inputs' hold with 12 ps more in hand, commit 3ecde61)
     - -40.5
     - -3.3
     - -0.6
     - 0
     - 0
     - -
     - closure_41_62.rst
   * - 58
     - pcf_top
     - sign-off slack (run 57 layout)
     - -28.0
     - -1.1
     - +1.7
     - -
     - -
     - -
     - closure_41_62.rst
   * - 59
     - pcf_part
     - whole sign-off run (run 35 layout), ended by the memory limit
     - -
     - -
     - -
     - -
     - -
     - -
     - closure_41_62.rst
   * - 60
     - pcf_top
     - whole sign-off run (run 57 layout)
     - -28.0
     - -1.1
     - +1.7
     - 0
     - 0 (clean)
     - -
     - closure_41_62.rst
   * - 61
     - pcf_part
     - whole sign-off run (run 35 layout), ended by the memory limit
     - -
     - -
     - -
     - -
     - -
     - -
     - closure_41_62.rst
   * - 62
     - pcf_top
     - whole sign-off run (run 57 layout, commit 7917695)
     - -28.0
     - -1.1
     - +1.7
     - 0
     - 0 (clean)
     - -
     - closure_41_62.rst
   * - 63
     - pcf_part
     - whole sign-off run (run 35 layout, commit 7917695)
     - +5.5
     - -
     - +9.7
     - 0
     - 0 (clean)
     - -
     - closure_41_62.rst
   * - 64
     - pcf_top
     - sign-off power and ir alone (run 57 layout)
     - -
     - -
     - -
     - -
     - -
     - -
     - closure_64_84.rst
   * - 69
     - pcf_top
     - final round without the input hold margin; sign-off slack
     - -7.4 (sign-off)
     - -0.02
     - -7.2 (sign-off)
     - 0
     - 0
     - -
     - closure_64_84.rst
   * - 71
     - pcf_top
     - final round, SLVT L2 return data registers; sign-off slack
     - -19.1 (sign-off)
     - -0.37
     - +1.7 (sign-off)
     - 0
     - 0
     - -
     - closure_64_84.rst
   * - 77
     - pcf_top
     - final round, L2 return delay cells padded again with buffers; sign-off slack
     - -15.1 (sign-off)
     - -0.46
     - +0.5 (sign-off)
     - 0
     - 0
     - -
     - closure_64_84.rst
   * - 79
     - pcf_top
     - final round, L2 return paths padded with SLVT buffers; sign-off slack
     - -7.1 (sign-off)
     - -0.03
     - +4.2 (sign-off)
     - 0
     - 0
     - -
     - closure_64_84.rst
   * - 82
     - pcf_top
     - final round as run 79 with 8 ps of input hold margin (commit 09bc485); sign-off slack
     - -17.4 (flow), -10.4 (sign-off)
     - -0.09 (flow), -0.02 (sign-off)
     - +2.6 (flow), +1.4 (sign-off)
     - 0
     - 0 (clean)
     - -
     - closure_64_84.rst
   * - 83
     - pcf_top
     - whole sign-off run (run 82 layout, commit 09bc485)
     - -10.4
     - -0.02
     - +1.4
     - 0
     - 0 (clean)
     - -
     - closure_64_84.rst
   * - 84
     - pcf_part
     - whole sign-off run (run 35 layout, commit 09bc485)
     - +5.5
     - -
     - +9.7
     - 0
     - 0 (clean)
     - -
     - closure_64_84.rst
   * - 85
     - pcf_top
     - sign-off IR check alone (run 82 layout, commit 8fe2b45)
     - -
     - -
     - -
     - -
     - -
     - -
     - closure_85_91.rst
   * - 86
     - pcf_top
     - final round as run 82 with late delay cells made buffers; sign-off
       slack
     - -13.3 (flow), +0.3 (sign-off)
     - -0.04 (flow), 0 (sign-off)
     - +2.6 (flow), +2.1 (sign-off)
     - 0
     - 0 (clean)
     - -
     - closure_85_91.rst
   * - 87
     - pcf_top
     - run 86 with 88 registers clocked a buffer earlier; sign-off slack
     - -14.9 (flow), -7.2 (sign-off)
     - -0.10 (flow), -0.01 (sign-off)
     - +2.0 (flow), +1.3 (sign-off)
     - 0
     - 0 (clean)
     - -
     - closure_85_91.rst
   * - 88
     - pcf_top
     - run 86 rebuilt (commit 2a7f7c1)
     - -13.3
     - -0.04
     - +2.6
     - 0
     - 0 (clean)
     - 11,043
     - closure_85_91.rst
   * - 89
     - pcf_top
     - whole sign-off run (run 88 layout, commit 6776b45)
     - +0.3
     - 0
     - +2.1
     - 0
     - 0 (clean)
     - 11,043
     - closure_85_91.rst
   * - 90
     - pcf_part
     - whole sign-off run (run 35 layout, commit 6776b45)
     - +5.5
     - -
     - +9.7
     - 0
     - 0 (clean)
     - -
     - closure_85_91.rst
   * - 91
     - pcf_top
     - run 88 with the result and L2 request outputs' budgets 40 ps
       shorter in the final round; sign-off slack and flat timing
     - -21.3 (flow), -11.7 (sign-off), -21.3 (flat)
     - -0.08 (flow), -0.03 (sign-off)
     - +2.1 (flow), +1.3 (sign-off)
     - 0
     - 0 (clean)
     - -
     - closure_85_91.rst
   * - 92
     - pcf_top
     - sign-off IR check alone (run 88 layout, commit 4dd39bc)
     - -
     - -
     - -
     - -
     - -
     - -
     - closure_92_99.rst
   * - 93
     - pcf_top
     - run 88 with larger drives on the output paths ahead of the hold
       repair and faster flavours after the recovery; flat timing
     - -18.2 (flow), -20.3 (flat)
     - -0.08 (flow)
     - +2.7 (flow), +7.1 (flat)
     - 0
     - 0 (clean)
     - -
     - closure_92_99.rst
   * - 94
     - pcf_top
     - run 88 with faster flavours on the output paths after the
       recovery; sign-off slack and flat timing
     - -13.3 (flow), +0.3 (sign-off), -27.2 (flat)
     - -0.04 (flow), 0 (sign-off), -0.04 (flat)
     - +2.6 (flow), +2.1 (sign-off), +7.1 (flat)
     - 0
     - 0 (clean)
     - -
     - closure_92_99.rst
   * - 95
     - pcf_top
     - run 94 with larger drives where an output's worst path stays
       short; sign-off slack and flat timing
     - -13.3 (flow), +0.3 (sign-off), -19.9 (flat)
     - -0.04 (flow), 0 (sign-off), -0.03 (flat)
     - +2.6 (flow), +2.1 (sign-off), +7.1 (flat)
     - 0
     - 0 (clean)
     - -
     - closure_92_99.rst
   * - 96
     - pcf_top
     - run 95 on the eight worst paths to each output; sign-off slack and
       flat timing
     - -13.3 (flow), +0.3 (sign-off), -7.3 (flat)
     - -0.04 (flow), 0 (sign-off), -0.01 (flat)
     - +2.6 (flow), +2.1 (sign-off), +7.1 (flat)
     - 0
     - 0 (clean)
     - -
     - closure_92_99.rst
   * - 97
     - pcf_top
     - run 96 rebuilt (commit e462ae7)
     - -13.3
     - -0.04
     - +2.6
     - 0
     - 0 (clean)
     - 11,043
     - closure_92_99.rst
   * - 98
     - pcf_top
     - whole sign-off run (run 97 layout, commit 10ddb56)
     - +0.3
     - 0
     - +2.1
     - 0
     - 0 (clean)
     - 11,043
     - closure_92_99.rst
   * - 99
     - pcf_part
     - whole sign-off run (run 35 layout, commit 10ddb56)
     - +5.5
     - -
     - +9.7
     - 0
     - 0 (clean)
     - -
     - closure_92_99.rst
   * - 100
     - pcf_top
     - final (grid with the partitions' own M7 pattern, rebuilt from the floorplan)
     - -12.9
     - -0.02
     - +1.3
     - 0
     - 0 (clean)
     - -
     - closure_100_113.rst
   * - 101
     - pcf_top
     - final round trial (leaf clock buffer one size up)
     - -72.5
     - -0.78
     - +5.4
     - 0
     - 0 (clean)
     - -
     - closure_100_113.rst
   * - 102
     - pcf_top
     - final round trial (clock pin up the tree)
     - -51.8
     - -1.18
     - +6.4
     - 0
     - 0 (clean)
     - -
     - closure_100_113.rst
   * - 103
     - pcf_top
     - final round trial (faster clock branch)
     - -67.3
     - -2.44
     - +5.1
     - 0
     - 0 (clean)
     - -
     - closure_100_113.rst
   * - 104
     - pcf_top
     - final round trial (skew guard, tree repair target 20 ps)
     - -51.7
     - -1.09
     - +6.6
     - 0
     - 0 (clean)
     - -
     - closure_100_113.rst
   * - 105
     - pcf_top
     - final round trial (L2 return hold as the mode files)
     - -51.7
     - -1.06
     - +6.6
     - 0
     - 0 (clean)
     - -
     - closure_100_113.rst
   * - 106
     - pcf_top
     - final round trial (skew guard at 30 ps)
     - -51.7
     - -1.09
     - +6.6
     - 0
     - 0 (clean)
     - -
     - closure_100_113.rst
   * - 107
     - pcf_top
     - final round trial (SLVT hold buffers out)
     - -12.9
     - -0.02
     - -3.7 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_100_113.rst
   * - 108
     - pcf_top
     - final round trial (any BUFx2 hold buffer out)
     - -12.9
     - -0.02
     - -6.8 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_100_113.rst
   * - 109
     - pcf_top
     - final round trial (any hold buffer out)
     - -12.9
     - -0.02
     - -8.8 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_100_113.rst
   * - 110
     - pcf_top
     - final round trial (input paths faster)
     - -12.9
     - -0.02
     - -8.8 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_100_113.rst
   * - 111
     - pcf_top
     - final (commit 9573af9); sign-off slack alone +0.14, hold +7.55
     - -0.21
     - -0.0004
     - -6.3 (final round's file)
     - 0
     - 0 (clean)
     - 11,144
     - closure_100_113.rst
   * - 112
     - pcf_top
     - whole sign-off run (run 111 layout, commit 998d420): SIGNOFF FAIL on the clock check's port skew
     - +0.14
     - 0
     - +7.55
     - 0
     - 0 (clean)
     - 11,144
     - closure_100_113.rst
   * - 113
     - pcf_part
     - whole sign-off run (run 35 layout, commit 998d420)
     - +5.5
     - -
     - +9.7
     - 0
     - 0 (clean)
     - -
     - closure_100_113.rst
   * - 114
     - pcf_top
     - final round trial (66 port registers one clock buffer earlier); sign-off slack alone passes
     - -1.6
     - -0.01
     - -3.4 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_100_113.rst
   * - 115
     - pcf_top
     - final round trial (9 port registers one clock buffer earlier); sign-off slack alone -7.6
     - -7.3
     - -0.02
     - -6.9 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_100_113.rst
   * - 116
     - pcf_top
     - final round, the handshakes gated from the reset pins (20% budget), on run 35's partition
     - -128.5
     - -5.39
     - -5.3 (final round's file)
     - 0
     - -
     - -
     - closure_116_132.rst
   * - 117
     - pcf_part
     - final round, one more command entry; DEF equal in runs 118, 119 and 125
     - +9.1
     - 0
     - +10.0
     - 0
     - 0 (clean)
     - 24,612
     - closure_116_132.rst
   * - 118
     - pcf_top
     - final round, reset gates from the pin (5%)
     - -56.3
     - -0.64
     - -6.3 (final round's file)
     - 0
     - -
     - -
     - closure_116_132.rst
   * - 119
     - pcf_top
     - final round, texture reset registered
     - -10.4
     - -0.01
     - -4.3 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_116_132.rst
   * - 120
     - pcf_part
     - whole sign-off of run 117 (SIGNOFF FAIL: gate-level runs, a port without buffer)
     - +12.6 in sign-off
     - 0
     - +9.8 in sign-off
     - 0
     - 0 (clean)
     - -
     - closure_116_132.rst
   * - 121
     - pcf_top
     - final round, run 119 without the tree evened out at global route
     - -7.6
     - -0.02
     - -4.7 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_116_132.rst
   * - 122
     - pcf_top
     - final round trial on run 121 (no partition pin delay, port registers kept, larger drives)
     - -2.7
     - -0.005
     - -4.6 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_116_132.rst
   * - 123
     - pcf_top
     - final round trial on run 121 (registers capture later)
     - +3.1
     - 0
     - -4.7 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_116_132.rst
   * - 124
     - pcf_top
     - final round trial on run 121 (two reset-gated outputs 55 ps in hand)
     - +3.0
     - 0
     - -5.0 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_116_132.rst
   * - 125
     - both
     - rebuilt from an empty build folder, DEFs equal to runs 117 and 124
     - +3.0
     - 0
     - -5.0 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_116_132.rst
   * - 126
     - pcf_top
     - final round, fabric reset registered
     - -0.37
     - -0.0004
     - -3.6 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_116_132.rst
   * - 127
     - pcf_top
     - final round, chain hops at the texture period through the flow (dropped)
     - -417.6
     - -10.9
     - -5.3 (final round's file)
     - 0
     - -
     - -
     - closure_116_132.rst
   * - 128
     - pcf_top
     - final round trial on run 126 (port clocks within 18 ps)
     - -15.8
     - -0.28
     - -17.9 (final round's file)
     - 0
     - -
     - -
     - closure_116_132.rst
   * - 129
     - pcf_top
     - final round on run 126 (port clocks within 28 ps, chain hops at the texture period)
     - +0.17
     - 0
     - -3.7 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_116_132.rst
   * - 130
     - pcf_top
     - whole sign-off of run 129 (SIGNOFF FAIL: hold at FF, reset port entries, pending rows that pass, the partition's run on its GDS)
     - +4.9 in sign-off
     - 0
     - -0.59 in sign-off (three paths)
     - 0
     - 0 (clean)
     - -
     - closure_116_132.rst
   * - 131
     - pcf_top
     - final round trial on run 126 (inputs' hold floor 10 ps above the mode files; dropped)
     - +0.18
     - 0
     - -7.2 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_116_132.rst
   * - 132
     - pcf_part
     - whole sign-off of run 117 (SIGNOFF OPEN: the unbuffered input, listed)
     - +12.6 in sign-off
     - 0
     - +9.8 in sign-off
     - 0
     - 0 (clean)
     - -
     - closure_116_132.rst
   * - 133
     - pcf_part
     - final round, each port's net kept on its buffer; DEF equal at 4 and 8 threads
     - +7.5
     - 0
     - +10.0
     - 0
     - 0 (clean)
     - 24,683
     - closure_133_146.rst
   * - 134
     - pcf_top
     - final round, RTL of S11 and S12, on run 133's partition
     - -7.7
     - -0.014
     - -4.2 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_133_146.rst
   * - 135
     - pcf_top
     - final round trial on run 134 (L2 return trim 4 ps above the mode files)
     - -7.7
     - -0.014
     - -4.2 (final round's file)
     - 0
     - 0 (clean)
     - -
     - closure_133_146.rst
   * - 136
     - pcf_top
     - final round trial on run 134 (hold cells off the inputs' shared nets); DEF equal at 4 and 8 threads
     - +5.8
     - 0
     - -3.5 (final round's file)
     - 0
     - 0 (clean)
     - 11,006
     - closure_133_146.rst
   * - 137
     - pcf_part
     - whole sign-off of run 133 (SIGNOFF PASS)
     - +11.0 in sign-off
     - 0
     - +9.6 in sign-off
     - 0
     - 0 (clean)
     - -
     - closure_133_146.rst
   * - 138
     - pcf_top
     - sign-off timing alone on run 136 (hold at FF on four L2 return paths)
     - +4.9 in sign-off
     - 0
     - -2.0 in sign-off
     - 0
     - 0 (clean)
     - -
     - closure_133_146.rst
   * - 139
     - pcf_top
     - final round trial on run 134 (a buffer on input paths under 2 ps)
     - +5.8
     - 0
     - +0.9 (final round's file)
     - 0
     - 0 (clean)
     - 11,011
     - closure_133_146.rst
   * - 140
     - pcf_top
     - whole sign-off of run 139, stopped after 24 checks (23 passed; electrical failed on slew at two partition outputs)
     - +4.9 in sign-off
     - 0
     - passes in sign-off
     - 0
     - 0 (clean)
     - -
     - closure_133_146.rst
   * - 141
     - pcf_part
     - final round trial, the inputs' nets kept alone (dropped)
     - +7.3
     - 0
     - +9.7
     - 0
     - 0 (clean)
     - 24,822
     - closure_133_146.rst
   * - 142
     - pcf_top
     - final round on run 141's partition (dropped)
     - +0.7
     - 0
     - -3.5 (final round's file)
     - 0
     - 0 (clean)
     - 10,825
     - closure_133_146.rst
   * - 143
     - pcf_top
     - final round on run 134, as run 139 with buffers at the partitions' output pins
     - +5.7
     - 0
     - +0.9 (final round's file)
     - 0
     - 0 (clean)
     - 11,012
     - closure_133_146.rst
   * - 144
     - pcf_top
     - whole sign-off of run 143 (SIGNOFF FAIL: levels alone, the partition's GDS merged again since run 137)
     - +4.8 in sign-off
     - 0
     - +4.0 in sign-off
     - 0
     - 0 (clean)
     - -
     - closure_133_146.rst
   * - 145
     - pcf_top
     - whole sign-off of run 143, with run 137's partition GDS, stopped by a full disk
     - -
     - -
     - -
     - -
     - -
     - -
     - closure_133_146.rst
   * - 146
     - pcf_top
     - whole sign-off of run 143, with run 137's partition GDS (SIGNOFF PASS)
     - +4.8 in sign-off
     - 0
     - +4.0 in sign-off
     - 0
     - 0 (clean)
     - -
     - closure_133_146.rst
   * - 147
     - pcf_part
     - final round trial, every port's buffer held at its pin from placement (dropped)
     - +10.7
     - 0
     - +10.0
     - 0
     - 0 (clean)
     - 24,853
     - closure_147_150.rst
   * - 148
     - pcf_top
     - final round on run 147's partition (dropped)
     - -1.3
     - -0.005
     - -2.6 (final round's file)
     - 0
     - 2
     - 11,476
     - closure_147_150.rst
   * - 149
     - pcf_part
     - final round trial on run 133, input buffers moved to their pins (dropped)
     - +7.5
     - 0
     - +10.0
     - 0
     - 0 (clean)
     - 24,693
     - closure_147_150.rst
   * - 150
     - pcf_top
     - final round on run 149's partition (dropped)
     - -0.1
     - -0.0001
     - -2.2 (final round's file)
     - 0
     - 0 (clean)
     - 11,249
     - closure_147_150.rst
   * - 151
     - pcf_part
     - final round, every fractional drive and the HB cells admitted (dropped)
     - +8.1
     - 0
     - +5.7
     - 0
     - 0 (clean)
     - 21,966
     - partition_small_cells.rst
   * - 152
     - pcf_part
     - final round, x1p drives kept out (dropped)
     - +8.7
     - 0
     - +9.5
     - 0
     - 0 (clean)
     - 21,712
     - partition_small_cells.rst
   * - 153
     - pcf_part
     - final round, HB cells kept out as well (dropped)
     - +7.2
     - 0
     - +7.5
     - 0
     - 0 (clean)
     - 22,072
     - partition_small_cells.rst
   * - 154
     - pcf_top
     - final round on run 153's partition (dropped)
     - -1.5
     - not kept
     - +1.0 (final round's file)
     - 0
     - 0 (clean)
     - 11,027
     - partition_small_cells.rst
   * - 155
     - pcf_top
     - final round again on run 154, request input hold buffers padded again (dropped)
     - -3.2
     - not kept
     - -0.7 (final round's file)
     - 0
     - not kept
     - 11,250
     - partition_small_cells.rst
   * - 156
     - pcf_top
     - final round again on run 154, reference register chosen again (dropped)
     - -1.4
     - -0.006
     - +0.9 (final round's file)
     - 0
     - 0 (clean)
     - 11,030
     - partition_small_cells.rst
   * - 157
     - pcf_top
     - final round again on run 154, both (dropped)
     - -2.6
     - -0.003
     - +1.0 (final round's file)
     - 0
     - 0 (clean)
     - 11,255
     - partition_small_cells.rst
   * - 158
     - pcf_part
     - final round, BUFx4f ahead of the clock root (dropped)
     - +5.4
     - 0
     - +7.4
     - 0
     - 0 (clean)
     - 22,079
     - partition_small_cells.rst
   * - 159
     - pcf_part
     - final round, BUFx12f ahead of the clock root (dropped)
     - +5.4
     - 0
     - +9.2
     - 0
     - 0 (clean)
     - 22,048
     - partition_small_cells.rst
   * - 160
     - pcf_top
     - final round on run 159's partition (dropped)
     - -0.3
     - -0.0003
     - -3.1 (final round's file)
     - 0
     - 0 (clean)
     - 10,669
     - partition_small_cells.rst
   * - 161
     - pcf_part
     - whole sign-off of run 159 (SIGNOFF PASS)
     - +12.9 in sign-off
     - 0
     - +6.75 in sign-off
     - 0
     - 0 (clean)
     - 21,760
     - partition_small_cells.rst
   * - 162
     - pcf_top
     - final round again on run 160, partition inputs sized to 3 ps (dropped)
     - -0.9
     - not kept
     - -3.3 (final round's file)
     - 0
     - not kept
     - not kept
     - partition_small_cells.rst
   * - 163
     - pcf_top
     - final round again on run 160, partition clocks within 4 ps (dropped)
     - -2.2
     - not kept
     - -3.3 (final round's file)
     - 0
     - not kept
     - not kept
     - partition_small_cells.rst
   * - 164
     - pcf_top
     - final round again on run 160, partition clocks within 5 ps (dropped)
     - +2.05
     - 0
     - -2.7 (final round's file)
     - 0
     - 0 (clean)
     - 10,662
     - partition_small_cells.rst
   * - 165
     - pcf_part
     - final round, input hold trimmed before the routed repair (dropped)
     - +5.4
     - 0
     - +8.8
     - 0
     - not kept
     - not kept
     - partition_small_cells.rst
   * - 166
     - pcf_part
     - final round, input hold trimmed after the routed repair (dropped)
     - +5.4
     - 0
     - +4.9
     - 0
     - 0 (clean)
     - 22,012
     - partition_small_cells.rst
   * - 167
     - pcf_top
     - global route on run 166's partition, stopped
     - -241.9
     - not kept
     - -
     - -
     - -
     - -
     - partition_small_cells.rst
   * - 168
     - pcf_top
     - final round again on run 160, larger leaf buffers (dropped)
     - -0.3
     - -0.0003
     - -3.1 (final round's file)
     - 0
     - 0 (clean)
     - 10,670
     - partition_small_cells.rst
   * - 169
     - pcf_top
     - final round again on run 160, partition clocks and finer hold steps (dropped)
     - -0.2
     - not kept
     - -1.9 (final round's file)
     - 0
     - not kept
     - 10,666
     - partition_small_cells.rst
   * - 170
     - pcf_top
     - final round again on run 160, with paths into the partitions sized to 3 ps
     - +3.6
     - 0
     - -0.8 (final round's file)
     - 0
     - 0 (clean)
     - 10,668
     - partition_small_cells.rst
   * - 171
     - pcf_top
     - final round again on run 160, larger leaf buffers for hold (dropped)
     - +3.6
     - 0
     - -0.8 (final round's file)
     - 0
     - not kept
     - not kept
     - partition_small_cells.rst
   * - 172
     - pcf_top
     - whole sign-off of run 170, with run 161's partition GDS (SIGNOFF PASS)
     - +0.6 in sign-off
     - 0
     - +7.6 in sign-off
     - 0
     - 0 (clean)
     - -
     - partition_small_cells.rst
   * - 173
     - pcf_top
     - final round again on run 160, the finer hold step among small buffers and delay cells
     - +3.6
     - 0
     - +1.3 (final round's file)
     - 0
     - 0 (clean)
     - 10,668
     - top_last_hold.rst
   * - 174
     - pcf_top
     - tree, routing and final round on run 160's placement, L2 return registers SLVT after the tree (dropped)
     - -8.0
     - not kept
     - +1.7 (final round's file)
     - 0
     - 0
     - not kept
     - top_last_hold.rst
   * - 175
     - pcf_top
     - tree, routing and final round on run 160's placement, a hold repair that may take setup after the tree and at global route (dropped)
     - +3.4
     - 0
     - +0.6 (final round's file)
     - 0
     - 0
     - not kept
     - top_last_hold.rst
   * - 176
     - pcf_top
     - sign-off's timing alone on run 173 (``--only timing``)
     - +0.6 in sign-off
     - 0
     - +7.6 in sign-off
     - -
     - -
     - -
     - top_last_hold.rst
   * - 177
     - pcf_part
     - final round again on run 159, input buffers moved to their pins (dropped)
     - +5.5
     - 0
     - +9.5
     - 0
     - 0
     - not kept
     - top_last_hold.rst
   * - 178
     - pcf_top
     - whole flow on run 177's views (dropped)
     - +1.9
     - 0
     - -0.1 (final round's file)
     - 0
     - 0
     - not kept
     - top_last_hold.rst
   * - 179
     - pcf_top
     - whole sign-off of run 173, with run 161's partition GDS (SIGNOFF PASS)
     - +0.6 in sign-off
     - 0
     - +7.6 in sign-off
     - 0
     - 0 (clean)
     - -
     - top_last_hold.rst
   * - 180
     - pcf_top
     - as run 175, then setup repair again and 3 ps of hold at global route (dropped)
     - +8.3
     - 0
     - -0.2 (final round's file)
     - 0
     - 0
     - 10,659
     - top_last_hold.rst
   * - 181
     - pcf_top
     - final round again on run 180, its last hold step on freshly extracted wires (dropped: flat skew)
     - +8.3
     - 0
     - +2.0 (final round's file)
     - 0
     - 0
     - 10,659
     - top_last_hold.rst
   * - 182
     - pcf_top
     - tree, routing and final round on run 160's placement, a second hold repair to no margin (dropped)
     - +2.0
     - 0
     - +0.4 (final round's file)
     - 0
     - 0
     - not kept
     - top_last_hold.rst
   * - 183
     - pcf_top
     - tree and global route on run 160's placement, the input hold step after the tree and at global route (stopped)
     - -30.2 (global route)
     - not kept
     - -7.4 (global route)
     - 0
     - -
     - not kept
     - top_last_hold.rst
