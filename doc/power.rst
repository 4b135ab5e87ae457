Power
-----

The block has one supply, ``VDD`` and ``VSS``. The chip feeds it from
bumps over the top's M9 straps, the top's grid carries the current down to
its own cells and to each partition's M6 pins, and each partition's grid
spreads it to its cells and banks. Static drop is checked at the typical
corner (0.7 V), where the sign-off power check runs its workload.

Workloads
~~~~~~~~~

The specification sets the IR limit at the heavier of two workloads: the
sustained 16-probe stream and the parallel MBIST march. Both were measured
at TT and the signed-off period, on the final netlists with extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - 16-probe stream (mW)
     - Parallel MBIST (mW)
     - Run
   * - ``pcf_part``
     - 146.2, of which 64.3 in the banks
     - 142.8
     - run 17 on run 15's layout
   * - ``pcf_top``, its own cells and macros
     - 123.3
     - 122.5
     - run 15's layout
   * - ``pcf_top`` in its IR analysis, each partition at its own run's
       170.2 mW
     - 803.4
     - not run
     - run 22 on run 20's layout

The stream is the heavier workload at both levels, by 2.4% in the partition
and 0.7% at the top, so it is the configured workload of both sign-off
runs. The SRAM figures rest on the specification's per-macro estimates and
the macros' typical views, so every power figure here is an estimate.

IR budget
~~~~~~~~~

The specification allows 3% per rail at 1.25 times the heavier workload.
Static drop is linear in the current, so at the workload's own power, which
is what the sign-off check simulates, the limit is 3% / 1.25 = 2.4%. The
partition's drop adds to the top's, because the partition is fed at its
pins, so the 2.4% is shared between the levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Measured from
   * - ``pcf_part``
     - 0.6%
     - 4.2 mV
     - its M6 pins
   * - ``pcf_top``
     - 1.8%
     - 12.6 mV
     - the bumps

The top takes the larger share because it carries the whole block's
current, 803.4 mW / 0.7 V = 1.15 A, over bumps 50 um apart, while a
partition carries its own 0.24 A from pins that cover it every 5.4 um.

Partition grid
~~~~~~~~~~~~~~

M1 and M2 rails follow the cell rows, M5 straps run vertically and M6
straps horizontally over the whole core, and the M6 straps are the
partition's supply pins. Over each bank, whose supply pins are M4 bars,
M5 straps every 2.16 um join the bars to the M6 straps.

As an example of the sizing, the partition draws 243 mA (170.2 mW) over
44,196 um2 of core, 5.5 uA per um2. Most of the drop is taken in the
single-cut stacks from M2 up to M5 (about 46 ohm each) and along the
0.018 um M2 rails to them, so the M5 straps stand 2.16 um apart, the
banks' own pitch. Each stack then feeds about 1.2 um2 of cells, some
7 uA, or 0.3 mV, and no rail runs more than about a micron to a stack. At
5.4 um the drop was 0.89% and 1.03% (run 28). It was worst at clock
buffers at the row ends beside the banks, where the banks' halo had taken
the nearest strap and left rails of up to 5 um to the next.

All grid figures of the partition stand in this table, with the static
drop of the last sign-off run on this grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - M1 and M2 rails
     - 0.018 um wide, on every row edge (0.54 um per rail)
   * - M5 straps
     - 0.12 um wide, 0.072 um between the rails, 2.16 um pitch per rail,
       offset 0.3 um
   * - M6 straps (supply pins)
     - 0.288 um wide, 0.096 um between the rails, 5.4 um pitch per rail,
       offset 0.513 um
   * - M5 straps over each bank
     - 0.12 um wide, 2.16 um pitch, 1 um halo
   * - Vias
     - M1 to M2, M2 to M5, M5 to M6, M4 to M5 and M5 to M6 at the banks
   * - Static drop, VDD
     - 0.38% (2.65 mV), at ``clkbuf_sram_u_banks_u_bank14_u_macro_clk`` (114.7, 206.0 um)
   * - Static drop, VSS
     - 0.33% (2.30 mV), at ``clkbuf_6_26__f_tex_clk`` (97.3, 316.4 um)
   * - Run
     - sign-off run 38 on run 35's layout, against the 0.6% share

Top grid and bumps
~~~~~~~~~~~~~~~~~~

The strip and the cache column have the partition's grid of M1, M2, M5 and
M6. M7 straps run vertically over the whole die and meet the partitions'
M6 pins and the strip's M6 straps. Over each partition they follow the
partition's own pattern: pairs at the same 10.8 um pitch, counted from its
edge, with one pair astride its centre line (VSS 0.69 um left of it, VDD
0.14 um right), so that every copy sees the same grid wherever it is
placed. M8 and M9 straps, the widest that the
rules allow (2 um at most), run under the bumps. The 8 data macros get
M5 straps over their M4 bars like the banks. The tag macros are only 6 um
tall, so one M6 strap of the core grid crossed each of them and their
current ran along the thin M5 straps. They and the reorder buffer's macro
have M6 and M7 straps of their own every 2.16 um, and the M7 straps join
the M8 straps above. With only the core's M7 every 10.8 um, the tags'
current ran up to 7 um along their M6 straps, and they dropped 17 to
19 mV (run 28). The M9 straps are the block's supply pins.

Each rail has a bump every 50 um in both directions, and the VSS bumps sit
half a pitch from the VDD bumps in both directions. Since the interface
gives no pad size, we take a bump as a 16 um square pad that joins every M9
strap of its rail beneath it, so it feeds each such strap at four points
4 um apart. The flow writes the bump points from the M9 straps, and the
sign-off IR analysis reads them as its sources. With 1.15 A over 112 VDD
bumps a bump carries about 10 mA. In run 18 it entered a single 1.6 um M9
strap and lost some 15 mV before the first M8 crossing, 12.5 um away. The
present straps are 1.96 um wide and 6.25 um apart on each rail, so each
rail has 31% of each of the two layers.

All grid figures of the top stand in this table, with the static drop of
the last sign-off run on this grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - M1, M2, M5 and M6
     - as in the partition, in the strip and the column
   * - M7 straps
     - 0.544 um wide, 0.288 um between the rails, 10.8 um pitch per rail,
       offset 2.0 um; over each partition, offset 3.335 um from its edge
       (the first strap's centre), so that a pair stands astride the
       centre line at 68.8 um
   * - M8 and M9 straps
     - 1.96 um wide, 1.165 um between the rails, 6.25 um pitch per rail,
       offset 3.0 um
   * - Data macros
     - M5 straps 0.12 um wide, 2.16 um pitch, 1 um halo
   * - Tag and reorder-buffer macros
     - M5 straps as the data macros, M6 straps 0.288 um wide and M7 straps
       0.544 um wide, both 2.16 um pitch, joined to M8
   * - Vias
     - M6 to M7 and M8 to M9 at cut pitches of 0.078 and 0.114 um, the
       partitions' M6 pins to M7
   * - Bumps
     - 50 um pitch per rail, VDD from (5, 25) um and VSS from (30, 50) um,
       16 um pads
   * - Bump points (run 36)
     - 112 VDD bumps with 864 feed points, 112 VSS bumps with 1,344
   * - Static drop, VDD
     - 1.68% (11.8 mV), at tag macro 1 (330.9, 211.4 um)
   * - Static drop, VSS
     - 1.46% (10.2 mV), at the reorder buffer's read clock buffer (378.7, 220.3 um)
   * - Run
     - sign-off run 112 on run 111's layout, against the 1.8% share

The IR analysis draws each partition's current at the middle of each of its
M6 supply pins. Until run 97 the top's M7 straps met the partitions at the
core's phase, and the middle of ``u_part1``'s pins lay 4.6 and 6.2 um from
the nearest VDD straps; each pin's current ran that far along its 0.288 um
M6, and the top read 3.14% on VDD and 2.13% on VSS (sign-off runs 60 to
98). With a pair of straps on every partition's centre line the check reads
1.68% and 1.46% on run 111's layout (sign-off run 112, run record "Runs 100
to 113"). Our IR estimate (``make ir-estimate``) reads a layout with a
sign-off run's instance powers, and the same resistances and bumps, with
OpenROAD, with the partitions' current entering each pin at 16 points along
it, as the partition's cells draw it: on run 111's layout with run 112's
powers it reads 1.69% (11.8 mV) and 1.46% (10.2 mV), as sign-off does,
since the pair on each centre line now takes the current where it enters.
With the partition's 0.38% and 0.33% the block drops 2.06% and 1.79%
against 2.4%.
