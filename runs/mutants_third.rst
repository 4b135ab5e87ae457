Run 23: tests for the partition's seven surviving mutants
=========================================================

Run 17's mutant check on ``pcf_part`` met both bars (27 of 30 and 16 of 20
caught) but left seven survivors: one in the footprint setup's probe-count
bounds, five in the crossbar's clash detection and one in the output
queue. We put each one by hand into a copy of the RTL outside the
repository, in the partition module, so in all four instances as the
partition's check does. Four changed the results or the counters under
stimulus the bench never sent, and now fail. Three change nothing that
any input can reach, and we argue them below.

Causes and fixes
----------------

Mutant 14 (``pcf_setup.sv``, bit 22 of ``96 * lmin`` stuck at 0 in the
bound for ten probes). The bound then drops by 2^22 when that bit is set,
so a quad with ``lmaj`` just under ``100 * lmin`` takes 12 probes instead
of 10. The bench never sent a quad near the bounds of 10, 12 or 14 probes.
The rob run now ends with quads whose squared axis lengths are exactly at
each bound (``lmaj = n*n * lmin`` for n = 2 to 14, and ``81 : 64`` for the
isotropic bound) and one unit above it, on either major axis, with a
random minor length. The mutant gives wrong coverage there.

Mutant 18 (``pcf_crossbar.sv``, tap 12's ``y[0]`` seen as 1 when it is
compared with tap 6's bank). Taps 12 and 6 (lane 3 tap 0, lane 1 tap 2)
then look like one bank when they are not, or like two banks when they
are one. The first costs a needless replay cycle, the second lets both
taps read one bank at once with their words ORed together, or leaves tap
12 unread. Random quads rarely put those two lanes in that relation.

Mutant 90 (``pcf_crossbar.sv``, taps 13 and 11 always seen at the same
word). When lane 3 tap 1 and lane 2 tap 3 ask one bank for different
words, tap 13 takes tap 11's word.

For 18 and 90 the minified run now ends with bank patterns: 1-probe quads
whose four pixels are placed at given offsets from a position that is a
multiple of 4, so the lanes' taps meet in banks as the crossbar rule in
the specification (Crossbar and replay) describes. Each pixel sits at the
centre of its taps, the slopes and bias are 0, and each pixel's receiver
depth is the stored depth of one of its taps with the equal compare, so a
tap that reads any other word changes the coverage. Every pattern runs on
all four tiles with each tap as the target, and PERF_REPLAYS must rise by
the model's count for that pattern alone. Five patterns were found with a
small model of the conflict stage to change the replay count or a tap's
word under mutant 18 or 90. A sixth is the minified stream's spacing, and
16 quads with random offsets follow.

Mutant 102 (``pcf_out_queue.sv``, bit 2 of the write index's next value
stuck at 1 while ``cov_ready`` is low). The write index jumps by four, and
the queue then returns entries that were never written. The bench never
backed up a partition's output queue: ``cov_ready`` was low in 42 cycles
of the rob run, but the queue never held an entry. The rob run now sends
three waves of three 16-probe quads to every partition followed by 64
1-probe quads. The 1-probe quads then finish in all four partitions at
once, two results a cycle against the ROB's one, and each output queue
holds entries in about 90 cycles. A single 16-probe quad per partition
was too short a hold.

Equivalent mutants
------------------

In any group from the stepper, every lane is live (``LANES`` = 4 and every
quad has a multiple of four slots), and the taps of one lane are
``(x, y)``, ``(x', y)``, ``(x, y')`` and ``(x', y')`` with ``x'`` equal to
``x + 1`` or, when clamped, to ``x`` (the same for y). Two taps of one lane
share a bank only when they are the same texel. These two facts decide
the remaining three.

Mutant 27 (``same_word[8][2]`` inverted in ``remaining_clash``) and mutant
105 (the term for taps 15 and 3 removed from ``remaining_clash``). Taps 2
and 3 belong to lane 0. Any lower-numbered tap in their bank is a tap of
lane 0 and so the same texel, so taps 2 and 3 are always served in the
first cycle of a group. ``remaining[2]`` and ``remaining[3]`` are
therefore always 0, and neither term can ever be true.

Mutant 103 (the term for taps 13 and 3 removed from ``tap_clash``). If
lane 3 tap 1 and lane 0 tap 3 meet at different words, another pair
always does too: taps 12 and 2 when neither lane is clamped in x, taps 13
and 2 when lane 0 is (tap 2 is then tap 3), and taps 12 and 3 when lane 3
is (tap 12 is then tap 13). ``tap_clash`` keeps its value. The register
copy of the same bank compare, which the later cycles use, is not mutated.

The model of the conflict stage agreed: no difference for these three in
60,000 random groups with random tile clamps, down to one-texel maps.
They also pass both new runs in the simulator and in Verilator. The
sign-off command's proof could not show them equivalent because the facts
above hold only for groups that the stepper makes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Simulator
     - Verilator
     - First failure
   * - 14
     - rob fails
     - rob fails
     - coverage of a quad at the ten-probe bound
   * - 18
     - minified fails
     - minified fails
     - ``bank pattern 0: PERF_REPLAYS rose by 32, model 16``
   * - 90
     - minified fails
     - minified fails
     - coverage of pattern 3 (``got 0080000400040004000 want 0084000400040004000``)
   * - 102
     - rob fails
     - rob fails
     - simulator: ``texture-side control output unknown``; Verilator: the
       ROB's assertion that no slot is written twice
   * - 27, 103, 105
     - pass
     - pass
     - equivalent, as argued above

The unmutated RTL passes all twelve runs in both simulators. Bench times
before and after, on a machine shared with other jobs:

.. list-table::
   :header-rows: 1

   * - Item
     - Before (run 17)
     - After
   * - minified run in Verilator
     - 1.3 s, 6 us simulated
     - 1.8 to 2.7 s, 7 us simulated
   * - rob run in Verilator
     - 0.5 s, 3 us simulated
     - 0.8 to 1.1 s, 3.2 us simulated
   * - all twelve runs in Verilator
     - about 40 s
     - 61 s (two at a time, under load)
   * - ``make bench`` in the simulator
     - 27.0 s
     - 41.6 s

The minified run's watchdog went from 8 to 14 us, about twice its new
length.

What was not run
----------------

The sign-off command's mutant check was not repeated, so the new tests
are not yet seen to kill the command's own mutants 14, 18, 90 and 102 in
its netlist. Our hand-made mutants are the same changes at the RTL, made
in one copy behind a plusarg for Verilator and in separate copies for the
simulator. Coverage and the top's mutant check were not rerun. Mutant 102
in Verilator is stopped by the ROB's assertion before the bench's own
result check, and the command keeps assertions only in the top's RTL,
where this one stands. Mutant 14 is caught only when a random minor
length sets bit 22 of ``96 * lmin`` in one of the 16 quads exactly at the
ten-probe bound. Half of the minor lengths from 2048 to 4096 do, so a seed
misses it with a chance of about 1 in 65,000. The bench's Verilator time is now about
61 s under load, over the sign-off bench's aim of 40 s for all runs, and
should be measured again on an idle machine.
