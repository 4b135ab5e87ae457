Runs 133 to 146: the design faults S11 and S12, both levels built again, and both levels through sign-off
==========================================================================================================

Two design faults changed the top's RTL (Design review, S11 and S12): a
clear start now restarts a running tag clear, and the MBIST controller
takes a start a cycle after the toggle arrives, with the mode bit still
set. The partition's RTL did not change, but its placement now keeps each
port's net on its one buffer. Run 133 is the partition, runs 134 to 136,
139 and 143 the top's layouts and trials, runs 141 and 142 a trial of
both levels that was dropped, and runs 137, 138, 140 and 144 to 146
sign-off runs. Slacks are ps at SS and hold ps at FF. "Flow" is the flow's own
timing of the final round on extracted wires, and "flat" is ``make
flat-timing``.

The faults
----------

The invalidate run now writes INVALIDATE after a texture reset at 23
cycles and at every half cycle from 38 to 72 cycles after the reset ends,
each with a reset of its own, and checks that STATUS bit 0 stays set for a
whole clear of its own, that ``req_ready`` rises within the drain and one
more clear, and that a quad then returns exact. On the RTL before the
mend, writes up to 55 cycles ended with the drain's clear, and those at
55.4 to 56.3 cycles stayed pending past the bound. The mbist run asserts
``trst_n`` in MBIST mode three times and checks the quads that read
address 0 exactly. In zero-delay simulation both bits resolve in the same
cycle, so ``make bench-sync-order`` binds a monitor into the controller
that holds the mode bit's or the start bit's first synchronizer flop one
cycle longer, as a metastable flop may, and fails if a command leaves the
controller. On the RTL before the mend it failed with the controller
running 2 cycles after ``trst_n``, and 21 of 24 corner quads wrong. The
monitor reaches inside the design, so it stays out of the sign-off bench.

The partition's port buffers
----------------------------

On run 117 the setup repair at placement had rebuffered ``cmd_data[145]``'s
net and left an inverter and a gate on the port itself, which sign-off's
electrical check fails. Run 133 keeps each port net with a single load
(1,089 nets) from the repairs once the ports are buffered. Sign-off's
electrical check alone then found every port buffered, and whole run 137
passed. The flow reads +7.5 ps of setup and +10.0 ps of hold, and the
cells grow by 71 um2, to 68.6% of the core.

Two of the kept nets are outputs whose buffer stands about 185 um from its
pin, ``mbist_fail[9]`` and ``[11]``, and at the top these pins rose in up
to 438 ps at SS against a 320 ps limit (run 140). Run 141 kept the inputs'
nets alone (907) and let the repairs put repeaters on the outputs: the
partition then met its limits (+7.3 ps, +9.7 ps, 68.9%), but the top built
on its new views (run 142) read -3.5 ps of hold against the final round's
file, with 7.42% hold buffers. That pair was dropped for a buffer at the
partition pins in the top's final round (run 143), which keeps run 133
and its sign-off.

The top's input paths
---------------------

Run 134 is the top on the new RTL and run 133's partition, with the final
round of run 129. The final round missed setup by 7.7 ps from
``l2_req_ready`` into the L2 request clock gate: an earlier hold repair had
put a delay cell (HB2, 27.7 ps at SS) on the port's own net, ahead of
every branch, and the clock gate's enable has 72 ps of setup time behind a
clock 118 ps earlier than the registers' mean. Run 135 stopped the L2
return trim 4 ps above the mode files; a padding step it also tried added
no buffer. Run 136 also
removes, before the final round's repairs, the hold cells on a
texture-clock input's chain of single loads from its port where that chain
ends in a shared net (314 cells), so that the final round's hold repair
pads only the branches that need it.

Sign-off's timing alone on run 136 (run 138) passed setup (+4.9 ps) and
missed hold at FF on four L2 return paths by up to 2.0 ps, where the flow's
final figure read them at +4.8 ps against the mode files. The final round
times the inputs against the reference register it chose before its own
clock changes, 3.2 ps off on these paths, and sign-off, with its own
parasitics and one corner at a time, read them 3.6 ps worse again. Run 139 ends the final round with a buffer in
front of each register that a texture-clock input reaches with less than
2 ps of hold against the final round's file (10 ps against the mode
files), where 12 ps of setup remain, and tries the register's SLVT flavour
where the buffer alone leaves too little: 61 buffers and one register
(``u_cache.next_valid``). With a 20 ps setup bound three registers kept no
buffer. A session of our own on run 139 with the final tree's reference
register reads every input path at +5.6 ps of hold or more against the
mode files.

Run 143 is run 139 with a buffer at each partition output pin over its
slew limit (8 pins), placed at the pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Final round
     - Flow, setup and hold
     - Hold buffers
     - Flat setup, hold, skew at FF
   * - 134
     - as on run 129
     - -7.7 ps (``l2_req_ready``), -4.2 ps
     - -
     - -
   * - 135
     - L2 return trim 4 ps above the mode files
     - -7.7 ps, -4.2 ps
     - -
     - -
   * - 136
     - and hold cells off the inputs' shared nets
     - +5.8 ps, -3.5 ps
     - 4.83%
     - +5.8 ps, +6.9 ps, ``u_part3`` +25.0 ps
   * - 139
     - and a buffer on input paths under 2 ps
     - +5.8 ps, +0.9 ps
     - 4.87%
     - +5.8 ps, +6.9 ps, ``u_part3`` +25.0 ps
   * - 142
     - as 139, on run 141's partition
     - +0.7 ps, -3.5 ps
     - 7.42%
     - -
   * - 143
     - as 139, and buffers at the partitions' output pins
     - +5.7 ps, +0.9 ps
     - 4.87%
     - +5.7 ps, +6.9 ps, ``u_part3`` +25.0 ps

The hold figures are against the final round's file, which asks 8 ps more
of the texture clock's inputs than the mode files. Run 136 rebuilt at 4
and at 8 threads gave the same DEF.

The top's hold buffers
----------------------

Run 136's hold buffers take 531.5 um2 of the top's 11,006 um2 of cell
area, 4.83%, where run 129 had 8.86%. Run 134, on the final round of run
129, already had 4.91%, so the fall came with the new netlist and its
placement and tree, not with the final round's changes. Counted by the
cells' loads, run 129 had 13,675 hold cells, 5,790 of them on scan chain
hops (most between the request stage's entries) and 4,137 on data pins,
and run 136 has 7,310, 3,790 on chain hops and 2,478 on data pins. Which
change of the netlist made the difference was not traced, and run 142
(7.42%) shows that a new placement can take the figure back over 7%.

The partition's utilization
---------------------------

The partition fills 68.6% of its fixed core, against 62% within 3 points.
Counted stage by stage against the synthesized netlist with the kit's cell
sizes, flip-flops as their scan twins: the netlist and the tap cells
already fill 65.1% at the floorplan, placement adds 754 um2 of repair
buffers (most in the timing-driven global placement's own buffering) and
takes out 340 um2 of synthesized cells, the clock tree adds 249 um2, and
hold buffers 697 um2 in all, about half of them on scan chain hops.
Registers and clock gates are 40% of the cells, and resizing changes the
area by less than 15 um2. Three attempts on copies of run 133:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stage judged
     - Cells (um2)
     - Utilization
     - Setup, hold
   * - Run 133
     - placement, final round
     - 23,754, 24,683
     - 66.5%, 68.6%
     - +12.2 ps at placement; +7.5 ps, +10.0 ps
   * - Slack given to area at placement (area recovery on the repaired
       placement changed no cell)
     - placement
     - 23,741
     - 66.4%
     - +9.0 ps
   * - Global placement keeps no resized cell below its overflow target
     - placement
     - 23,710
     - 66.4%
     - +8.4 ps
   * - Hold margins 3 ps in place of 10 ps and 5 ps
     - final round
     - 24,522
     - 68.2%
     - +6.2 ps, +8.0 ps; sign-off timing alone +12.0 ps, +7.7 ps

None comes near 65%: without any repair or hold buffer the netlist, the
tree and the port buffers would fill about 65.8%. The first two save no
more than a new placement moves, and cost 3 to 4 ps of setup. The third
trades 2.1 ps of sign-off hold for 0.4 points and would rebuild the top on
new views, so it was not taken. Reaching the target needs a smaller
netlist: cells above the smallest drive of their function hold 1,596 um2,
which is about what the target needs.

The hand-off views' timing
--------------------------

``make handoff`` on runs 133 and 139 (and again on 143) read the top's view about 22 ps
optimistic at SS and 9 ps at FF on every output. The mode files drive
every input through a BUFx2, the clock pins too, and its delay into the
clock tree's root (22.4 ps at SS, 8.2 ps at FF on ``tex_clk``) counts into
every clock path of the flat design, while the view is written without it
by design. The wrapper that times the view now drives its clock pins with
the same cell. The top's view then passes at FF (+0.4 ps most optimistic)
and on its outputs at SS, and its inputs read up to 19.6 ps optimistic at
SS, the worst on L2 return pins whose port nets rise in about 52 ps. The
partition's view passes at SS (+1.8 ps) and reads 4.0 ps optimistic at FF
(``u_part3/fill_sector[8]``). These stay on the pending list.

Sign-off
--------

Run 137 is a whole run of the partition with ``--record`` on run 133's
layout from commit ``b7ffd58``. It ends in SIGNOFF PASS: 28 checks pass,
setup +11.0 ps at SS and hold +9.6 ps at FF in every mode, IR 0.39% and
0.31%, power 172.2 mW, every port buffered, and the gate-level runs 24 of
24. Its mutants' three survivors are the equivalent ones of the run record
"Run 23: tests for the partition's seven surviving mutants".

Run 138 is sign-off's timing alone on run 136 (``--only slack``): setup
+4.9 ps, and hold short at FF by up to 2.0 ps on four L2 return paths,
which run 139 mends. Run 140, a whole run on run 139 from commit
``a1c2264``, passed 23 checks, slack among them (setup +4.9 ps, hold
+4.0 ps at FF), and failed electrical on the slew of
``mbist_fail[9]`` and ``[11]`` at every partition; it was stopped there,
and run 143 mends it.

Run 144 is a whole run of the top with ``--record`` on run 143's layout
from commit ``8f27c2e``, with run 137 under the build's sign-off folder.
It passed 28 checks and failed one:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail pcf_part: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL pcf_top (not signed off): 28 passed; failed: levels

The trial's build folder had merged the partition's GDS again after run
137 (a hand-off run rebuilds it), and the merge writes time stamps, so the
file differed from the one run 137 judged while its DEF did not. With that
file put back, run 145 started the same whole run from commit
``af8a0d5`` and stopped when the machine's disk filled, and run 146 is
that run again.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 860 s
   PASS  slack        72 of 72 items passed, 863 s
   PASS  gatesim      24 of 24 items passed, 974 s
   PASS  mutants      2 of 2 items passed, 1744 s
   PASS  ir           2 of 2 items passed, 1987 s
   PASS  drc          3 of 3 items passed, 3591 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pcf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup passes at SS by +4.8 ps (a fill bus pin into ``u_part3``) and hold
at FF by +4.0 ps (the L2 return registers) in every mode, IR reads 1.68%
and 1.56%, the gate-level runs pass 24 of 24, and the power of the whole
block, with each partition at run 137's figure, is 811.8 mW. Mutant 10 survives: the
reset of ``u_mbist.mode_q``, the mode bit's register, taken out. That
register then follows the synchronizer through a texture reset, so in the
first cycle after a reset with MBIST mode set the command register carries
the mode bit one cycle early, with no operation. While the mode bit is set
no quad may be sent (Test description, MBIST), so no port can tell. Mutants
98 and 109 are those of the run record "Mutants, fourth pass: the top's survivors of run
60".

Not checked
-----------

The stale reference register of the final round is worked around with
margin, not mended: the final round still reads its inputs against the
register it chose before its clock changes. The top's hold buffers on scan
chain hops were not cut by a chain order that follows the clock tree. The
partition's outputs ``mbist_fail[9]`` and ``[11]`` keep their drivers far
from their pins, which the top's buffers make good; a partition whose
outputs are repeated (run 141) was not taken further. The hand-off views'
input optimism at SS and the partition's at FF were traced no further
than the figures above. The GDS merge writes time stamps, so a GDS merged
again differs from the one a sign-off run judged, and the top's levels
check then fails (run 144).
