Runs 9 to 11 and 14: both levels routed, repaired and closed at the partition
==============================================================================

These three runs took both levels from synthesis through detailed routing,
the repair round on extracted wires, the GDS merge and the hand-off views,
all with ``make final-pcf_part`` and ``make final-pcf_top`` on 8 threads.
Slacks are ps at SS in the flow's own timing (5% derate, setup uncertainty),
on extracted wires from the routed stage on.

.. list-table::
   :header-rows: 1

   * - Run and level
     - Placed
     - Clock tree
     - Global route
     - Routed
     - Final setup / hold
     - Cells
   * - 9, pcf_part
     - -45.9
     - -78.1
     - -62.8
     - -62.8
     - -58.2 / -4.3
     - 140,361
   * - 9, pcf_top
     - -56.0
     - -125.2
     - -161.7
     - -161.7
     - -123.8 / +5.0
     - 69,137
   * - 10, pcf_part
     - -14.8
     - -42.8
     - -29.2
     - -31.4
     - -14.6 / +5.5
     - 146,745
   * - 10, pcf_top
     - -38.8
     - -50.8
     - -88.7
     - -110.6
     - not run
     - -
   * - 11, pcf_part
     - +15.5
     - +0.2
     - -0.2
     - -6.2
     - +2.2 / +10.0
     - 144,373
   * - 11, pcf_top
     - +22.1
     - +1.0
     - -136.2
     - -135.8
     - -37.2 / +0.5
     - 64,506
   * - 14, pcf_top
     - +22.4
     - +0.5
     - -147.9
     - -152.5
     - -88.2 / +4.0
     - 62,660

Router DRC was 0 at both levels in every run, with no unrouted net and no
wiring fault.

Run 9
-----

The first routed partition missed by 58 ps because synthesis still
relaxed its clock. The top missed by 124 ps on two kinds of path. The
command broadcast had already been split into a register per partition,
but ``cmd_ready`` from the far partition still fed the dispatcher's choice
and its queue counters in the same cycle (13 gates after about 300 um of
wire). And at global route the trunks to the far partitions' clock pins
came out 70 to 125 ps slower than placement had estimated them, while the
top's own registers stayed near 630 ps, so ``u_part3`` ran late against
the top::

   u_part3/tex_clk (pcf_part)            445.1  (clock pin)
   u_part3/cmd_ready (pcf_part)   429.4  874.5
   u_dispatch.count[19]$_DFF_P_/D       1472.7
   clock network delay (propagated)      627.3  (capture)
   slack (VIOLATED)                     -161.7

The partition's repair round on extracted wires mended a hold miss of
46 ps on fill inputs in a minute, and its detailed route took 54 s.

Run 10
------

Synthesis charged its own estimated clock tree (173 ps) to every port
path, saw the partition's outputs as out of reach and relaxed the whole
clock. With the registers' clock taken as the ports' reference and the
period free at a trade-off of 3, the estimate reached 677 ps. The
partition RTL also lost several long paths in setup, the stepper and the
compare inputs (run 7). The command port became a credit, so the
dispatcher reads a registered ``cmd_ready``.

The partition came within 15 ps. At the top a register for each of the
four partitions doubled the command wires along the hub strip: global
route found 4.4% of the die over the detailed router's capacity, and the
router began with 41,002 violations and took 31 minutes.

Run 11
------

The command registers went to one for each pair of partitions, the
partition's port budgets to 55% for the top and 45% inside, and every port
got a buffer. At the top, results from the partitions reach the
dispatcher's counts from a register and open no clock gate, and global
routing keeps a reserve on each layer (0.3 on M2 and M3, 0.15 above). The
router then began with 5,264 violations and finished clean in 2 minutes.

The partition now meets setup and hold after the repair round. The top
misses by 37.2 ps on extracted wires: its worst paths run from the
partitions' ``cov_`` and ``win_`` outputs into the result queues and the
tile register, where the far partitions' clock pins still arrive about
30 ps behind the top's registers. Both levels gave the same figures at
every stage when the whole flow was run again on 2 threads.

On the routed DEFs the floorplan check gives the partition 62.4%
utilization (target 62%), 20.0% SLVT and hold buffers at 2.54% of the
cell area, and the top 3.25% hold-buffer area, channels of at most
10.94 um and chains within 0.19%. The top's SLVT share is 34.2%, over the
28% target, because the repair rounds upsized to SLVT; that stands in
signoff/pending.

Flat timing of run 11 (``make flat-timing``) puts every partition's mean
register clock within 21 ps of the top's at SS and within 10 ps at FF. It
misses setup by 423 ps at SS on the MBIST mode bit, which is constant in
the functional mode but reaches the partitions' ``mbist_cmd_q[12]``
registers in the flat view with no case analysis on them, and by up to
about 40 ps on the same boundary paths as the top alone. Hold misses by
2.8 ps on 28 of the cache's read-data registers at FF.

Run 14
------

Run 14 is the CI run of the last commit, from a clean checkout. Its only
change to the design is in the reset synchronizers, whose port copy is now
the second stage's own output (runs/signoff_first.rst). The partition
came out exactly as in run 11. The top's placement shifted, and its final
round ended at -88.2 ps (TNS -2.6 ns), 51 ps worse than run 11. Its worst
paths are of the same kind as before: ``win_valid`` from ``u_part3``
through the cache's round-robin window choice into ``win_ready_q`` (an
arc of 586 ps out of the partition, then 415 ps of wire and five gates),
and the result queue's ``ready_q`` back to ``u_part3/cov_ready``. The
window choice needs the same treatment as the result path got in run 11
(a registered request), which was not made in time for this record. The
top's SLVT share came out at 28.8% and its hold-buffer area at 3.84%.

Not run in these records: the shift and MBIST modes in the flow's own
timing (sign-off times them), and flat timing in those modes.
