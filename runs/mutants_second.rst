Run 8: tests for the seven surviving mutants
============================================

Run 6 left seven mutants alive on the top's bench. We put each one by hand
into a copy of the RTL outside the repository (only in the partition
instance that the draw named, where it named one), ran the twelve bench
runs in the simulator on that copy, and confirmed that all of them still
passed. Each new test drives the ports and checks a rule of the
specification, so it holds wherever the RTL's lines move. The sign-off
command's bench and mutant checks then ran twice on the top's
configuration with 3 threads. The second pass (bench 533 s, mutants
1,139 s) catches all but mutant 98.

Causes and fixes
----------------

Mutant 3 (``pcf_tap.sv``, Exit1-DR always goes to Update-DR). The TAP
driver never paused a shift. It can now stop a DR or IR shift in Pause-DR
or Pause-IR and resume it. IDCODE is read through Pause-IR and Pause-DR in
the review run, and every MBIST status read pauses after 40 bits. The
mutant now fails the review and both MBIST runs. A capture followed
directly by Exit1 and Update, which coverage showed was never driven, is
checked in the same place.

Mutant 5 (``pcf_setup.sv``, bit 8 of reciprocal table entry 75, in
``u_part3``). No quad had a determinant whose top nine bits select that
entry on that partition, and a 30% error in the slopes rarely flips a
compare against the bench's random depths. The edges run now ends with
quads built so that pixel 0's first tap compares its reference depth with
exactly the stored depth (bias chosen from the reference model, compare
function equal). Any change to a slope then changes the coverage. A sweep
sends every one of the 256 table indices (determinant 256 to 511 times
2^16) to each of the four resident tiles, so every partition sees every
entry.

Mutant 7 (``pcf_compare.sv``, lane 0 reference bit 9 stuck at 1, in
``u_part1``). The reference and the stored depths never came within 512
units of each other. The same run sends flat quads (no slopes, every
pixel on a texel centre) whose receiver depth is the stored depth of that
texel, mostly with the equal function and some one unit either side with
every function. A stuck bit in any lane's reference or stored depth now
turns a full coverage into zero.

Mutant 10 (``pcf_regs.sv``, address bit 1 stuck at 1 in the carry select,
so PERF_REPLAYS and PERF_COPIES drop their pending carries). A carry
between counter bytes waits one cycle, and the bench had only read the
counters when idle. The minified run now streams 6,000 quads whose four
pixels are four texels apart, which gives three replay cycles per quad,
and reads PERF_REPLAYS back to back meanwhile (336 reads). No read may be
lower than the one before or higher than the model's total. A read that
lands in the cycle of a carry out of byte 0 and drops it comes back 256
low. About 3.9 such reads are expected per run, and the mutant gave four
in the simulator. This is a probability, not a certainty, and the seed or
a change of timing could give none.

Mutant 100 (``pcf_setup.sv``, bit 14 of the determinant's leading-one
search inverted, in ``u_part2``). It only acts when the determinant's
magnitude is below 2^15, which ordinary derivatives never give. The
exact-compare quads now sweep the leading one from bit 0 to bit 30, eight
quads per position spread over the four tiles.

Mutant 109 (``pcf_mbist.sv``, bit 4 of the start address of each
ascending element forced to 1, so elements 1, 2 and 5 skip addresses 0
to 15). The descending elements still read every address, so a flipped
bit is reported at the same macro and address. Only the run time changes,
by 80 cycles. The specification now states that done cannot rise before
2,560 ``tex_clk`` cycles after the start, since every macro is
single-port. Done needs two TCK edges to reach a capture, so the bench
places its first one-bit status capture at the last TCK edge that must
still read 0 (1,800 ns after the start at 50 MHz) and fails if done is
set there. The correct run shows done at 1,920 ns, the mutant at 1,800.
The first pass of the sign-off command still listed 109 as a survivor,
because our first version of this test polled every 120 ns from an
earlier start and could not resolve 80 cycles.

Mutant 98 (``pcf_regs.sv``, ``act_q3`` inverted as the load condition of
the read data register) stays. The register then loads in every cycle
but the acknowledging one, and it holds the final value again one
``tex_clk`` cycle after the acknowledge rises. The fabric side takes the
data only two ``fab_clk`` edges later, through the acknowledge's
synchronizer, so at 800 MHz against 1.44 GHz it never sees the
difference. The value would differ only when a carry between bytes 1 and
2 is pending at the read. We found no port stimulus that kills it at the
specified clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Survivors (30 drawn over all modules)
     - 4 (3, 5, 7, 10)
     - 0
   * - Survivors (20 drawn in control logic)
     - 3 (98, 100, 109)
     - 1 (98)
   * - Bench runs in Verilator, all twelve, one at a time
     - 20.9 s
     - 24.3 s
   * - Sign-off bench check's simulation time
     - 28.7 s
     - 24.2 s
   * - ``make bench`` in the simulator, with each run's build
     - none (no target)
     - 27.0 s
   * - Coverage at the top, lines and branches
     - not run by the sign-off command
     - 99.18% and 97.40%
   * - Coverage at the partition, lines and branches
     - did not build
     - 99.46% and 97.38%

The sign-off command's lines of the second pass:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 533 s
   PASS  mutants      2 of 2 items passed, 1139 s
         note: survivor 98 (control): rtl/top/pcf_regs.sv:118: u_regs.act_q3 inverted ...
   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The Verilator times were taken on a machine shared with other jobs, so
they move by a few seconds between runs.

Coverage ran once at each level, before the last change to the MBIST
check (and, at the top, before the capture-without-shift check was
added). It
leaves the output queue's FIFO path in ``pcf_out_queue`` (the
result port stalled with two results queued), the coverage clamp in
``pcf_reduce``, the cache's hit-queue and tag-bypass set compares, two
victim choices with a way in flight, and two default arms.

The partition's coverage needed the top's macro models in
``signoff/pcf_part.toml``, because its bench is the top's bench.

Protocol cases M2 and C2
------------------------

Every run now prints how often M2 was reached (a fifth line of a set
requested once one of four in flight has returned) and the most lines of
one set seen in flight. Both stay short of the case: M2 was reached 0
times, and the peak is 2 lines (edges and one other run). The protocol
models section of the specification now explains why the ports cannot
reach either case within the L2's 512-cycle latency. We did not try to
reach them with more stimulus.

What was not run
----------------

The hand-made mutants ran only in the simulator, and the sign-off
command's own mutants only in Verilator, where the random stimulus
differs (mutant 5 failed the resets run in the simulator by chance, but
not in Verilator). The last change to the bench, which counts a fifth
line only when exactly three of its set are in flight, came after the
second sign-off pass and was run in the simulator alone. The mutant draw was not repeated with other seeds. The
test for mutant 10 catches it only with a probability, as explained
above. ``make bench`` has its own bad case in ``tests/cases/bench_bad``,
a copy of the design whose TAP never pauses.
