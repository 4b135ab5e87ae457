Floorplan
---------

The block is a 1.7:1 rectangle with its long edge to the south, where the
request, L2 and result buses arrive. The four partitions stand in a row
under the north edge, two on each side of a cache column that holds the
cache's and the reorder buffer's macros. A hub strip along the whole south
edge holds the rest of the top: the request stage and the dispatcher under
the west half, the result path under the east half, and the sampler
registers, TAP, MBIST controller and clock roots at the west end. Every
horizontal bus of the top runs inside the strip, because M7 runs
vertically and the partitions leave no room over them. Both outlines were
fixed at the RTL freeze and are goals of the specification (die area at
most 45,700 um2 for the partition and 288,500 um2 for the top).

.. figure:: figures/pcf_top_floorplan.svg
   :width: 100%

   Top floorplan of run 28, drawn from its floorplan DEF by
   ``scripts/floorplan_drawing.py``. The bars along the edges are the pin
   groups, with their pin counts.

.. figure:: ../runs/pcf_top.png
   :width: 100%

   Routed top of run 173. The cells of the hub strip and the cache control
   fill the space under the column's macros; the hold buffers (orange)
   stand mostly in the hub strip under the second partition, beside the
   request stage and the dispatcher, and between the L2 return pins and
   the cache's return registers.

Partition outline
~~~~~~~~~~~~~~~~~

The partition's core holds its cells and its sixteen banks at 62%
utilization. At the freeze we sized it from the scan netlist: flip-flops
counted as their scan twins, the cells taken 1.07 times larger for
placement's repair, and the banks at 16 x 8.36 x 42 um = 5,618 um2. That
gave a core of A = (1.07 cells + banks) / 0.62 = 44,119 um2.

The partition's width W then follows from the top. With a core margin m of
1.08 um the partition is H = A / (W - 2m) + 2m high. The top is
4 W + Wc + 60 um wide (four partitions, the cache column Wc and six 10 um
spaces) and must be 1.7 times as wide as it is high, where the height is
H + 80 um (the partition, the 10 um spaces above and below it, and a 60 um
strip). Solving::

    (4 W + Wc + 60) / 1.7 = A / (W - 2m) + 2m + 80

with Wc = 85.248 um gives W just over 137 um. On the 0.576 um placement
grid, which keeps the partition's pins on the top's tracks, that is
W = 137.664 um and H = 328.320 um, a die of 45,198 um2.

The outline no longer follows the netlist. Run 28's netlist holds 22,082 um2
of cells, so its planned utilization in the fixed core (44,196 um2) is
66.2% and its placed utilization 65%, within the 3 points that the
floorplan check allows about the 62% target.

Banks
~~~~~

The banks fill two rows in the north half, eight to a row, with the
crossbar and the compare array between the rows and the setup, stepper,
reduction and queues in the south half beside the pins. Bank b is
``u_banks.u_bank<b>``, and since a texel (x, y) is in bank
``{y[1:0], x[1:0]}``, the north row holds the banks of rows y = 0 and 1
modulo 4 and the south row those of rows 2 and 3.

A fakeram has all its signal pins on one side, on M4. Two banks therefore
stand as a facing pair around a shared 6 um pin channel: the even bank is
mirrored (MY) so that its pins face east, the odd bank is not. A pair is
2 x 8.36 + 6 = 22.72 um wide, and four pairs with five gaps of 8.92 um fill
the 135.5 um core. The channel also keeps about 3.8 um of rows for the hold
buffers of the bank inputs.

.. list-table::
   :header-rows: 1

   * - Row
     - Banks
     - Lower edge (um)
     - Pair origins, x (um)
   * - North
     - 0 to 7
     - 282.96
     - 9.936, 41.472, 73.008, 104.544
   * - South
     - 8 to 15
     - 164.16
     - 9.936, 41.472, 73.008, 104.544

The rows sit on a 2.16 um grid so that the banks' M4 pins land on M4
tracks. The south row starts at half the partition's height, which leaves
76.8 um between the rows for the crossbar and the compare array and
164 um below them for the logic that works on whole quads.

.. figure:: figures/pcf_part_floorplan.svg
   :height: 500px

   Partition floorplan of run 28, drawn from its floorplan DEF.

.. figure:: ../runs/pcf_part.png
   :height: 500px

   Routed partition of run 159.

Top outline
~~~~~~~~~~~

The cache column is two facing pairs of ``fakeram_256x128`` (16.72 um
wide) side by side, with their 6 um pin channels, 2 um between the pairs
and 2 um at each side. That is 2 (2 x 16.72 + 6) + 3 x 2 = 84.88 um, or
85.248 um on the placement grid. The top is then
4 x 137.664 + 85.248 + 60 = 695.904 um wide, 696.384 um on the grid, and
696.384 / 1.7 = 409.64 um high, 410.112 um on the grid. The die is
285,594 um2 and its aspect ratio 1.698. What is left under the partitions
is 410.112 - 328.320 - 20 = 61.8 um of hub strip.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Space to its west neighbour (um)
   * - ``u_part0``
     - 9.792, 71.424
     - 9.792 (die edge)
   * - ``u_part1``
     - 157.248, 71.424
     - 9.792
   * - cache column
     - 305.328 (cells), 307.152 (first macro)
     - 10.416 to the column, 12.240 to data macro 0
   * - ``u_part2``
     - 400.320, 71.424
     - 9.744 to the column, 11.800 to the reorder buffer's macro
   * - ``u_part3``
     - 547.776, 71.424
     - 9.792

The partitions stand 10.368 um below the north edge and 10.944 um from the
east edge. Every channel between two partitions or between a partition and
the die edge is under the 12 um that the specification allows, and the
floorplan check measures these five. The space between a partition and the
cache column is not an empty channel, because the cache control's cells
fill it, but note that from ``u_part1`` to the first data macro it is
12.24 um. Each partition is covered by a placement blockage that reaches
1.08 um beyond it.

Cache column
~~~~~~~~~~~~

The data macros of sector s are 2s and 2s+1 (bits 127 to 0 and 255 to 128
of the sector), and each such pair faces its own pin channel, so that one
sector's read data leaves one channel. The north row holds sectors 0 and 1
and the south row sectors 2 and 3. Under them the four tag macros stand as
a block of two by two at the column's west side with their pins facing
east, and the reorder buffer's register file stands at the east side with
its pins facing west, nearest the result pins. Cache control and the L2 pin
stage fill the rest of the column down to the strip, over the L2 pins.

.. list-table::
   :header-rows: 1

   * - Macros
     - Master
     - Lower-left corners (um)
     - Orientation
   * - data 0 to 3 (sectors 0 and 1)
     - ``fakeram_256x128``
     - x = 307.152, 330.048, 348.624, 371.088, y = 315.36
     - MY, R0, MY, R0
   * - data 4 to 7 (sectors 2 and 3)
     - ``fakeram_256x128``
     - same x, y = 226.80
     - MY, R0, MY, R0
   * - tags of ways 0 to 3
     - ``fakeram7_64x28``
     - x = 307.152 and 323.568, y = 208.32 and 216.48
     - MY
   * - reorder buffer
     - ``fakeregfile_64x64``
     - 380.160, 194.400
     - R0

The lowest macro edge is at 194.4 um, far above the strip, which no macro
may enter.

Hub strip
~~~~~~~~~

The strip's height comes from the busiest cut across it, at the west edge
of the cache column. These wires cross it:

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
   * - Command word to the east copy of the command register, and the east
       partitions' ``cmd_valid``
     - 610
   * - Fill bus to ``u_part0`` and ``u_part1`` (data, sector, error, last
       and two valids)
     - 269
   * - Results of ``u_part0`` and ``u_part1`` to the reorder buffer, with
       their ``cov_ready``
     - 162
   * - Tile window requests of ``u_part0`` and ``u_part1``
     - 146
   * - MBIST command and fail bits between the controller at the west end
       and the east partitions and the column
     - about 60
   * - Dispatch to the reorder buffer, registered ``cmd_ready`` of the
       east partitions
     - about 20
   * - Total
     - about 1,270

Horizontal wiring in the strip runs on M4 (0.048 um pitch, 20.8 tracks per
um) and M6 (0.064 um, 15.6 tracks per um), since M2 is mostly taken by the
cells' own wiring. At 60% use of those tracks a um of strip carries about
22 wires, so the cut needs about 58 um. The strip has 61.8 um, and the
10 um channel under the partitions adds room. The floorplan stops with an
error for a strip under 55 um, the figure of the first plan's 1,200 wires.

Run 28's global route put 0.3% of the die over what detailed routing can
fill, the tightest spot at 107% just under the south-west corner of
``u_part3`` (547.2, 68.4 um),
and detailed routing finished with no violation.

Result queues and long wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition's results pass through its own result queue in the top on
their way to the reorder buffer: one cycle from the partition's pins into
the queue, with the queue's ready logic, and one from the queue's head
into the reorder buffer. Left to itself, the placer put all four queues
beside the reorder buffer's logic (x = 379 to 386 um), up to 290 um from
their partition's pins, so that the first cycle carried both the long wire
and the logic. Each queue now has a placement region of 36 x 24 um in the
strip, centred 45 um above the die's south edge and 45% of the way from
its partition's middle to the reorder buffer's logic (x = 366 um):

.. list-table::
   :header-rows: 1

   * - Queue
     - Partition middle (um)
     - Region centre (um)
   * - ``g_part[0].u_queue``
     - 78.6
     - 208
   * - ``g_part[1].u_queue``
     - 226.1
     - 289
   * - ``g_part[2].u_queue``
     - 469.2
     - 423
   * - ``g_part[3].u_queue``
     - 616.6
     - 504

The strip's long buses ran at about 1 ns/mm on run 36, three times the
time of wires on the upper layers, since the router laid much of them on
M2 and M3 (46 and 36 ohm/um against 12 to 20 on M4 to M7). Every signal
net whose pins span more than 150 um, ties and clocks left out, is
therefore kept to M4 to M7 from placement on, and the buffers that the
repairs put on it inherit that range. In run 57 that is 1,244 nets. The
run record "Runs 41 to 62", section Trials, gives the trials behind both
choices.

Pins and layers
~~~~~~~~~~~~~~~

Each partition takes every signal pin on its south edge, so that its buses
meet the strip directly. They alternate between M3 and M5, in the order of
``doc/pins/pcf_part.csv``, from west to east: command, tile window, fill,
the clock and reset, results, MBIST and scan. The supply pins are the
partition's M6 straps.

The top's request, L2 and result pins are on the south edge in that order
from west to east, with the L2 pins under the cache column. Clocks,
resets, TAP, scan and AHB-Lite are on the west edge within the strip, near
the clock roots and the sampler registers. Their positions are in
NANTES-PCF integration notes, Pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Clock routing
     - Supply grid
   * - ``pcf_part``
     - M2 to M6
     - M4 to M6
     - M1, M2, M5, M6
   * - ``pcf_top``
     - M2 to M7
     - M4 to M7
     - M1, M2, M5 to M9
