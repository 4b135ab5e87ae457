The partition's small cells
===========================

Runs 151 to 172 bring the partition from 68.6% of its core (run 133:
cells 24,683 um2 with 5,618 um2 of banks in 44,196 um2) to 62.6%, by
taking the smallest drives of the inverting gates into its netlist. Run
159 is the partition and run 170 the top built on its views; sign-off runs
161 and 172 judge them. The other runs are trials, dropped. Slacks are ps
at SS, hold ps at FF, from each level's final round on extracted wires
unless a line says otherwise; flat timing is ``make flat-timing``.

The commits went back and forth once: the partition's change (commits
``e5ac4b2`` and ``a7e3067``) and two trials (``757df9c``, ``b85e6aa``) were
taken back (``57ea479`` to ``b14f84f``) while no top met on its views, and
the partition's change came back (``19c90ae``, ``69025bc``) with the top's
final round that meets (``4789822``).

The cell list
-------------

The platform kept every fractional drive out of both netlists (``*xp*``
and ``*x1p*``), which also keeps out the HB delay cells. Among the
inverting gates the fractional drives (xp33, xp5, xp67) are the smallest
cells of their functions, and synthesis had mapped the partition to
non-inverting AND, AO and OA gates instead. With them, the partition's
synthesized area fell from 26,426.9 to 23,766.2 um2 with the banks (run
153), at a period estimate of 631.6 ps against 633.1 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells kept out
     - Setup, hold
     - Utilization
     - Finding
   * - 151
     - DFFHQx4, DFFLQx4, SDF (xp, x1p and HB admitted)
     - +8.1, +5.7
     - 62.4%
     - port buffering took HB1xp67 delay cells as port buffers (output
       slew 100 ps at 4.3 fF); placement read -20.6 ps
   * - 152
     - also x1p
     - +8.7, +9.5
     - 61.8%
     - every stage met setup (detailed route +0.1 ps), but 617 input and
       180 output port buffers were HB1xp67
   * - 153
     - also HB (commit ``e5ac4b2``'s list)
     - +7.2, +7.5
     - 62.7%
     - no router DRC violation; SLVT 11.0%, hold buffers 3.55%; detailed
       route -6.7 ps before the final round

The top keeps its list in commit ``e5ac4b2``: its netlist does not change.

The partition's clock insertion delay
-------------------------------------

Run 154 is the top built on run 153's views. Its global route began with
1,844 endpoints short (worst -178.9 ps; run 143: 182 endpoints, -156.7
ps), the repair there resized 24,189 cells and then put in 5,300 hold
buffers, and the final round ended at -1.5 ps and +1.0 ps with 8.77% of
the top's cell area in hold buffers, against 7%. Flat timing read -1.5 ps
and +7.8 ps.

The cause is the view's clock tree path. The smaller netlist left the
partition's tree shorter: 277 to 321 ps at SS in the view, against 296 to
337 ps on run 133 (FF: 177 to 205 ps against 183 to 212 ps). The top's
tree balances each partition's clock pin by that delay, so after the tree
the top's registers stood 32 ps earlier (mean 639.3 ps against 671.7 ps at
SS) while the partitions' pins stayed where they were, and the view's
input setup requirements rose by 15 to 21 ps (the fill bus's worst pin from
-23.1 to -1.8 ps). The same had been seen on run 147, whose view's tree
paths came 18 ps shorter at FF (run record "Runs 147 to 150"), and whose
top also missed its hold-buffer limit.

Three final rounds of the top on run 154's routed layout did not recover
it:

- run 155: the hold buffers on the request registers' input paths, which
  kept 34 to 64 ps of hold at FF, came off and were padded again; the
  final round put in 7,054 SLVT buffers and the hold buffers took 10.59%;
- run 156: the port budgets' reference register chosen again after the
  extraction and the clock steps; no change (506 endpoints padded, 8.80%);
- run 157: both, 10.64%.

Commit ``e5ac4b2`` therefore also puts one buffer beside the partition's
clock pin, ahead of the tree's root. With a BUFx4f (run 158) the view's
paths were 295 to 342 ps at SS; with a BUFx12f (run 159, the committed one)
291 to 343 ps at SS and 186 to 219 ps at FF.

Run 159 and the top built on it
-------------------------------

Run 159 (commit ``a7e3067``) met +5.4 ps and +9.2 ps, 62.6% of the core
(cells 22,048 um2), SLVT 11.0%, hold buffers 3.54%, no router DRC
violation; detailed route read -8.7 ps before the final round (run 133:
-1.9 ps). The partition's files of commit ``4789822`` are those of
``a7e3067``, and a rebuild from them gave the same DEF.

Run 160 is the top built on run 159's views. Its global route began 25.3
ps short after the repair (run 143: 68.6 ps), and its hold buffers took
4.84%, so the insertion delay was the cause of run 154's miss. But the
final round ended at -0.3 ps on ``u_part3/fill_data[123]`` and at -3.1 ps
of hold on five L2 return inputs against its own file, whose inputs change
8 ps earlier than the mode files'. Flat timing read -0.3 ps on the same pin
and +7.6 ps of hold, with ``u_part3``'s registers 22.1 ps after the top's
at FF.

The fill bus into ``u_part3`` is the longest path of the top, and run 143
met it by 5.7 ps (sign-off +4.8 ps). On run 159 the partition's input
paths take more of the period: the view's fill-bus setup requirements are
6.0 ps higher on average and 7.4 ps at the worst pin (-15.7 against -23.1
ps). Where run 133 reached its input registers through a long wire after
the pin, run 159 has its port buffer at the pin and up to four hold
buffers after it (``fill_data[135]``: 186 ps from pin to register at SS,
38 ps of hold at FF).

Trials on that layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 162
     - the final round sizes paths into the partitions up to 3 ps in place
       of 0 ps
     - -0.9 ps (``u_part3/cmd_data[61]``), -3.3 ps of hold in the file
   * - 163
     - a partition's clock leaf buffer takes a smaller drive where its
       inputs are shorter than its outputs, within 4 ps at SS
     - ``u_part3`` kept its buffer (every step moved it more); -2.2 ps
   * - 164
     - the same within 5 ps (commit ``757df9c``)
     - +2.05 ps and -2.7 ps in the file; flat timing -3.4 ps at the L2
       request clock gate, and ``u_part3`` 29.0 ps after the top's at FF
       against 30
   * - 165, 166
     - the partition's final round takes out input hold buffers that the
       margin does not need, before (165) and after (166, commit
       ``b85e6aa``) the routed repair
     - 165: the repair padded them again (1,898 buffers); 166: 419 out,
       +5.4 and +4.9 ps, the worst fill-bus requirement from -15.7 to
       -35.0 ps
   * - 167
     - the top on run 166's views
     - global route began 244.5 ps short on the fill bus into ``u_part0``,
       whose hold the top then padded (9,967 buffers); stopped
   * - 168
     - leaf buffers of registers still short take a larger drive
     - eight leaves, 0.5 ps each; -0.3 ps and -3.1 ps as on run 160

Run 167 shows what the partition's input padding does: it holds the hold
of the top's paths into the partition, and without it the top pads the
fill bus itself. Moving a clock pin changes the clock's slew at it, and the
view's tree path moves with the slew: on run 164, a BUFx4f put the pin 4.1
ps later at SS and ``u_part3``'s registers 6.9 ps later at FF in flat
timing.

The top's final round of run 170
--------------------------------

Commit ``4789822`` changes three steps of the top's final round, on the
same routed layout as run 160:

- A partition whose inputs are under the touch-up margin (12 ps) and
  shorter than its outputs takes another drive of its own clock leaf
  buffer, as strong or stronger, where that brings inputs and outputs
  nearest within 4 ps at SS. ``u_part3``'s leaf went from BUFx6f to
  BUFx10 (+3.7 ps) and ``u_part0``'s likewise (+2.4 ps).
- An input register that keeps no hold buffer for want of setup takes
  slower flavours on the cells of its fastest input path instead (SLVT to
  LVT, LVT to RVT), one at a time, while it keeps the touch-up margin of
  setup.
- The paths into the partitions are sized up to 3 ps in place of 0 ps.

Run 169 had the first two steps, with the flavour step on the buffers
between port and register only: -0.24 ps on ``u_part3/fill_data[12]`` and
-1.9 ps of hold on ``l2_rsp_valid`` in the file; flat timing +1.1 ps and
+7.6 ps. Run 170 has all three: the final round reads +3.6 ps and -0.8 ps
of hold on ``l2_rsp_valid`` against its own file (the path runs through
an AND3 that other paths share, and its other cells are RVT or would take
the register's setup under 12 ps). Flat timing reads setup +3.6 ps, hold
+7.6 ps, and the partitions' registers 2.2 ps before to 13.3 ps after the
top's at SS and 11.1 to 28.5 ps after at FF (``u_part3``), against 30 ps.
Hold buffers take 4.85% of the top's cells, SLVT 15.9%, and the router
left no DRC violation. The final DEFs' MD5 sums are ``3ad4c4ce...`` (run
159) and ``6446acaf...`` (run 170); a second build of each from its
commit gave the same. Run 171 added larger leaf buffers for registers
still short of hold: two leaves changed, ``l2_rsp_valid`` stayed at -0.8
ps, and it was dropped.

Sign-off
--------

Run 161 is a whole run of the partition with ``--record`` on run 159's
layout from commit ``a7e3067``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 373 s
   PASS  lvs          7 of 7 items passed, 588 s
   PASS  slack        54 of 54 items passed, 1250 s
   PASS  ir           2 of 2 items passed, 2830 s
   PASS  drc          3 of 3 items passed, 2850 s
   PASS  mutants      2 of 2 items passed, 3177 s
   SIGNOFF PASS pcf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup passes at SS by +12.9 ps and hold at FF by +6.75 ps in every mode,
IR reads 0.40%, the power is 164.5 mW (run 137: 172.2 mW), and sign-off
counts 21,760 um2 of cells. The small drives pass the deck and LVS. Its
mutants' three survivors are the equivalent ones of the run record "Run
23: tests for the partition's seven surviving mutants".

Run 172 is a whole run of the top with ``--record`` on run 170's layout
from commit ``4789822``, with run 161 under the build's sign-off folder:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 806 s
   PASS  slack        72 of 72 items passed, 813 s
   PASS  gatesim      24 of 24 items passed, 1101 s
   PASS  ir           2 of 2 items passed, 1860 s
   PASS  mutants      2 of 2 items passed, 2540 s
   PASS  drc          3 of 3 items passed, 3506 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pcf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup passes at SS by +0.6 ps, on ``u_part3``'s output into
``u_cache.tile[25]``, which the later clock of ``u_part3`` costs, and hold
at FF by +7.6 ps in every mode, so that the L2 return inputs read no hold
under +7.6 ps. IR reads 1.68% and 1.38% (our estimate with the partitions'
current spread along their pins: 1.69% and 1.38%), the gate-level runs
pass 24 of 24, and the power of the whole block, with each partition at
run 161's figure, is 779.8 mW (run 146: 811.8 mW). Mutants 10, 98 and 109
survive, as on run 146: mutant 10 is argued equivalent in the run record
"Runs 133 to 146", and 98 and 109 are those of the run record "Mutants,
fourth pass: the top's survivors of run 60". ``make handoff`` on runs 159 and 170
reads the partition's views within +1.1 ps at SS and +5.9 ps at FF
(``u_part0/fill_data[72]``, whose buffer stands 67.5 um inside), and the
top's within +0.5 and +1.9 ps.

What stays open
---------------

The partition fills 62.6% of its core, within the 3 points that the
floorplan check allows about 62%, and its row has left the pending list,
so the floorplan check fails on run 133's layout (68.6%). Two items of
our own checks stay open, both on the pending list:

- the top's final round reads ``l2_rsp_valid`` 0.8 ps short of hold
  against its own file (flat timing +7.6 ps, sign-off run 172 +7.6 ps or
  more); run 143 read +0.9 ps there, so this row is new;
- the partition's hand-off Liberty view at FF reads up to 5.9 ps
  optimistic of flat timing, against 2 ps (run 133: 4.0 ps).

The flow's stage figures before the final round moved too: the partition
reads -4.9 ps after the tree and -8.7 ps after detailed route (run 133:
-1.9 ps after detailed route alone), and the top -25.3 and -26.9 ps of
setup at global and detailed route (run 143: -68.6 and -90.6 ps) and hold
down to -10.9 ps before the final round, all met or listed by the final
round as above. Sign-off's setup margin at the top is +0.6 ps, against
+4.8 ps on run 146.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup
     - Hold
     - Cells (um2)
     - Utilization or hold buffers
     - Flat timing
   * - 133
     - pcf_part
     - +7.5
     - +10.0
     - 24,683
     - 68.6%
     - -
   * - 159
     - pcf_part
     - +5.4
     - +9.2
     - 22,048
     - 62.6%
     - -
   * - 143
     - pcf_top
     - +5.7
     - +0.9 (final round's file)
     - 11,012
     - 4.87%
     - +5.7, +6.9
   * - 154
     - pcf_top
     - -1.5
     - +1.0 (final round's file)
     - 11,027
     - 8.77%
     - -1.5, +7.8
   * - 160
     - pcf_top
     - -0.3
     - -3.1 (final round's file)
     - 10,669
     - 4.84%
     - -0.3, +7.6
   * - 170
     - pcf_top
     - +3.6
     - -0.8 (final round's file)
     - 10,668
     - 4.85%
     - +3.6, +7.6
