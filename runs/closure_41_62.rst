Runs 41 to 62: the top's long wires, result queues, partition clock pins, L2 return hold and IR drop
====================================================================================================

Runs 41 to 51 are layout trials of the top on run 35's partition, each
judged first at global route and kept or dropped on the flow's own timing
on extracted wires after the final round. Run 52 rebuilt the kept changes
from commit ``47f5334``; runs 55 and 57 add the final round's two new steps
(commits ``cfc8bed`` and ``3ecde61``). Slacks are ps at SS in the flow
unless a row says sign-off. The top's figures swing by 20 to 60 ps with
small changes of its inputs (runs/closure_28_36.rst), so a change was kept
only where the paths it aimed at improved and the reason holds apart from
the draw.

What run 36 showed
------------------

The layout tool's report of failing paths (``report_failing_paths``, whose
columns split each path into launch, logic, buffers and wire and give what
the best wires would take) read run 36's failing paths to and from
``u_part3`` as 290 to 390 um long at 940 to 1,180 ps/mm, against 335 ps/mm
for the best wires. Their buffered wires took three times as long as
wires on the upper layers would. The four result queues stood beside the
reorder buffer (x = 379 to 386 um), up to 290 um from their partition's
pins, and the queue of ``u_part3`` had the worst paths (``cov_valid`` into
``ready_q``, 174 ps of logic behind 209 ps of wire).

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Final (TNS, ns)
     - Kept
   * - 36
     - reference (commit ``cb1f605``)
     - -85.2
     - -68.2 (-1.27)
     -
   * - 41
     - wide rules for late long nets in the global-route repair, on run
       36's tree
     - -91.2
     - not routed
     - no
   * - 42
     - cell area priced low (20% per 1% of period) and every reachable end
       closed, in the global-route repair, on run 36's tree
     - -96.0
     - not routed
     - no
   * - 43
     - nets over 150 um kept to M4 to M7 from placement (1,437 nets)
     - -51.2
     - -37.9 (-0.31)
     - yes, without the ties (run 49)
   * - 44
     - run 43's routed layout, final round that also shortens late nets
       and moves late registers' clocks
     - -
     - -24.1 (-0.24)
     - yes
   * - 45
     - nets of 100 to 250 um on M4 to M7 and over 250 um on M6 and M7
     - -195.9
     - routed -132.7
     - no: M6 is then the only layer across
   * - 46
     - run 43 with the low area price from placement on
     - -102.9
     - routed -120.9
     - no
   * - 47
     - run 43 with wide rules (twice the width) in the global-route repair
     - -172.1
     - -91.5 (-14.0)
     - no
   * - 48
     - run 43 with a 100 um threshold
     - -125.0
     - -132.7 (-31.8)
     - no
   * - 49
     - run 43 without the ties' and clocks' nets (run 43 kept a 197-load
       tie net long, and its slew reached 1.5 ns), with run 44's final round
     - -124.9
     - -47.7 (-0.95)
     - yes
   * - 50
     - run 49 with a region for each result queue, 45% of the way from its
       partition's middle to the reorder buffer's logic (x = 208, 289, 423
       and 504 um)
     - -48.9
     - -33.3 (-3.34)
     - yes
   * - 51
     - run 50 with the placer's copies of registers that a port resets
     - -113.9
     - stopped
     - no: the tool took ``trst_n`` for the reset

In run 50 no queue path fails any more. The worst paths are then the
texture reset's port gate into ``u_part3``'s and ``u_part2``'s ready and
valid pins, the fill bus, the command copies and the MBIST commands into
``u_part3``, and the L2 return registers. The reset's port gate is one
register (``u_reset.u_tex.rst_out_n``) whose loads run from ``req_ready``
at x = 4.8 um to ``u_part3``'s pins at x = 625 um, so no place serves all
of them; it holds +7 ps at ``u_part0`` and misses by 14 ps at
``req_ready`` and by 33 ps at ``u_part3``.

Run 52 rebuilt run 50 from commit ``47f5334`` at 8 threads and came out
equal to it. Sign-off run 54 (slack alone) read run 52 at -28.2 ps of
setup on 221 endpoints (TNS -1.56 ns), the reset into
``u_part3/win_ready`` worst, and at -5.6 ps of hold at FF on 160 L2 return
pins (``l2_rsp_data`` into ``u_cache.p_data``), where the flow had read
+3.8 ps.

Partition clock pins
--------------------

On run 52, the worst setup slack into each partition's input pins and out
of its output pins was, in ps:

.. list-table::
   :header-rows: 1

   * - Partition
     - Inputs
     - Outputs
   * - u_part0
     - -15.5
     - +0.5
   * - u_part1
     - +22.4
     - +70.4
   * - u_part2
     - -18.1
     - +30.8
   * - u_part3
     - -33.3
     - +8.1

The partitions whose inputs miss while their outputs hold are clocked too
early for the top's registers around them. The final round now moves such
a partition's clock pin later by one BUFx4f (about 20 ps at SS) at a time,
while that raises the worse of the two sides, and fixes the buffers in
place (``flow/pcf_top/skew.tcl``). On run 52's routed layout it put two
buffers on ``u_part3``'s pin and one on ``u_part2``'s. Run 55 (commit
``cfc8bed``) ends at -14.5 ps (TNS -0.16 ns) in the flow, and sign-off run
56 reads -7.4 ps of setup on 8 endpoints (the fill bus into ``u_part3``
and one L2 return register). Flat timing of run 55 (both netlists with
their parasitics) reads -43.2 ps on 50 endpoints (TNS -0.50 ns, against
-68.2 ps and -6.8 ns on run 36) and -1.7 ps of hold on one endpoint, and
the partitions' mean clock arrival stays within 30 ps of the top's
registers: -25.2, -17.5, -1.8 and +13.4 ps at SS, -6.6, -2.8, +12.9 and
+21.6 ps at FF.

L2 return hold
--------------

Sign-off run 56 reads hold at -7.2 ps at FF on 181 L2 return pins, and
-3.8 ps at SS. The flow had read +2.6 ps. Sign-off takes the input's
budget from a reference register's clock (``u_dispatch.cmd_copy[390]`` at
FF), which it derates early for hold and late for setup. On these paths
sign-off reads hold about 10 ps worse and setup about 10 ps better than the
flow. The final round now repairs the hold of the tex_clk inputs as if they
could change 12 ps before the clock's mean arrival
(``constraints/pcf_top/final_round.sdc``); setup keeps the mode files'
budgets. Run 57 ends at -40.5 ps (TNS -3.28 ns) in the flow, all on the L2
return registers, with hold at -0.6 ps, and sign-off run 58 reads setup at
-28.0 ps on 130 endpoints (TNS -1.07 ns), all ``l2_rsp_data`` into
``u_cache.p_data``, and hold at +1.7 ps in every mode and corner.

The L2 return registers have too narrow a window. Their budget is 55% of
the period at most and 0 at least, from the clocks' mean arrival. In
sign-off's worst paths the reference register's clock reached 742.9 ps
(late) and the capturing register's 663.3 ps (early) at SS, and 403.7 and
464.4 ps at FF, so about 80 ps of the period at SS and 60 ps at FF go to
the derates and spread of about 700 ps of insertion delay. The hold cells (``HB1xp67``) that the repair
uses are about 2.8 times as slow at SS as at FF, so each picosecond of
hold at FF costs about 3 ps of setup at SS. Run 57 was kept over run 55,
because a hold miss fails at every frequency and a setup miss of 28 ps
moves the clock to 1.38 GHz at SS.

Sign-off runs
-------------

The whole runs 59 and 61 of the partition ran beside the top's whole runs
60 and 62 and were ended by the machine's 47 GB memory limit. Run 63 ran
the partition alone. Runs 62 and 63 come from one commit, ``7917695``,
and their figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Checks
     - Result
   * - 53
     - top, run 36 (commit ``cb1f605``)
     - drc, lvs, antenna
     - DRC passes (588 of 2,940 windows, 57 minutes at 5 jobs), LVS
       passes (metal and vias traced to the cells' pins), antenna not
       applicable
   * - 54
     - top, run 52 (commit ``47f5334``)
     - slack
     - setup -28.2 ps (221 endpoints), hold -5.6 ps at FF
   * - 56
     - top, run 55 (commit ``cfc8bed``)
     - slack
     - setup -7.4 ps (8 endpoints), hold -7.2 ps at FF (181 endpoints)
   * - 58
     - top, run 57
     - slack
     - setup -28.0 ps (130 endpoints, TNS -1.07 ns), hold +1.7 ps
   * - 59
     - partition, run 35 (commit ``3ecde61``)
     - whole run with ``--record``
     - ended by the machine's memory limit while run 60 ran beside it, no
       verdict
   * - 60
     - top, run 57 (commit ``3ecde61``)
     - whole run with ``--record``
     - SIGNOFF FAIL: slack open (-28.0 ps), ir 3.14% and 2.13%, and the
       pending list's record row; every other check passes
   * - 61
     - partition, run 35 (commit ``7917695``)
     - whole run with ``--record``
     - ended by the memory limit while run 62 ran beside it, no verdict
   * - 62
     - top, run 57 (commit ``7917695``)
     - whole run with ``--record``
     - SIGNOFF OPEN: 27 checks pass, slack (-28.0 ps) and ir (3.14%, a
       tool item) open on the pending list; mutants 30 of 30 and 18 of 20,
       lines 99.4%, branches 98.2%, DRC and LVS clean
   * - 63
     - partition, run 35 (commit ``7917695``)
     - whole run with ``--record``, alone on the machine
     - SIGNOFF PASS, 28 checks: setup +5.5 ps, hold +9.7 ps, drop 0.38%
       and 0.33%, 169.9 mW, mutants 29 of 30 and 18 of 20 (the survivors
       argued in the run record "Mutants, third pass"), lines 100%,
       branches 99.0%

IR drop with the partitions' current
------------------------------------

Sign-off run 60 was the top's first whole run since run 22. It counts each
partition at its own run's 169.9 mW, 802.0 mW in all, and read the top's
static drop at 3.14% (22.0 mV) on VDD and 2.13% (14.9 mV) on VSS, at the
middle of ``u_part1``, against 1.8%. Runs 28 and 39, on which the top's
grid changes of runs 31 and 32 were judged, checked some checks only, and in
them each partition drew 0 W. Our own estimate of that time matched them,
so the top's grid was never judged with the partitions' current.

The analysis draws a partition's current at the middle of each of its
supply pins. These are its M6 straps, 137.7 um long, so the whole 243 mA
of a partition reaches it along its centre line, through the one column of
the top's M7 straps nearest that line. The largest currents in
``ir/VDD.current.csv`` run into those middles, 4.2 mA on each strap of
``u_part2``. In the partition the cells draw the current along the whole
strap. Our IR estimate (``make ir-estimate``) reads the same layout,
instance powers, sheet resistances and bumps with OpenROAD:

.. list-table::
   :header-rows: 1

   * - Partition supply pins
     - VDD
     - VSS
   * - whole, as sign-off takes them
     - 3.14% (22.0 mV)
     - 2.12% (14.9 mV)
   * - each cut into 16 pieces along its length
     - 1.68% (11.8 mV, at tag macro 1)
     - 1.75% (12.2 mV)

With whole pins it gives sign-off's figures, so the estimate differs from
sign-off only in where the current enters. The layout tool's own grid
analysis read 1.36% with whole pins, and does not stand in for sign-off's.
The sign-off row stays open as a tool item. The estimate's margin to 1.8%
is small, 0.05% on VSS.

What was not checked
--------------------

Runs 41, 42, 46 and 48 were judged at global route or after routing and
not carried further. The IR estimate cuts each pin into 16 equal pieces;
the partition's cells do not draw evenly along a strap, and other cuts
were not tried. The trials ran at 4 threads and the kept runs were
rebuilt at 8 threads, which gave equal figures for runs 50 and 52 and for
runs 55 and 57 against their trials. The queue regions' places and the
150 um threshold were each tried once; other values were not tried.
