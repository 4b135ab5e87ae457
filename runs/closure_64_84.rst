Runs 64 to 84: the L2 return window, and the IR check tried again
=================================================================

Runs 65 to 82 are trials of the top's clock tree stage or final round on
run 57's placement and routing (commit ``bca6e92`` plus the change of each
row), all on run 35's partition. Slacks are ps at SS and hold ps at FF;
"flow" is the flow's own timing of the final round on extracted wires, and
"sign-off" is sign-off's slack check alone (``--only slack``) on the same
layout. The L2 return figures are those of the worst L2 return pin
(``l2_rsp_*`` into ``u_cache.p_*``). Run 82 was rebuilt at 8 threads from
commit ``09bc485`` with the same DEF, checksum for checksum, and signed off
as run 83.

What run 62 showed
------------------

Sign-off run 62 missed setup by 28.0 ps on 130 L2 return pins and held
hold by 1.7 ps on them. Its worst paths give the window of these
registers, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS, setup
     - FF, hold
   * - clock at the budget's reference register (derated late at SS,
       early at FF)
     - 744.0
     - 403.8
   * - clock at the L2 return register (derated early at SS, late at FF)
     - 666.8
     - 464.7
   * - path from the pin, five cells, three of them HB delay cells
     - 209.6
     - 77.0

The budget counts from the reference register's clock, derated against
the capturing register's with no common path credited, so each corner
loses a tenth of the tree's insertion delay, about 70 ps at SS and 43 ps
at FF. The L2 return registers were clocked 7 ps before the reference at
SS and 18 ps after it at FF. Hold repair had padded each pin with HB delay
cells, whose delay was 2.7 times as long at SS as at FF on these paths; a
clock buffer's is about 1.5 times and an SLVT buffer's about 2 times.

The insertion delay is set by the partitions. ``tex_clk`` enters at the
die's lower left corner, the partitions' clock pins lie up to 735 um from
it, and the tree reached them at 382 ps and then delayed the top's
registers to 711 ps to meet the partitions' own 282 ps. A tree of the
top's registers alone reached them at 397 to 419 ps (run 70).

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow: worst; L2 return setup, hold
     - Sign-off: setup, hold
     - Kept
   * - 65
     - the L2 return registers hung two tree levels higher at the tree
       stage (48 new leaf buffers)
     - -149.9; the feed nets' new loads slowed their subtrees, tree skew
       184 ps at global route
     -
     - no
   * - 66
     - one level higher, and no HB cells in hold repair
     - -123.9 on extracted wires, stopped
     -
     - no
   * - 67
     - no HB cells in hold repair from the tree on
     - -50.1 (``u_part3`` inputs); -27.6, +10.2
     -
     - no: the tree and global route moved, and the partition paths with
       them
   * - 68
     - run 67, the cut layers' resistance set from the platform before
       extraction, and no final-round margin
     - -50.0: extraction unchanged (``clknet_leaf_271_tex_clk`` 2,141 ohm
       before and after, 2,186 ohm in sign-off): the router's extraction
       already counts the vias
     -
     - no
   * - 69
     - run 57 without the final round's 12 ps of input hold margin
     - -14.5; -14.0, +2.6
     - -7.4 (``fill_data`` into ``u_part3``), -7.2 on 181 L2 return pins
     - no
   * - 70
     - a trunk of buffers along the hub strip to the partitions' clock
       pins, tree stage only
     - the pins reached at 365 to 418 ps with BUFx12f or BUFx16f every 60
       to 220 um, against 382 ps through the tree; the top's tree would
       have needed 12 delay buffers at its root
     -
     - no
   * - 71
     - the L2 return data registers on the SLVT scan flop (setup at SS
       12 ps, against 30 ps on the RVT one)
     - -32.6; -32.6, +11.3
     - -19.1 on 62 endpoints, +1.7
     - yes
   * - 72
     - run 71 without the final-round margin
     - -36.5 (``u_part3``); +0.3, +2.7
     -
     - no
   * - 73
     - run 71 with no HB cells in the final round
     - -29.6; -29.6, +12.2
     - -22.9 (``p_last``, not yet SLVT), +1.6
     - no
   * - 74
     - run 71, each leaf's L2 return registers on a buffer of their own,
       no final-round margin
     - -19.5; +12.7, -5.9
     - -12.7 (``u_part3``), -5.0 on 145 L2 return pins
     - no
   * - 75
     - run 74 with the margin
     - -32.5; -20.7, +3.3
     - -20.0 (``p_id[3]``), +3.2: the own leaves moved setup and hold
       alike, and the flow's 10 ps hold gap to sign-off closed with them
     - no
   * - 76
     - every L2 return register SLVT, their HB cells taken out and the
       paths padded again without HB cells, with own leaves
     - -37.7 (``u_part0``, ``req_ready``); -22.5, +2.3
     -
     - no
   * - 77
     - run 76 without own leaves
     - -24.2; -24.2, +10.9
     - -15.1 on 77 endpoints, +0.5
     - yes
   * - 78
     - run 77 with no RVT cell anywhere in the final round
     - -62.5 (``u_part3``)
     -
     - no
   * - 79
     - run 77 with the L2 return paths padded in SLVT buffers alone
       (1,418 of them), the rest of the round as before
     - -20.2; -20.2, +13.0
     - -7.1 (5 ``u_part3`` inputs), -6.5 on 2 L2 return pins, +4.2
     - yes
   * - 80
     - run 79 with the paths' other buffers made SLVT too
     - -23.1 (``u_part3``); -20.0, +14.1
     -
     - no
   * - 81
     - run 80 with 8 ps of final-round margin
     - -33.9 (``req_ready``, ``u_part0``, ``u_part3``); -12.0, +12.7
     - -28.4 on 97 endpoints
     - no
   * - 82
     - run 79 with 8 ps of final-round margin
     - -17.4 (``u_part3``); -12.9, +10.6
     - -10.4 on 5 ``u_part3`` inputs (TNS -0.023 ns), none on the L2
       return pins, +1.4 in every mode and corner
     - yes, commit ``09bc485``

Run 82 keeps three changes of the final round: the 263 L2 return
registers on the SLVT scan flop, their 376 HB delay cells taken out and
the paths padded again with SLVT buffers alone, and 8 ps of input hold in
hand in place of 12. The flow reads the L2 return pins 9 to 14 ps worse in
setup and 9 to 10 ps better in hold than sign-off on every trial without
own leaves; the margin covers that gap. The top's SLVT share rose from 13.7%
to 15.0% (11,794 of 78,725 cells), 12.4% for the whole block, and hold
buffers fill 5.31% of the cell area; the floorplan check passes both.

The partitions' inputs
----------------------

With the L2 return pins closed, the worst paths run from the cache's fill
registers (``u_cache.fill_data``) into ``u_part3``, the farthest partition:
-10.4 ps on 5 pins in run 82. The same paths read -7.4 ps in run 69 and
-12.8 ps in run 77, and run 57 held them. Earlier attempts at them are in
the run record "Runs 41 to 62": long nets on M4 to M7 (runs 43 and 49) and
the partitions' clock pins moved later (run 55). The final round's
partition step gives ``u_part3`` two delay buffers from the slacks before
the repair (inputs -72.5 ps, outputs +11.7 ps); after the repair the flow
reads its inputs at -14.1 ps and its outputs at -1.0 ps, so a third buffer
would move the miss to the outputs. A finer step was not tried.

Flat timing on run 82 reads -42.9 ps on 59 endpoints at SS (res_data and
L2 request outputs, whose budgets it counts from the mean arrival of all
the block's registers), hold +7.0 ps at FF, and the partitions' mean
clock arrivals within 25 ps of the top's at SS and 21 ps at FF. The
hand-off views' port timing against flat timing is unchanged in its worst
items (+19.3 and -14.7 ps at SS for the top).

The IR check tried again
------------------------

Sign-off run 64 (power and ir alone, on run 57's layout, with the
sign-off command as installed now) read 3.14% (22.0 mV) on VDD and 2.13%
(14.9 mV) on VSS, the figures of run 60: the check still draws each
partition's current at the middle of its M6 supply pins. The row stays a
tool item, and ``make ir-estimate`` stands in for it.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level and layout
     - Kind
     - Verdict
   * - 64
     - top, run 57 (commit ``bca6e92``)
     - power and ir alone
     - ir open as before (3.14% and 2.13%), power 802.0 mW
   * - 83
     - top, run 82 (commit ``09bc485``)
     - whole run with ``--record``
     - SIGNOFF OPEN: 27 checks pass; slack (-10.4 ps on 5 ``u_part3``
       inputs, hold +1.4 ps) and ir (3.14% and 2.13%, a tool item) open on
       the pending list; mutants 30 of 30 and 18 of 20, lines 99.4%, DRC
       and LVS clean, 802.2 mW
   * - 84
     - partition, run 35 (commit ``09bc485``)
     - whole run with ``--record``, alone on the machine
     - SIGNOFF PASS, 28 checks: setup +5.5 ps, hold +9.7 ps, 169.9 mW

Excerpts of the verdicts
------------------------

Run 83 (``signoff run signoff/pcf_top.toml -j 9 --record``)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 24 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 43 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  crossings    14 of 14 items passed, 91 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  bench        17 of 17 items passed, 360 s
   PASS  rtl          6 of 6 items passed, 481 s
   PASS  parasitics   3 of 3 items passed, 528 s
   PASS  electrical   19 of 19 items passed, 573 s
   OPEN  slack        70 of 72 items passed, 578 s
   PASS  corners      14 of 14 items passed, 581 s
   PASS  coverage     3 of 3 items passed, 599 s
   PASS  gatesim      24 of 24 items passed, 702 s
   PASS  power        5 of 5 items passed, 763 s
   PASS  macros       19 of 19 items passed, 776 s
   PASS  lvs          7 of 7 items passed, 1128 s
   PASS  clocks       33 of 33 items passed, 1268 s
   PASS  exceptions   3 of 3 items passed, 1269 s
   PASS  constrained  26 of 26 items passed, 1269 s
   PASS  sdc          31 of 31 items passed, 1270 s
   OPEN  ir           0 of 2 items passed, 1485 s
   PASS  mutants      2 of 2 items passed, 1800 s
   PASS  routing      6 of 6 items passed, 1878 s
   PASS  drc          3 of 3 items passed, 3145 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pcf_top (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, f

Run 84 (``signoff run signoff/pcf_part.toml -j 12 --record``)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  bench        15 of 15 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  parasitics   3 of 3 items passed, 482 s
   PASS  electrical   19 of 19 items passed, 484 s
   PASS  slack        54 of 54 items passed, 492 s
   PASS  crossings    4 of 4 items passed, 494 s
   PASS  corners      14 of 14 items passed, 494 s
   PASS  lvs          7 of 7 items passed, 543 s
   PASS  macros       7 of 7 items passed, 756 s
   PASS  rtl          7 of 7 items passed, 928 s
   PASS  gatesim      24 of 24 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 1293 s
   PASS  mutants      2 of 2 items passed, 1376 s
   PASS  power        3 of 3 items passed, 1422 s
   PASS  ir           2 of 2 items passed, 1632 s
   PASS  routing      6 of 6 items passed, 1664 s
   PASS  exceptions   3 of 3 items passed, 2011 s
   PASS  constrained  26 of 26 items passed, 2012 s
   PASS  clocks       15 of 15 items passed, 2012 s
   PASS  sdc          29 of 29 items passed, 2013 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What was not checked
--------------------

Runs 65, 66, 68, 70, 72, 76, 78 and 80 were not signed off; runs 65 and 66
were judged on the flow's timing and stopped. Each trial changed the
routed repair's course, and paths away from the change moved by up to
30 ps (runs 78 and 81), so a trial's other misses are not all caused by
its change. The margin was tried at 0, 8 and 12 ps only, and SLVT padding
only on the L2 return paths. The trunk of run 70 was judged on placement
estimates and not routed.
