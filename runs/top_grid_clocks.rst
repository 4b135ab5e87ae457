Runs 19, 20, 26 and 27: the top's grid, fab_clk root delay, trst_n and the L2 pin stage
=========================================================================================

These are top-only flow runs on run 15's partition (``make final-pcf_top``
at 4 to 6 threads). Run 18's sign-off gave them three layout findings.
The static drop was 5.25%, the shift mode missed hold by up to 401 ps
between fab_clk and tex_clk, and ``trst_n`` met the TAP's resets with no
buffer. Run 20's layout was then signed off as run 22
(runs/signoff_run22.rst). Slacks are ps at SS in the flow's own timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Routed (extracted)
     - Final setup / hold
     - TNS (ns)
     - Hold cells
   * - 15
     - (reference)
     - -92.1
     - -145.1
     - -145.1 / +4.0
     - -66.5
     - -
   * - 19
     - M8 and M9 straps, bumps as pads, fab_clk delay matched at SS
     - -
     - -
     - -108.7 / +5.1
     - -36.9
     - 8,186
   * - 20
     - tag and reorder-buffer M6 straps, delay matched on both corners, trst_n kept
     - -96.9
     - -97.3
     - -97.3 / +3.1
     - -17.5
     - 7,091
   * - 26
     - run 20 with the shift mode's hold checks between the clocks in the flow's SDC
     - -246.9
     - -148.2
     - -148.4 / +0.7
     - -20.6
     - 10,451
   * - 27
     - run 20 with the L2 pin stage and its bench fix
     - -96.8
     - -65.5
     - -65.7 / +4.6
     - -2.4
     - 7,155

Supply grid
-----------

Run 18's drop came mostly from the straps next to each bump. A bump's
10 mA entered one 1.6 um M9 strap and ran about 12 um along it to the
first M8 crossing, losing some 15 mV there. The M8 and M9 straps are now
1.96 um wide (the deck allows 2 um at most) and 6.25 um apart on each rail.
Each bump is taken as a 16 um pad that feeds every strap of its rail
beneath it at four points, 928 points on VDD and 1,344 on VSS. The
interface does not give the pad's size, so this is our assumption. The
tag and reorder-buffer macros are 6 um tall, so one M6 strap of the core
grid crossed each, and their current ran along thin M5 straps. They now
have M6 straps of their own every 2.16 um, joined to M7.

A short session of our own compared the grids with the same loads
(``analyze_power_grid`` with the bump points as sources). It is not part
of the flow or of sign-off.

.. list-table::
   :header-rows: 1

   * - Layout
     - Own estimate
     - Sign-off
   * - run 16 (old grid)
     - 4.3%
     - 5.25% VDD, 5.00% VSS (run 18)
   * - run 20
     - 2.2%, at tag macros 1 and 3
     - 2.62% VDD at u_part3, 2.36% VSS at tag macro 3 (run 22)

The limit is 1.8%. Only the tag macros and the partitions' feed points
are over it in our estimate. More M7 over the tag macros would be the
next step.

fab_clk root delay
------------------

The shift mode runs both roots in phase, so the register crossing's
paths are timed as between related clocks. The fab_clk tree was about
450 ps shorter than the texture registers' at SS. After the tree, the
flow now puts BUFx4f cells at the fab_clk root until the fab_clk
registers' mean arrival matches that of the crossing's texture registers
(``u_regs``), averaged over SS and FF. Matching at SS alone (run 19) left
the fab side 70 ps early at FF, because a compact buffer chain slows down
more from FF to SS than a tree with long wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Root stages
     - fab_clk against ``u_regs``, SS / FF
     - Shift-mode hold at FF, flat
   * - 18 (sign-off)
     - 0
     - about -450 / -300
     - -269 ps, 37 endpoints
   * - 19
     - 33
     - -5 / -70 (flow estimate)
     - -10.9 ps, 4 endpoints
   * - 20
     - 39
     - +24 / -21 (flow estimate)
     - -59.6 ps, 33 endpoints
   * - 27
     - 35
     - +28 / -10 (flow estimate)
     - -33.8 ps, 1 endpoint

The paths from fab_clk into tex_clk now hold. What is left runs the other
way, or comes from ``scan_in[52]``. That input is timed against tex_clk's
mean arrival and feeds the first flop of a fab_clk chain, and the read
data runs from ``u_regs.xfer_rdata`` into ``ahb_hrdata``. The flow's
repair does not see either, because its SDC takes the clocks as unrelated
for hold. Run 26 kept the shift mode's hold checks between the clocks in
the flow's SDC, so that repair would see them. It added 3,360 hold cells
and lost 51 ps of setup, so that change was not kept. A check between the
clocks for the scan inputs alone is the next try.

trst_n
------

``buffer_ports`` buffered ``trst_n``, but a later repair took the buffer
out again. The port's net is now set dont-touch right after
``buffer_ports``, and run 22's electrical check passes.

L2 pin stage
------------

Run 27 puts the L2 return through the pin stage of run 16 again. Its bench
failure came from the bench's copy-chance model, not from the RTL
(runs/bench_copy_chances.rst). Setup went from -97.3 to -65.7 ps and TNS
from -17.5 to -2.4 ns. The worst paths now run from a partition's
result-queue head into the reorder buffer's write data, and from the
request queue's pin register into its tile match.

Flat timing of run 27 (both levels' netlists and SPEF) gives -65.7 ps
setup at SS on 442 endpoints and +7.5 ps hold at FF. Partitions 2 and 3
are clocked 30 to 35 ps after the top's registers, over the 30 ps target.
The floorplan check gives 29.6% SLVT against 28% and 4.37% hold-buffer
area. Run 27 has no sign-off run of its own.
