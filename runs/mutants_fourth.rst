Mutants, fourth pass: the top's survivors of run 60
===================================================

The mutant check of sign-off run 60 on ``pcf_top`` (commit 3ecde61) met
both bars but left three survivors: 19, 98 and 109 in that run's draw.
Mutant 98 is the one argued in the second pass (run 8) and stays. We put
19 and 109 by hand into copies of the RTL outside the repository and ran
the twelve bench runs on each, in the simulator and in Verilator. Mutant
19 now fails the probe4 run. Mutant 109 cannot change any port, and we
argue it below.

Mutant 19
---------

``pcf_dispatch.sv`` line 350, the compare ``loads[p] == 5'd1`` inverted
where a completed tile load marks its entry held. An entry then stays
loading after its only load completes, and turns held too early when a
second load is queued behind the first. A loading entry still matches
its quads and the partition holds them behind the load, so every result
is right. What changes is rule 2 of the dispatcher (Plan, Request stage
and dispatcher): a loading partition takes no quad directly behind
another quad. With the mutant every partition takes at most one quad
every other cycle. The workload and probe4 streams go round-robin over
four tiles, so two quads in a row never go to one partition, and
1-probe quads are held to one every other cycle by footprint setup
anyway. No run could see the difference.

The probe4 run now sends a second stream after the round-robin one: 240
4-probe quads in runs of three per tile, the four resident tiles in
turn. Neighbouring quads share a tile in real traffic, so this is the
same throughput requirement on a more usual order. In the correct RTL
each run leaves the dispatcher back to back and the window rate is
4.000 quad-probes per cycle. With the mutant a run of three takes five
cycles, which gives 2.400. The run fails below 3.96, that is four per
cycle less 1% for the ends of the window, the margin of the sign-off
goal for the round-robin streams. ``tests/cases/bench_rate_bad`` plants
the same change and requires ``make bench`` to fail on it, and CI runs
that case.

Runs of four or more quads lose cycles in the correct RTL too. Runs of
four gave 3.888 and runs of eight 3.398 (seed 1, simulator). We did not
trace the stalls. The likely cause is the command credit, since a
partition raises ``cmd_ready`` only with three free entries and the
dispatcher sees it a cycle late. The bench keeps runs of three. Whether the specification's four quad-probes
per cycle should also hold for longer runs on one tile is left open.

Mutant 109
----------

``pcf_cache.sv`` line 840, the reset of ``at_last`` lost, so the
register keeps its value over a reset. ``at_last`` is read in one place,
``last_sent = fill_go && at_last``, which ends a tile load and raises
``fill_last``. It is written with 0 by ``starting``, three cycles after a
window offer, and again at every sector sent (``fill_go``). A value kept
over a reset could therefore matter only if a sector went out after the
reset before the next tile load started. That cannot happen:

- ``fill_go`` is ``r2_valid || h2_valid``. Both are reset, and so is
  every stage in front of them (``p_valid``, ``r0_valid``, ``r1_valid``,
  ``h1_valid``, ``hq_valid``, ``a_valid`` and ``b_valid``).
- ``h2_valid`` needs a hit queued in stage B, so a lookup issued by the
  walker. ``issue`` needs ``tile_active`` with ``preparing``,
  ``summing`` and ``starting`` all low. ``tile_active`` is reset and is
  set only by an offer, so the first lookup after a reset comes after the
  cycle of ``starting``, which has already written ``at_last``.
- ``r2_valid`` needs a return beat with ``r0_use``, so after the drain of
  576 cycles. The L2 returns the last beat of every line within
  ``L2_MAX_LATENCY`` = 512 cycles of ready (NANTES-PCF integration
  notes, Assumptions about the neighbours), so every line asked for
  before the reset has returned inside the drain and was dropped. A
  return after the drain answers a request sent after the reset, which
  needs an allocation in stage B and so again a lookup after
  ``starting``.

After every reset, ``starting`` writes ``at_last`` before the first
sector, and the kept value never reaches ``last_sent``. In four-state
simulation the mutant leaves ``at_last`` unknown from power-on until the
first tile load, and since ``fill_go`` is a known 0 until then no output
goes unknown. The scan chains, which could shift the register out, are
stitched only in layout, and ``scan_out`` is tied to 0 in the RTL and in
the netlist that the mutant check simulates.

We also tried it. A scratch copy of the bench, not committed because it
reads the cache's internal signals, waits until ``at_last`` is set while
the fill bus is idle, pulses ``tex_rst_n`` and then loads four tiles and
sends 40 quads, in six rounds with an invalidate between them. The state
is reached only with gaps between L2 beats (60% of beats delayed here),
because the last sector of a tile otherwise follows the one before it
directly. The mutant kept ``at_last`` over the reset in 5 of 6 rounds. A
trace of the texture ports and of ``ahb_hreadyout`` and ``ahb_hresp``
over 55,503 cycles was the same as the correct RTL's, apart from
``at_last`` itself.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - Simulator
     - Verilator
     - First failure
   * - Correct
     - 12 of 12 pass
     - 12 of 12 pass
     - none
   * - Mutant 19
     - probe4 fails, 11 pass
     - probe4 fails, 11 pass
     - ``stream in runs of 3: 2.400 quad-probes per cycle, want at least 3.96``
   * - Mutant 109
     - 12 of 12 pass
     - 12 of 12 pass, also with every register started at 1
     - none, equivalent as argued above

Seeds 1 to 6 in the simulator all gave 4.000 for the correct RTL and
2.400 for mutant 19. Bench times, on a machine shared with other jobs:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - probe4 run in Verilator
     - 0.15 s, 2.40 us simulated
     - 0.13 s, 2.60 us simulated
   * - All twelve runs in Verilator, one at a time, without the build
     - not measured
     - 9.9 s
   * - ``make bench`` in the simulator
     - not measured
     - 11.3 s
   * - ``tests/cases/bench_rate_bad``
     - none
     - 0.4 s, passes (``make bench`` fails as it must)

Sign-off run 62
---------------

Sign-off run 62 (commit ``7917695``) then repeated the mutant check with
this bench. It caught mutant 19 and all 30 of the first draw, and 18 of 20
in control logic, with 98 and 109 still listed as survivors::

  all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Its bench, coverage (lines 99.4%, branches 98.2%) and gate-level checks
passed with the new stream too.

What was not run
----------------

Our own mutants are hand-made copies of the RTL. Verilator ran seed 1
only. The experiment for mutant 109 ran in the simulator only.
