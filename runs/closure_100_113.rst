Runs 100 to 113: the top's grid under the partitions' centre lines, and the final round closed again against sign-off
========================================================================================================================

Run 100 rebuilds the top from its floorplan with a new grid over the
partitions, on run 35's partition. Runs 101 to 111 are trials of the
top's final round on run 100's routed layout, each from the same routed
database; run 111 was rebuilt in the project's build folder at 8 threads
with the same DEF and netlist, checksum for checksum (the trials ran at 4,
5, 7 and 8 threads and rebuilt run 100 equal at 5). Runs 112 and 113 are
whole sign-off runs with ``--record``; runs 114 and 115, trials after
them, try to mend the one check that run 112 failed. Slacks are ps at SS and hold ps at
FF; "flow" is the flow's own timing of the final round on extracted wires,
"sign-off" is sign-off's slack check alone (``--only slack``) on the same
layout, and "flat" is ``make flat-timing``.

The IR check and the partitions' supply pins
--------------------------------------------

Sign-off's IR check draws each partition's current at the middle of each
of its supply pins, the M6 straps that run its whole 137.7 um width, and
read the top at 3.14% on VDD and 2.13% on VSS against 1.8% (runs 60 to
98). ``ir/VDD.current.csv`` of run 98 shows where: on ``u_part1`` the
middle of each VDD pin (x = 226.07 um) lay 4.6 and 6.2 um from the two
nearest VDD straps of the top's M7 (x = 230.71 and 219.91 um), and 1.7 to
2.1 mA of each pin's 3.9 mA ran along that length of 0.288 um M6 (about
6 ohm). The other partitions, placed at other phases of the core's 10.8
um M7 pitch, had a strap 0.8 to 2.9 um from their middles and read 13.0
to 18.0 mV against ``u_part1``'s 22.0 mV. The drop was that M6 run, not
the straps above it.

The top's grid now gives every partition the same M7 pairs at the core's
10.8 um pitch, counted from the partition's own edge, with one pair
astride its centre line: VSS 0.69 um left of it, VDD 0.14 um right
(Specification, Power). The core's M7 straps stay everywhere else. Our
estimate with the pins whole, on run 97's placement with the grid built
again and run 98's instance powers, read 1.67% and 1.73% before the
layout was rebuilt.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Where
   * - run 97, core's M7 over the partitions (sign-off run 98)
     - 3.14% (22.0 mV)
     - 2.13% (14.9 mV)
     - ``u_part1``'s middle
   * - run 100, partitions' own M7 pattern (IR check alone)
     - 1.68% (11.8 mV)
     - 1.46% (10.2 mV)
     - tag macro 1; the reorder buffer's read clock buffer
   * - run 111 (whole sign-off run 112)
     - 1.68% (11.8 mV)
     - 1.46% (10.2 mV)
     - as on run 100

The pending row that named the check a tool item goes, since the check
passes with the grid that the design needs under its own model.

Run 100: the layout built again
-------------------------------

The grid changes the M7 tracks over the partitions, so placement, the tree
and the routes follow. Run 100's tree reaches ``u_part2`` and ``u_part3``
over a long trunk (``clkbuf_4_2_0_tex_clk``, 85.7 ps at SS), and the
top's registers are clocked 52 ps earlier than on run 97.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 97
     - Run 100
   * - Flow setup, TNS
     - -13.3 ps, -0.04 ns
     - -12.9 ps, -0.02 ns
   * - Sign-off setup, hold
     - +0.3, +2.1 ps
     - -14.6 ps on 182 endpoints (L2 return pins), +7.55 ps
   * - Flat setup
     - -7.3 ps, 5 endpoints
     - -14.2 ps, 242 endpoints (L2 return pins, fill bus)
   * - Flat skew, SS and FF
     - -24.0 to +14.3, -5.8 to +22.0 ps
     - -22.3 to +17.9, -3.6 to +33.7 ps
   * - Top registers' mean clock arrival, SS
     - 688.9 ps
     - 636.7 ps

The L2 return pins
------------------

The final round pads the L2 return paths for hold 8 ps beyond the mode
files (the final round's constraint file, runs 52 to 82). Sign-off, with
its own extraction and its own reference register for the port budgets
(``u_dispatch.cmd_copy[592]``, 687.8 ps with the late derate), read these
paths 17.6 ps worse in setup than the flow (``p_data[211]``: -14.6 ps
against +3.3 ps) and 7.4 ps better in hold against the mode files
(16.7 ps and more). Read with sign-off's parasitics in the flow's timer,
the top registers' mean arrival is 9.3 ps later at both corners than with
the flow's (646.0 against 636.7 ps at SS, 393.4 against 384.1 ps at FF).
An own timing session on sign-off's database and parasitics, one corner
at a time, reproduced sign-off's -14.648 ps, and gave
the L2 return pins' hold that sign-off's report leaves out.

.. list-table::
   :header-rows: 1

   * - Run
     - Final round, against run 100
     - Flow
     - Sign-off
     - Flat
   * - 101
     - the L2 return pins keep the mode files' hold; no partition delay
       buffer that would take flat skew past 25 ps; ``u_part3``'s leaf
       clock buffer one size up
     - -72.5 ps, TNS -0.78 ns
     - -63.1 ps, 211 endpoints
     - skew ``u_part3`` +54.5 ps at FF
   * - 102
     - as 101, ``u_part3``'s clock pin moved onto its leaf buffer's input
       net instead
     - -51.8 ps, TNS -1.18 ns; 119 ps of slew at the pin
     - -
     - -
   * - 103
     - as 101, faster flavours on ``u_part3``'s clock branch instead
     - -67.3 ps (fill bus into ``u_part3``), TNS -2.44 ns; skew SS -12.2,
       FF +25.8 ps in the flow's estimate
     - -66.6 ps, 288 endpoints
     - -
   * - 104 to 106
     - the L2 return pins keep the mode files' hold; the skew guard at 25
       or 30 ps, or none (105); the tree's repair target 20 ps (104, no
       change to the tree)
     - -51.7 ps, TNS -1.06 to -1.09 ns
     - -
     - -
   * - 107
     - run 100's round, then one SLVT BUFx2 hold buffer out of each L2
       return path under 20 ps of flow setup where the mode files' hold
       can spare 9 ps (97 out)
     - -12.9 ps
     - -13.1 ps, 90 endpoints
     - -13.4 ps, 148 endpoints
   * - 108
     - as 107, any BUFx2 hold buffer, its delay read on the fast path (115
       out)
     - -12.9 ps
     - -12.0 ps, 74 endpoints
     - -12.2 ps, 131 endpoints
   * - 109
     - as 108, any hold buffer (194 out)
     - -12.9 ps
     - -7.6 ps, 29 endpoints
     - -9.9 ps, 56 endpoints
   * - 110
     - as 109, then the paths from the texture clock's inputs under 20 ps
       one flavour faster (587 cells, hold 5 ps above the final round's
       file; 145 out)
     - -12.9 ps
     - -7.6 ps, 12 endpoints
     - -
   * - 111
     - as 110 with the inputs' hold held 5 ps above the mode files (659
       cells), then larger drives on those paths (850 cells) and on the
       fill bus paths still short (24 cells); no hold buffer left to take
       out
     - -0.21 ps, TNS -0.39 ps; hold -6.3 ps against the final round's
       file
     - +0.14 ps, hold +7.55 ps
     - -0.2 ps, 1 endpoint; hold +7.8 ps

Keeping the mode files' hold on the L2 return pins in the final round's
repair (runs 101 to 106) moved the routed repair onto another course: it
began with 848 setup misses instead of 900, stopped after 81 sizings where
its price of area per period said further steps cost more than they
gained, and left ``u_cache.fill_data[121]`` at -51.7 ps and the queue's
``ready_pin_q`` at -51.5 ps, which run 100's repair had sized to +10.8 and
+4.5 ps. Taking hold buffers out after the repairs (runs 107 to 109) and
speeding the input paths up then (runs 110 and 111) leaves the rest of
the round as run 100 had it.

In run 111 sign-off's remaining misses of run 110 all closed: the L2
request ready path into the cache's request clock gate (-7.6 ps), the
fill bus into ``u_part3`` (-6.8 ps), the L2 return and request pins (up
to -6.4 ps).

The partitions' skew
--------------------

Run 100's tree clocks ``u_part2`` and ``u_part3`` 17.9 and 10.1 ps after
the top's registers at SS and 33.7 and 33.3 ps after at FF, against 30 ps.
Their trunk is long, and a wire's delay is the same at both corners while
a cell's falls by about half at FF, so both are 16 to 23 ps later at FF
than at SS; run 97's tree had the same spread. The fill bus into them
wants them late at SS: it runs about 310 um through 12 SLVT buffers and
still missed by 12.9 ps in the flow on run 100. Three attempts:

- Run 101: ``u_part3``'s leaf clock buffer one size up. Legalised and
  routed again, it made ``u_part3`` later: +54.5 ps at FF.
- Run 102: ``u_part3``'s pin moved onto the net that drives its leaf
  buffer. The pin then had 119 ps of slew, and the partition's view gave
  its outputs 11 ps more clock-to-output than on run 100.
- Run 103: faster flavours on ``u_part3``'s branch, which share one
  layout and need no routing. The flow's estimate put ``u_part3`` at
  -12.2 ps at SS and +25.8 ps at FF, within the limit, but the fill bus
  into it then missed by 67.3 ps, 22 ps more than runs 104 to 106 without
  the change.

Flat hold at FF, which the skew allowance guards in the budgets, passes at
+7.8 ps on run 111. The skew stays on the pending list with these
figures.

Whole sign-off runs
-------------------

Both from commit ``998d420``, with ``--record``. Started side by side (the
top at 8 jobs, the partition at 5), the two ran the machine out of memory
after 40 minutes and the top's run was killed; it ran again alone, at 10
jobs, once the partition's had ended.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and layout
     - Verdict and figures
   * - 112
     - pcf_top, run 111
     - SIGNOFF FAIL, 28 checks pass and one fails. Setup +0.14 ps, hold
       +7.55 ps in every mode and corner; IR 1.68% and 1.46%; DRC and LVS
       clean; mutants 30 of 30 and 18 of 20; lines 99.4%, branches
       98.2%; 802.2 mW; levels passes on run 113. The clock check fails:
       ``u_cache.p_data[88]`` and nine other L2 return registers under
       one leaf buffer are clocked 42.1 ps after the registers' mean at SS
       against 34.7 ps (5% of the period), in the functional and MBIST
       modes
   * - 113
     - pcf_part, run 35
     - SIGNOFF PASS, 28 checks: setup +5.5 ps, hold +9.7 ps, drop 0.38%
       and 0.33%, 169.9 mW, mutants 29 of 30 and 18 of 20, lines 100%,
       branches 99.0%; its figures equal run 99's

Run 112's summary lines (sign-off's own output, shortened to its check
lines):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  crossings    14 of 14 items passed, 98 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  bench        17 of 17 items passed, 370 s
   PASS  parasitics   3 of 3 items passed, 541 s
   PASS  electrical   19 of 19 items passed, 565 s
   PASS  slack        72 of 72 items passed, 568 s
   PASS  corners      14 of 14 items passed, 568 s
   PASS  coverage     3 of 3 items passed, 592 s
   PASS  rtl          6 of 6 items passed, 644 s
   PASS  gatesim      24 of 24 items passed, 657 s
   PASS  power        5 of 5 items passed, 758 s
   PASS  lvs          7 of 7 items passed, 1063 s
   PASS  macros       19 of 19 items passed, 1146 s
   PASS  mutants      2 of 2 items passed, 1194 s
   FAIL  clocks       31 of 33 items passed, 1197 s
           fail port_skew/func/SS/tex_clk: 0.042137 ns (at most 0.03472), u_cache.p_data[88]$_DFF_P_/CLK at 0.688, mean 0.6459; 10 of 980 port registers 
           fail port_skew/mbist/SS/tex_clk: 0.042137 ns (at most 0.03472), u_cache.p_data[88]$_DFF_P_/CLK at 0.688, mean 0.6459; 10 of 980 port registers
   PASS  constrained  26 of 26 items passed, 1198 s
   PASS  exceptions   3 of 3 items passed, 1198 s
   PASS  sdc          31 of 31 items passed, 1199 s
   PASS  ir           2 of 2 items passed, 1354 s
   PASS  routing      6 of 6 items passed, 1587 s
   PASS  drc          3 of 3 items passed, 2496 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pcf_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Run 113's:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  macros       7 of 7 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  crossings    4 of 4 items passed, 654 s
   PASS  lvs          7 of 7 items passed, 695 s
   PASS  coverage     3 of 3 items passed, 776 s
   PASS  parasitics   3 of 3 items passed, 887 s
   PASS  electrical   19 of 19 items passed, 888 s
   PASS  slack        54 of 54 items passed, 892 s
   PASS  corners      14 of 14 items passed, 892 s
   PASS  bench        15 of 15 items passed, 904 s
   PASS  rtl          7 of 7 items passed, 1447 s
   PASS  power        3 of 3 items passed, 2139 s
   PASS  ir           2 of 2 items passed, 2383 s
   PASS  gatesim      24 of 24 items passed, 2449 s
   PASS  routing      6 of 6 items passed, 2467 s
   PASS  drc          3 of 3 items passed, 2599 s
   PASS  mutants      2 of 2 items passed, 2734 s
   PASS  exceptions   3 of 3 items passed, 3538 s
   PASS  constrained  26 of 26 items passed, 3539 s
   PASS  clocks       15 of 15 items passed, 3539 s
   PASS  sdc          29 of 29 items passed, 3540 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Port registers after run 112
----------------------------

Run 112's clock check holds every register on a port path within 5% of
the period of the registers' mean clock arrival. Run 100's tree clocks
``u_cache.p_data[88]`` and nine more L2 return registers, all on one leaf
buffer (``clkbuf_leaf_230_tex_clk``, 16 levels from the root), 42.1 ps
after the mean at SS; at FF the worst port register is 15.5 ps from it.
The final round does not move them: run 105, with another final round,
has them at the same place. An own timing session on sign-off's database
and parasitics reproduces the check's 42.1 ps and its 10 registers, and
judged the two trials without a whole run. The final round moved port
registers from their leaf clock net to the net that drives the leaf
buffer, one buffer earlier:

.. list-table::
   :header-rows: 1

   * - Run
     - Registers moved
     - Port skew at SS
     - Setup in sign-off
   * - 114
     - 66, every one more than 30 ps after the flow's mean
     - 52.1 ps in the flow's own reading (86 over): the parent nets,
       loaded, clocked other registers later
     - passes (slack alone)
   * - 115
     - 9, more than 40 ps after the flow's mean (sign-off's mean lies
       about 9 ps later)
     - 41.0 ps, 23 registers over
     - -7.6 ps on 5 endpoints, the fill bus into ``u_part3`` (flow -7.3
       ps)

Neither is kept; the item is on the pending list with these figures. A
tree that balances this branch is the cause's own mend, and needs the
layout rebuilt from the tree.

Own checks on run 111
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - setup -0.2 ps on 1 endpoint (``u_part3/mbist_cmd_q[8]``), hold
       +7.8 ps; skew fails at FF (``u_part2`` +33.7, ``u_part3`` +33.2 ps)
   * - Floorplan check on the routed DEF
     - 27 pass: SLVT 15.4% at the top (12,181 of 79,332), 12.4% over the
       whole block; hold buffers 5.75% of the cell area (640.3 of 11,144
       um2)
   * - Chain file
     - 56 chains, 2,093 to 2,094 registers, 53 lockup latches, equal to
       the committed file
   * - Gate-level runs
     - MBIST clean and with a flipped bit, the TAP replay, the scan flush
       and both control-output checks pass
   * - Hand-off views
     - pins, manifest and GDS agree; Liberty port timing within +13.6 and
       -8.9 ps of flat timing at SS at the top (+19.3 and -14.7 ps on run
       97), against 2 ps optimistic: fails as listed
   * - IR estimate (run 112's powers, current at 16 points along each pin)
     - 1.69% (11.8 mV) and 1.46% (10.2 mV), against 1.8%

What was not checked
--------------------

- The input margin (20 ps), the hold kept above the mode files (5 ps)
  and the trim's setup threshold (20 ps) were each tried at one value.
- The partition was not run again from a later commit than run 113's; its
  inputs did not change after it.
- The flow-to-sign-off gaps (9.3 ps in the mean arrival, 17.6 and 7.4 ps
  on the L2 return pins) were measured on run 100's layout only.
- A tree that balances the far partitions without costing the fill bus
  (a wider trunk, the clock on upper layers) was not tried: each needs the
  layout rebuilt from the tree.
- Whether the grid change alters the partitions' own drop was not
  checked: the partition's grid and layout are unchanged, and its own IR
  check feeds its pins whole.
