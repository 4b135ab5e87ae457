Runs 28 to 39: fixed outlines, grids, threshold recovery, shift constraints and the top's tree
==============================================================================================

Run 28 rebuilt both levels from commit ``d4c6371`` with the outlines fixed
at freeze (137.664 x 328.320 um and 696.384 x 410.112 um) on a new
machine. The later runs each change one thing, on the partition or the top,
and are judged by the flow's own timing, by sign-off ``--only`` runs and by
our drop estimate (below). Slacks are ps at SS in the flow unless a row
says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Global route
     - Final setup / hold
     - TNS (ns)
   * - 28
     - part
     - fixed outline (67% utilization)
     - -
     - +5.0 / +9.5
     - 0
   * - 28
     - top
     - fixed outline, on run 28's partition
     - -
     - -71.7 / +0.4
     - -4.7
   * - 29
     - top
     - shift-mode constraints, no fab_clk root delay
     - -
     - -32.4 / +0.8
     - -1.7
   * - 30
     - part
     - M5 straps at 2.16 um, SLVT recovery
     - +1.7
     - +0.7 / +10.0
     - 0
   * - 30
     - top
     - run 29 on run 30's partition
     - -107.0
     - -101.9 / +1.5
     - -18.7
   * - 31
     - top
     - M7 straps over the tag and reorder-buffer macros
     - -77.9
     - -71.6 / +6.5
     - -11.0
   * - 32
     - top
     - tree without skew on purpose, M9 straps as supply pins
     - -150.0
     - -50.6 / +0.5
     - -2.8
   * - 33
     - part
     - setup touch-up after the recovery
     - +1.7
     - +4.8 / +10.0
     - 0
   * - 34
     - top
     - run 32 on run 33's partition, with the touch-up
     - -184.4
     - -141.0 / +5.5
     - -10.2

Run 32 was also built with the tool's high effort (global route -217 ps,
stopped), with the tree's later even-out run without timing, and with a
skew limit of 15 ps in place of 30. The last two gave run 32's figures to
the picosecond, so none of the three was kept.

Partition drop
--------------

Sign-off read run 28's partition at 0.89% on VDD and 1.03% on VSS against
0.6%, worst at ``clkbuf_7_63__f_tex_clk`` (102.87, 305.37), a clock
buffer at the end of a row beside bank 6. The map of ``ir/VDD.voltage.csv``
showed about 2 mV everywhere and 6 to 7 mV in the gaps between the banks of
the north row. The special wires there showed why: the core grid's M5
strap at x = 103.98 um stops at the banks' 1 um halo, so the rows between
98.6 and 104.5 um are fed along up to 5 um of 0.018 um M2 rail. At 5.4 um
pitch each M5 strap also feeds ten single-cut M2 to M5 stacks on each side.

We checked grid variants on run 28's placed partition with our own
estimate: the sign-off layer resistances, its instance powers, the grid
rebuilt by script and the solver fed at the M6 pins. It read 8.0 and
9.1 mV where sign-off read 6.2 and 7.2 mV.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - M5 and M6 every 5.4 um (run 28)
     - 8.04
     - 9.06
   * - M5 every 2.16 um
     - 3.54
     - 2.96
   * - M5 and M6 every 2.7 um
     - 3.77
     - 3.73
   * - M5 every 2.16 um, banks' halo 0.5 um
     - 3.54
     - 2.96
   * - banks' halo 0.3 um alone
     - 8.04
     - 9.06

Run 30 took M5 at 2.16 um (the banks' own pitch). On its routed layout the
estimate reads 3.51 and 2.96 mV (0.50% and 0.42%), so sign-off should
read about 0.4%. The denser M5 left global route and timing as they were.

Top drop
--------

With the bumps regenerated for the fixed outline, sign-off read run 28's
top at 2.75% on VDD and 2.04% on VSS against 1.8%, at tag macros 1 and 2.
Everything else stayed under 6.4 mV (0.9%), the partition feeds included.
The tags (14.6 x 6 um, about 5 mW each) dropped 17 to 19 mV against 6 mV
around them. Their own M6 straps every 2.16 um had only the core's M7 every
10.8 um above them, so the current ran up to 7 um along 0.288 um M6. Our
estimate, fed at the same bump points, matched sign-off (19.1 and 14.6 mV
against 19.3 and 14.3). M7 straps every 2.16 um over the small macros,
joined to M8, bring it to 9.4 and 14.2 mV. The VSS figure is now at the
reorder buffer's two clock buffers beside its west edge, which sign-off
read at 11.0 mV (1.57%) on run 28, so the estimate reads that spot
3 mV high. Keeping the core's M7 over the reorder buffer made no
difference there (9.7 and 14.4 mV).

Shift-mode hold and the fab_clk root delay
------------------------------------------

Sign-off's slack check on run 28 (commit ``d4c6371``) repeated run 22's
shift-mode misses: -126.1 ps at SS, -75.0 at TT and -39.1 at FF, from
``scan_in[52]`` into ``u_ahb.xfer_addr[2]``'s SI pin, on 33 endpoints.
Both causes were in the constraints. ``scan_in[52]`` starts the fab_clk
chain but was timed against tex_clk, and the crossing's held words were
timed as paths between related clocks, on D pins that no scan flop
captures while ``scan_en`` is high. Each scan input is now timed against
the clock of its chain's first register, and the held words keep the
crossing's bound in the shift mode too. The chain hops (SI pins and the
lockup latch) are still timed as between related clocks. With that, the
35 root stages of fab_clk had no path left to serve, and run 29 removed
them. The top's setup went from -71.7 to -32.4 ps, because the result and
reorder-buffer paths lost the fab_clk detour's share of the placement.

SLVT recovery and the setup touch-up
------------------------------------

A stage after the last repair swaps each SLVT cell to its LVT twin (same
layout) where its worst setup slack exceeds a threshold, in rounds from
150 down to 15 ps, and swaps back any that leave a path under the 5 ps
margin. Clock-tree cells keep their flavour.

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT before
     - SLVT after
     - Run
   * - pcf_part
     - 22.8%
     - 9.0%
     - 28, 30
   * - pcf_top
     - 33.9%
     - 7.5% (run 32), 11.5% (run 34)
     - 28, 32, 34
   * - whole block
     - 23.9%
     - 9.3%
     - 28, 34

Sign-off's slack check on run 30's partition (commit ``769c3dd``) then read
-0.69 ps at SS in the functional and MBIST modes, on three input-port ends
(``cmd_data[402]`` into ``u_cmd_queue.fifo[0][402]``). The flow had read
+0.71 ps. Those paths carry hold buffers against the port's zero minimum
delay. A touch-up after the recovery now moves cells on every path under
the margin one flavour faster (RVT to LVT, LVT to SLVT) where their FF
hold slack stays above the hold margin. On run 33 it swapped 76 cells and
took the flow's worst slack to +4.8 ps.

The top's tree
--------------

On run 30 the top's registers split into two groups 60 ps apart
(histogram of their SS arrivals: 6,600 at 680 to 720 ps, 5,300 at 740 to
780 ps), because the tree builder spent skew on data paths. The port
budgets count from the registers' mean arrival, so the port registers
paid for it. On run 29 the registers lay within 40 ps. The L2 return
registers are the clearest case. Their window is set by the 5% derate on
about 700 ps of insertion at each end, about 70 ps at SS and 43 ps at FF,
so the hold buffers that FF needs take the setup that SS needs. Run 32
builds the tree without skew on purpose. The registers then lie within
50 ps at about 640 ps, and on the same netlist WNS went from -71.6 to
-49.2 ps and TNS from -10.9 to -2.9 ns. The worst paths of run 32 were
``u_part3/cov_valid`` into the result queue (-49.2), partition 0's tile
window into the cache (-29.8), the L2 return registers (-29.1) and the
request queue's pin register (-28.6).

Run 34 rebuilt run 32 on run 33's partition, whose views differ only by
the touch-up's 76 faster cells. Its placement and tree came out
differently, and the broadcast fill bus to ``u_part3`` (a chain of seven
BUFx2 cells with 70 ps stages) and the texture reset's fan-out to the
result queues went to -141 ps. The top's timing depends strongly on such
small changes in its inputs. Two placement draws of run 34 (seeds 2 and 3)
ended at -106.0 and -189.0 ps, and register copies by the placer
(``copy_registers any``) at -89.4 ps (TNS -0.7 ns), so none was kept. Run
36, on run 35's partition, ends at -68.2 ps (TNS -1.3 ns). Its worst paths
are the texture reset into ``u_part3``'s ready pins (-68.2), the
dispatch's command copies (-50.9) and the fill bus (-50.1) into
``u_part3``, and the request queue's pin register into its tile match
(-36.1). The layout picture shows why: the top's logic sits in the middle
column and the strip under the two west partitions, 250 um from
``u_part3``'s pins. Bounding the registers of each partition's own pins to
the strip under it is the next attempt; its first trial did not get past
placement and was not judged.

Partition skew
--------------

Flat timing on run 32 put u_part2 and u_part3 34.0 and 35.6 ps after the
top's registers at FF and 21.7 and 23.1 ps at SS. Their clock pins come 24
ps after u_part1's from the tree. We tried a stage after the tree that
estimates each partition's register arrival as its pin's arrival plus the
mean of its view's shortest and longest clock-tree paths. It then takes a
buffer out of the pin's branch, or adds one. The estimate disagreed with
flat timing by about 45 ps at SS (-25 ps against +22), so the stage only
swung each branch back and forth, and it was not kept.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Checks
     - Result
   * - 37
     - partition, run 33 (commit ``e985ddc``)
     - whole run
     - SIGNOFF FAIL on slack alone: -0.69 ps at SS on ``cmd_data[402]``
   * - 38
     - partition, run 35 (commit ``cb1f605``)
     - whole run with ``--record``
     - SIGNOFF PASS, 28 checks; setup +5.5 ps, hold +9.7 ps, drop 0.38%
       and 0.33%, 169.9 mW, 24 of 24 gate-level runs, mutants pass
   * - 39
     - top, run 36 (commit ``cb1f605``)
     - slack, electrical, ir, clocks, sdc, constrained, exceptions,
       crossings, gatesim, levels
     - setup -59.5 ps at SS in the functional and MBIST modes (60
       endpoints, TNS -0.78 ns), shift mode passes; drop 1.67% and 1.29%;
       24 of 24 gate-level runs; levels open, since run 38 was not yet
       recorded

Run 40 (``--only levels`` on run 36's layout, commit ``f96ad2b``) then
read the partition's recorded run 38 and passed the top's levels check.

Run 39's worst paths, from its report::

  fail setup/func/SS: -0.059494 ns (at least 0),
    u_reset.u_tex.rst_out_n$_DFF_PN0_/QN to u_part3/cov_ready;
    60 of 28981 endpoints miss, by 0.7784 ns in all

What was not checked
--------------------

Every grid figure except sign-off's runs 28 and 30 comes from our own
estimate. It reads the partition about 25% high and the top within 0.3 mV,
but 3 mV high at the reorder buffer's clock buffers. The top's drop was not
estimated on its own routed layout after run 31, only on run 28's
placement with the new grid; sign-off run 39 then measured it. The top's
DRC, mutants, bench, equivalence and LVS checks were not run on run 36's
layout by sign-off (CI runs the bench, mutants and equivalence on the
netlists it builds).
