Runs 17 and 18: whole sign-off runs of the partition and the top
=================================================================

Run 17 is ``signoff run signoff/pcf_part.toml -j 4 --record`` on run 15's
routed partition, from a checkout of the commit that first had run 15's
configuration, with nothing else writing its build folder. It ran every
check in every mode (func, shift, mbist) and corner (SS, TT, FF), in
about 3.3 hours beside the top's runs.

Run 18 is the top on run 16's layout. A whole run was started first and
was stopped after 80 minutes: by then its DRC had cut the top's GDS into
620 windows and had judged none, which at this machine's share would have
taken about three more hours. Its other findings (below) were mended in
the constraints and the macro models, and run 18 is then
``signoff run signoff/pcf_top.toml -j 4 --only`` with every check but
``drc``, on the same layout. The top's DRC is not run (``pcf_top:drc`` in
``signoff/pending``).

Verdicts
--------

Run 17 (pcf_part), verdict SIGNOFF FAIL. Passed: lock, size, placement,
design, structure, grid, equiv, crossings, rtl, coverage, macros, bench.
Passed but for a pending row under which nothing failed (the rows went):
lvs, electrical, parasitics, slack (every mode at SS, TT and FF), corners,
power, routing, drc (102 of 510 windows), mutants (both bars). Open: ir,
gatesim, and clocks, sdc, constrained and exceptions, whose audit of the
shift mode at SS had not finished when the command's time-out ended it.
Not applicable: frozen, antenna, rebuilt, levels, goals, faults.

Run 18 (pcf_top, every check but drc), verdict SIGNOFF FAIL. Passed:
lock, size, structure, design, grid, equiv, placement, crossings. Failed
only on stale pending rows: lvs, parasitics, corners, power, macros,
routing, clocks, sdc. Open or failed on findings: slack (setup -46.0 ps at
SS in the functional and MBIST modes, u_part3/win_tile[26] into
u_cache.tile[26], 236 endpoints; the shift mode's hold misses below),
electrical (trst_n meets logic with no buffer), ir (5.25% and 5.00%
against 1.8%, at the cache's tag macros), bench, coverage and mutants
(the invalidate run failed, see below), gatesim (the same run), rtl,
goals, exceptions and constrained (the two constraint changes that were
then taken back), levels (the partition's run predates a top RTL change).

Findings and what followed
--------------------------

.. list-table::
   :header-rows: 1

   * - Level and check
     - Finding
     - Action
   * - pcf_part ir
     - static drop 1.02% on VDD and 1.12% on VSS against 0.6%, worst at
       the clock tree's buffers in the middle of the die
     - open: the core grid's M5 and M6 straps stand 5.4 um apart; a denser
       M5 grid needs a new partition layout
   * - pcf_part gatesim
     - mbist_flip failed from every start on both netlists: the sign-off
       command's flattened netlist names the bank macro
       ``u_u_banks.u_bank5.u_macro``, so the bench's fault target never
       matched and no bit was flipped
     - the macro models match a target component by component, through
       such names (a small Verilator case shows it); the partition's
       gate-level runs are to be repeated
   * - pcf_part gatesim
     - edges failed from the second random start on both netlists: the L2
       model found line 7 outstanding for more than 512 cycles
     - open, not yet explained
   * - pcf_part mutants
     - both bars met, with seven survivors in the footprint setup
       (``fits5``), the crossbar's clash detection and the output queue
     - open: each needs a better test
   * - pcf_part drc
     - passes on 102 of the die's 510 windows, drawn by the command
     - the pending row goes
   * - pcf_top crossings (stopped whole run)
     - ``trst_n`` held to the reset-synchronizer scheme, and the
       partitions' ``scan_in`` pins, fed straight from the top's
       ``scan_in``, as 52 unlisted crossings
     - ``trst_n`` has its own entry, since it resets and releases the TAP
       directly as the interface specifies after IEEE 1149.1; the
       ``scan_in`` pins are listed with their reason
   * - pcf_top slack (a second run of the timing checks)
     - ``u_part0/scan_out[9]`` into a top SI pin at -1.04 ns in the
       functional and MBIST modes; 37 hold misses in the shift mode
       between the two functional clocks, on the register crossing's D
       inputs (down to -401 ps)
     - the partitions' ``scan_out`` and the top's ``scan_in`` are bounded
       by the 4 ns shift period outside the shift mode; in the shift mode
       paths between the clocks end at no scan flop's D input, because
       every scan flop takes SI there

Run 18's bench failure decided the last RTL change: with the L2 pin stage
of run 16, ``+test=invalidate`` fails in the sign-off command's simulator
(PERF_COPIES rose by 1 with 0 copy chances), in the bench, coverage,
mutant and gate-level runs alike, while it passed in run 17's bench
without that stage. The pin stage was reverted, and the top in the
repository builds as run 15. Its constraint changes that run 18 and the
early sign-off in CI found wrong (a bound from the partitions' scan_out
into fab_clk that matches no path, and false paths on the shift mode's D
inputs between the clocks, which left those crossings unbounded) were
taken back too; the shift mode's hold misses stay listed.

Report excerpts
---------------

From run 17's log::

    OPEN  ir           0 of 2 items passed, 5711 s
        fail drop/VDD: 1.0156 % (at most 0.6), 7.11 mV at clkbuf_4_0_0_tex_clk (67.5, 178.47)
        fail drop/VSS: 1.1167 % (at most 0.6), 7.82 mV at clkbuf_leaf_375_tex_clk (67.5, 202.5)
    FAIL  drc          3 of 4 items passed, 9380 s
        note: the deck ran on 102 of the die's 510 windows; --seed draws others

From run 18's log::

    OPEN  slack        70 of 72 items passed, 2696 s
        fail setup/func/SS: -0.046021 ns (at least 0), u_part3/win_tile[26] to u_cache.tile[26]$_DFF_P_/D; 236 of 28981 endpoints miss
    OPEN  ir           0 of 2 items passed, 3806 s
        fail drop/VDD: 5.2499 % (at most 1.8), 36.7 mV at u_cache.g_tag[1].u_tag.u_macro (340.387, 220.08)
    FAIL  bench        16 of 17 items passed, 3060 s
        fail run/test=invalidate: BENCH FAIL, after: ERROR 47241000 invalidate: PERF_COPIES rose by 1 with 0 copy chances

Not run: the top's DRC, and a whole run of the top on run 15's layout.
