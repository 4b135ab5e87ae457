Runs 85 to 91: the fill bus into u_part3, and the IR check tried again
======================================================================

Runs 86, 87 and 91 are trials of the top's final round on run 57's
placement and routing, as run 82 was, on run 35's partition. Run 88 rebuilds run 86
from commit ``2a7f7c1`` at 8 threads, with the same DEF and netlist,
checksum for checksum. Slacks are ps at SS and hold ps at FF; "flow" is the
flow's own timing of the final round on extracted wires, and "sign-off" is
sign-off's slack check alone (``--only slack``) on the same layout.

What run 83 showed
------------------

Sign-off run 83 missed setup by 10.4 ps on 5 input pins of ``u_part3``,
all on the fill bus from ``u_cache.fill_data``. The flow read the same
paths at -17.4 ps (``fill_data[1]``), -7.9 ps (``fill_data[56]``) and
-7.2 ps (``fill_data[105]``), in this layout:

- The fill registers sit in the cache column, at x = 328 to 395 um. Their
  paths run down into the hub strip (y = 59 to 69 um) and east along it
  to the pins on ``u_part3``'s south edge, at x = 600 to 680 um: about
  300 um in 10 to 12 cells, 0.40 to 0.43 ns from the register's clock pin
  to the partition's pin.
- The path of ``fill_data[1]`` held two HB1xp67 delay cells, of 24.5 and
  28.0 ps, and that of ``fill_data[56]`` two in a row, of 33.7 and 36.2
  ps. Their names (``rebuffer*``) show that setup repair placed them as
  buffers, in the stages before the final round barred the HB cells.
- These paths had 160 to 260 ps of hold slack at FF, so the delay cells
  served no hold. At the top, 997 of the 11,397 HB cells lay on paths
  within 30 ps of setup (839 of them HB1xp67), 934 of them on paths with
  more than 50 ps of hold slack (flow timing of run 82).
- The fill registers' own inputs had 55 to 120 ps of setup slack. Their
  outputs' hold slack was 12 to 24 ps, set by the next register of each
  scan chain and not by the fill bus.

The earlier attempts at these paths are in the run records "Runs 41 to
62" and "Runs 64 to 84": long nets on M4 to M7 (runs 43 and 49), the
partitions' clock pins moved later by delay buffers (run 55, kept; two on
``u_part3``), and the routed repair with its late nets shortened (run 57).

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow: worst; fill bus; L2 return; hold
     - Sign-off: setup, hold
     - Kept
   * - 86
     - run 82, and in the final round, ahead of its hold repair: every HB
       delay cell on a path within 12 ps of setup and with at least 35 ps
       of hold slack becomes the buffer of the same flavour and drive
       (274 cells, legalised with the other new cells); a register whose
       outputs are within 12 ps of setup moves from its leaf clock net to
       the leaf buffer's input net where its inputs and every output,
       its scan successor included, keep their margins after the step
       (1 register, ``fill_data[164]``, 49.3 ps earlier)
     - -13.3 (``p_data[122]``); -7.3; -13.3; +2.6; TNS -0.04 ns
     - +0.3 (``l2_rsp_data[122]``; fill bus +2.3), +2.1 (``p_data[156]``)
     - yes, commit ``2a7f7c1``
   * - 87
     - run 86 with the scan successor left out of the register step's hold
       test (the hold repair then pads it), 8 registers at most a net
     - -14.9 (``fill_data[23]``); -14.9; -14.0; +2.0; TNS -0.10 ns
     - -7.2 on 3 ``u_part3`` inputs (TNS -0.011 ns), +1.3
     - no
   * - 88
     - run 86 rebuilt from commit ``2a7f7c1``
     - as run 86
     - signed off as run 89
     - yes

Run 87 moved 88 registers, 31 to 49 ps earlier each: 73 fill registers,
then command copies, request pin registers and others. The fill bus
gained little (``fill_data[23]`` had read -44.4 ps before the step and
-14.9 ps after the round), and the L2 return pins lost up to 16 ps
(``p_data[97]``, above +1.9 ps in run 86 and -14.0 ps in run 87). The
moved registers load the clock nets above their leaves, which delays
every leaf below them. Which paths moved by that, and which by the
repair's changed course, was not traced.

Run 86 keeps the delay cells' swap. Its register step is in the round as
well, but its hold test moves one register only. With the final round as
of run 86, the flow's worst is the L2 return pin of ``p_data[122]``,
which sign-off reads 13.6 ps better, as it read those pins in runs 79 to
82. The top's SLVT share falls from 15.0% to 14.7% (11,571 of 78,732
cells), 12.3% for the whole block, and hold buffers fill 5.31% of the
cell area (floorplan check on run 88).

Flat timing on run 88 reads -35.0 ps on 23 endpoints at SS (TNS
-0.20 ns), against -42.9 ps on 59 in run 82. These are 19 result and L2
request outputs, whose budgets it counts from the mean arrival of all the
block's registers, and 4 fill registers inside ``u_part3`` at -7.3 ps or
better, whose pins sign-off reads at +2.3 ps or better through the
partition's Liberty view. Hold is +7.1 ps at FF. The partitions' mean
clock arrivals lie 24.0 ps before to 14.3 ps after the top's registers at
SS, and 5.8 ps before to 22.0 ps after at FF.

The result and L2 request outputs in flat timing
------------------------------------------------

The flat misses of run 88 start at registers that the top's tree clocks
late, and run through chains of small buffers:

- ``res_data[71]`` (-35.0 ps) starts at ``u_rob.out_q[71]``, behind the
  reorder buffer's output clock gate, clocked at 726.4 ps with the late
  derate. Seven LVT BUFx2 of about 41 ps each carry it to the pin. The
  budget counts from the reference register that flat timing takes at the
  block's mean arrival, ``u_part1/u_cmd_queue.head[276]``, at 636.7 ps
  with the early derate.
- ``l2_req_valid`` (-27.2 ps) starts at ``u_cache.req_valid_q``, clocked at
  746.4 ps with the late derate.

The flow and sign-off time these outputs from the top's own registers and
hold them, so no repair sees the miss, and the threshold recovery had
turned their buffers to LVT. Run 91 gave the final round these outputs'
budgets 40 ps shorter, in its own constraint file:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow: worst; TNS; hold
     - Sign-off: setup, hold
     - Flat: worst; outputs
     - Kept
   * - 91
     - run 88, the final round with the result and L2 request outputs'
       budgets 40 ps shorter (3 threads)
     - -21.3 (``fill_data[43]`` into ``u_part3``); -0.08 ns; +2.1
     - -11.7 on 6 ``u_part3`` inputs (TNS -0.028 ns), +1.3
     - -21.3 (the same fill path inside ``u_part3``), ``req_ready``
       -15.6; ``res_data`` -4.8, L2 requests -2.1
     - no

The outputs gained 23 to 30 ps, but the routed repair's new course cost
the fill bus 14 ps and ``req_ready`` 16 ps, and sign-off's setup failed
again.

On run 88 the flow, with the final round's constraints, reads these
outputs 39 to 52 ps better than flat timing: ``res_data[71]`` at +16.8 ps
and ``l2_req_valid`` at +12.2 ps. The 9 cells between ``out_q[71]`` and
its pin are all LVT or RVT, and so are the 5 on ``l2_req_addr[24]``'s
path, so their SLVT twins would gain time with no wire moved. The 8 cells
on ``l2_req_valid``'s path are SLVT already; that output needs its
register clocked earlier. The 4 fill registers inside ``u_part3`` need the
fill bus about 8 ps faster still. These were read on run 88 and not
tried.

The IR check tried again
------------------------

Sign-off run 85 ran the IR check alone on run 82's layout, with the
sign-off command as installed on this date. It read 3.14% (22 mV) on VDD
and 2.13% (14.9 mV) on VSS, at ``u_part1``'s middle, as runs 60 and 64
did. The check still draws each partition's current at the middle of its
M6 supply pins. The row stays a tool item, and ``make ir-estimate``
stands in for it.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level and layout
     - Kind
     - Verdict
   * - 85
     - top, run 82 (commit ``8fe2b45``)
     - ir alone
     - ir open as before (3.14% and 2.13%, a tool item)
   * - 89
     - top, run 88 (commit ``6776b45``)
     - whole run with ``--record``
     - SIGNOFF OPEN: 28 checks pass, slack among them (setup +0.3 ps,
       hold +2.1 ps in every mode and corner); ir (3.14% and 2.13%, a
       tool item) open on the pending list; mutants 30 of 30 and 18 of
       20, lines 99.4%, DRC and LVS clean, 802.2 mW
   * - 90
     - partition, run 35 (commit ``6776b45``)
     - whole run with ``--record``
     - SIGNOFF PASS, 28 checks: setup +5.5 ps, hold +9.7 ps, drop
       0.38%, 169.9 mW, as run 84

Excerpts of the verdicts
------------------------

Run 89 (``signoff run signoff/pcf_top.toml -j 9 --record``)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  crossings    14 of 14 items passed, 115 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  rtl          6 of 6 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  bench        17 of 17 items passed, 356 s
   PASS  parasitics   3 of 3 items passed, 557 s
   PASS  electrical   19 of 19 items passed, 584 s
   PASS  slack        72 of 72 items passed, 588 s
   PASS  corners      14 of 14 items passed, 594 s
   PASS  coverage     3 of 3 items passed, 596 s
   PASS  gatesim      24 of 24 items passed, 663 s
   PASS  power        5 of 5 items passed, 735 s
   PASS  macros       19 of 19 items passed, 746 s
   PASS  lvs          7 of 7 items passed, 1078 s
   PASS  clocks       33 of 33 items passed, 1250 s
   PASS  constrained  26 of 26 items passed, 1250 s
   PASS  exceptions   3 of 3 items passed, 1251 s
   PASS  sdc          31 of 31 items passed, 1251 s
   OPEN  ir           0 of 2 items passed, 1380 s
           fail drop/VDD: 3.1439 % (at most 1.8), 22 mV at u_part1 (226.071, 235.401) [open: tool: ...]
           fail drop/VSS: 2.1331 % (at most 1.8), 14.9 mV at u_part1 (226.061, 253.932) [open: tool: ...]
   PASS  routing      6 of 6 items passed, 1564 s
   PASS  mutants      2 of 2 items passed, 1733 s
   PASS  drc          3 of 3 items passed, 2973 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pcf_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Run 90 (``signoff run signoff/pcf_part.toml -j 12 --record``)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  macros       7 of 7 items passed, 200 s
   PASS  bench        15 of 15 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  crossings    4 of 4 items passed, 304 s
   PASS  lvs          7 of 7 items passed, 430 s
   PASS  parasitics   3 of 3 items passed, 561 s
   PASS  electrical   19 of 19 items passed, 562 s
   PASS  slack        54 of 54 items passed, 566 s
   PASS  corners      14 of 14 items passed, 566 s
   PASS  rtl          7 of 7 items passed, 953 s
   PASS  drc          3 of 3 items passed, 1121 s
   PASS  gatesim      24 of 24 items passed, 1140 s
   PASS  mutants      2 of 2 items passed, 1194 s
   PASS  power        3 of 3 items passed, 1221 s
   PASS  ir           2 of 2 items passed, 1431 s
   PASS  routing      6 of 6 items passed, 1738 s
   PASS  exceptions   3 of 3 items passed, 2172 s
   PASS  constrained  26 of 26 items passed, 2173 s
   PASS  clocks       15 of 15 items passed, 2173 s
   PASS  sdc          29 of 29 items passed, 2174 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What was not checked
--------------------

Runs 86, 87 and 91 were each judged by sign-off's slack check alone, and
run 91 by flat timing too; runs 87 and 91 were not signed off further.
Run 91 ran at 3 threads, and whether it gives the same layout at 8 was
not checked. The swap's thresholds (12 ps of setup, 35 ps
of hold) and the register step's limit per net were tried at one value
each. The delay cells on paths with more setup slack stay, and were not
priced in power. Run 86's setup margin in sign-off is 0.3 ps, on an L2
return pin whose window is set by the port budget (run record "Runs 64 to
84").
