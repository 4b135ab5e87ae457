Runs 92 to 99: the result and L2 request outputs in flat timing, and the IR check tried again
=============================================================================================

Runs 93 to 96 are trials of the top's final round on run 57's placement
and routing, as runs 86 to 91 were, on run 35's partition. Run 97 rebuilds
run 96 from commit ``e462ae7`` at 8 threads, with the same DEF and
netlist, checksum for checksum. Slacks are ps at SS and hold ps at FF;
"flow" is the flow's own timing of the final round on extracted wires,
"sign-off" is sign-off's slack check alone (``--only slack``) on the same
layout, and "flat" is ``make flat-timing`` (both levels' netlists and
parasitics in one session).

The cause
---------

Flat timing of run 88 read -35.0 ps on 23 endpoints (TNS -0.20 ns): 19
result and L2 request outputs and 4 fill registers inside ``u_part3``
(run record "Runs 85 to 91"). The flow, with the final round's
constraints, read the same outputs 39 to 52 ps better: ``res_data[71]``
at +16.8 ps against -35.0 ps flat, ``l2_req_valid`` at +12.2 ps against
-27.2 ps.

The outputs' budgets count from the mean clock arrival at the registers,
taken at a reference register. In flat timing the mean includes the
partitions' 105,260 registers, and the reference is
``u_part1/u_cmd_queue.head[276]``. Its clock path shares only the tree's
first five buffers (to ``clkbuf_4_0_0_tex_clk``) with ``u_rob.out_q`` and
``u_cache.req_valid_q``, so the check gets 30.7 ps of reconvergence
credit, and the reference arrives at 636.7 ps with the early derate while
the launching registers are clocked at 726.4 and 746.4 ps with the late
one. The flow takes its reference among the top's own registers
(``u_rob.status[12]`` on run 88), nearer the launching ones.

The paths themselves were slow and had not been sped up: no repair saw
them under its margin, and the threshold recovery had turned them to LVT.

- ``res_data[71]``: ``out_q[71]``, an inverter and seven LVT BUFx2 of
  about 41 ps each, all LVT or RVT.
- ``l2_req_addr[24]``: five LVT or RVT cells.
- ``l2_req_valid``: a NOR2xp33 of ``req_valid_q`` and the texture reset
  synchroniser's output, and two buffers to the pin; all SLVT but the
  register and one buffer before the NOR2.
  In the flow its worst path starts at the synchroniser
  (``u_reset.u_tex.rst_out_n``, +12.2 ps); in flat timing, at
  ``req_valid_q``.

A probe on run 88's final database that turned every cell on the worst
path of each output under 55 ps to SLVT (154 cells, no hold taken back)
raised ``res_data[71]`` from +16.8 to +75.3 ps in the flow and left
``l2_req_valid`` at +12.2 ps. Sizing the last three cells of
``l2_req_valid``'s path up (NOR2x1p5 and two BUFx4f) raised it from
+12.2 to +37.0 ps on the old wires.

Trials
------

The final round keeps 55 ps in hand on ``res_valid``, ``res_data``,
``l2_req_valid``, ``l2_req_addr`` and ``l2_req_id``, above the 52 ps gap of
run 88.

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the final round
     - Flow: worst; fill bus; hold
     - Sign-off: setup, hold
     - Flat: worst; endpoints; TNS
     - Kept
   * - 93
     - gates on the outputs' worst paths take larger drives ahead of the
       hold repair (34 cells, legalised and routed with the round's other
       cells); after the threshold recovery, the cells on the worst path
       of each output under 55 ps move one flavour faster (126 cells)
     - -18.2 (``fill_data[43]`` into ``u_part3``); -18.2; +2.7
     - not run
     - -20.3 (``l2_req_valid``); 21; the fill register
       ``fill_data_q[43]`` -18.3, ``req_ready`` -16.6
     - no
   * - 94
     - the flavour step alone, after the threshold recovery (146 cells)
     - -13.3 (``p_data[122]``); -7.3; +2.6, as run 88
     - +0.3, +2.1
     - -27.2 (``l2_req_valid``); 5; -35.1 ps
     - no
   * - 95
     - run 94, and where an output's worst path is still under 55 ps,
       its gates take larger drives, up to three sizes up, where the
       worst slack through them gains a picosecond, hold keeps its margin
       and no gate that drives them loses slack to below 12 ps;
       only those cells move, and only their nets are routed again (6
       cells)
     - -13.3; -7.3; +2.6
     - +0.3, +2.1
     - -19.9 (``l2_req_valid``); 5; -27.8 ps
     - no
   * - 96
     - run 95 with the eight worst paths to each port in both steps, not
       the worst alone (147 cells faster, 8 larger, among them the two
       buffers between ``req_valid_q`` and its NOR2)
     - -13.3; -7.3; +2.6
     - +0.3, +2.1
     - -7.3 (``fill_data_q[43]`` inside ``u_part3``); 5; -9.1 ps
     - yes, commit ``e462ae7``
   * - 97
     - run 96 rebuilt from commit ``e462ae7``
     - as run 96 (TNS -0.04 ns)
     - signed off as run 98
     - as run 96
     - yes

Run 93 did what run 91 did by another route: a change ahead of the hold
repair and the routed repair sends both on another course, and the fill
bus into ``u_part3``, with no margin to lose, lost 11 ps. Runs 94 to 96
change nothing before the threshold recovery, so the rest of the layout
stays as in run 88. The flavour step swaps masters that share a layout,
and the sizing step moves 6 to 8 cells and routes their nets again.

After run 97 the flat misses are:

- ``l2_req_valid`` at -1.2 ps. In the flow its worst path still starts at
  the reset synchroniser, and its NOR2 kept its size: no larger NOR2
  passed the step's tests there. Which test refused it was not traced.
- The fill registers ``fill_data_q[43]``, ``[245]``, ``[233]`` and
  ``[56]`` inside ``u_part3``, at -7.3 ps or better, as in run 88. Sign-off
  reads their pins at +2.3 ps or better through the partition's Liberty
  view.

Hold reads +7.1 ps flat at FF, and the partitions' mean clock arrivals
lie as in run 88 (24.0 ps before to 14.3 ps after the top's registers at
SS, 5.8 ps before to 22.0 ps after at FF). The floorplan check on run 97
reads an SLVT share of 14.9% at the top (11,718 of 78,732 cells) and
12.4% over the whole block, and hold buffers at 5.31% of the top's cell
area.

The IR check tried again
------------------------

Sign-off run 92 ran the IR check alone on run 88's layout with the
sign-off command as installed on this date (version 1.6d). It read 3.14%
(22 mV) on VDD and 2.13% (14.9 mV) on VSS at ``u_part1``'s middle, as
runs 60, 64 and 85 did. The row stays a tool item, and ``make
ir-estimate`` stands in for it.

The partition's timing views are written in one session a corner (SS, TT
and FF each alone), so the FF view carries the fast clock-to-output
(270 ps in the first entry of the first clock-to-output table, against
473 ps at SS).

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level and layout
     - Kind
     - Verdict
   * - 92
     - top, run 88 (commit ``4dd39bc``)
     - ir alone
     - ir open as before (3.14% and 2.13%, a tool item)
   * - 98
     - top, run 97 (commit ``10ddb56``)
     - whole run with ``--record``
     - SIGNOFF OPEN: 28 checks pass, slack among them (setup +0.3 ps,
       hold +2.1 ps in every mode and corner); ir (3.14% and 2.13%, a
       tool item) open on the pending list; mutants 30 of 30 and 18 of
       20, lines 99.4%, DRC and LVS clean, 802.2 mW
   * - 99
     - partition, run 35 (commit ``10ddb56``)
     - whole run with ``--record``
     - SIGNOFF PASS, 28 checks: setup +5.5 ps, hold +9.7 ps, drop
       0.38%, 169.9 mW, as run 90

Excerpts of the verdicts
------------------------

Run 98 (``signoff run signoff/pcf_top.toml -j 9 --record``)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  crossings    14 of 14 items passed, 85 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  rtl          6 of 6 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 440 s
   PASS  parasitics   3 of 3 items passed, 485 s
   PASS  bench        17 of 17 items passed, 503 s
   PASS  electrical   19 of 19 items passed, 560 s
   PASS  slack        72 of 72 items passed, 561 s
   PASS  corners      14 of 14 items passed, 562 s
   PASS  coverage     3 of 3 items passed, 586 s
   PASS  gatesim      24 of 24 items passed, 626 s
   PASS  power        5 of 5 items passed, 691 s
   PASS  lvs          7 of 7 items passed, 992 s
   PASS  macros       19 of 19 items passed, 1050 s
   PASS  clocks       33 of 33 items passed, 1068 s
   PASS  constrained  26 of 26 items passed, 1068 s
   PASS  exceptions   3 of 3 items passed, 1068 s
   PASS  sdc          31 of 31 items passed, 1068 s
   OPEN  ir           0 of 2 items passed, 1181 s
           fail drop/VDD: 3.1439 % (at most 1.8), 22 mV at u_part1 (226.071, 235.401) [open: tool: ...]
           fail drop/VSS: 2.1331 % (at most 1.8), 14.9 mV at u_part1 (226.061, 253.932) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1186 s
   PASS  routing      6 of 6 items passed, 1506 s
   PASS  drc          3 of 3 items passed, 2549 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pcf_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Run 99 (``signoff run signoff/pcf_part.toml -j 12 --record``)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 134 s
   PASS  bench        15 of 15 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  crossings    4 of 4 items passed, 319 s
   PASS  parasitics   3 of 3 items passed, 382 s
   PASS  electrical   19 of 19 items passed, 383 s
   PASS  corners      14 of 14 items passed, 385 s
   PASS  slack        54 of 54 items passed, 386 s
   PASS  lvs          7 of 7 items passed, 388 s
   PASS  macros       7 of 7 items passed, 450 s
   PASS  rtl          7 of 7 items passed, 880 s
   PASS  power        3 of 3 items passed, 1011 s
   PASS  drc          3 of 3 items passed, 1060 s
   PASS  gatesim      24 of 24 items passed, 1111 s
   PASS  mutants      2 of 2 items passed, 1156 s
   PASS  ir           2 of 2 items passed, 1276 s
   PASS  routing      6 of 6 items passed, 1408 s
   PASS  exceptions   3 of 3 items passed, 1594 s
   PASS  constrained  26 of 26 items passed, 1594 s
   PASS  clocks       15 of 15 items passed, 1595 s
   PASS  sdc          29 of 29 items passed, 1595 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What was not checked
--------------------

Runs 94 to 96 were judged by sign-off's slack check alone and by flat
timing; run 93 by the flow and flat timing only. The output margin (55
ps), the eight paths per port and the sizing step's limits (three sizes,
1 ps of gain, a 12 ps floor) were tried at one value each. Whether the
reference register that flat timing picks stays in ``u_part1`` in
another layout was not checked; the margin covers the gap of run 88
alone.
