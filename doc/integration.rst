NANTES-PCF integration notes
============================

NANTES-PCF is one hardened block, ``pcf_top``, of 696.384 x 410.112 um,
and the chip places 48 copies of it, one per shader cluster. Each copy
connects to its cluster's request source and result sink and to an L2
slice on its south edge, and to the fabric's AHB-Lite, the chip's TAP
chain, the test controller's scan channels and the clocks on its west edge.
This note gives what the chip team needs to place and wire it. The ports
and their protocols are in NANTES-PCF interface, Top-level ports, and the
floorplan, clocks and supply are in the specification (Floorplan, Clocking
and Power).

Views
-----

Every view is built from a clean checkout by the Makefile. ``make
final-pcf_part`` builds the partition through routing, its GDS and its
views, and ``make final-pcf_top`` then builds the top on them. ``make
handoff`` collects the views below into ``build/handoff`` with a manifest
of the files.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/``
     - Notes
   * - GDS
     - ``pcf_top/6_final.gds``
     - The routed top with the cells', SRAMs' and partitions' layouts merged
       under it. The SRAM layouts are the kit's abstract fakeram views
   * - LEF
     - ``pcf_top/views/pcf_top.lef``
     - Abstract, ``CLASS BLOCK``, with every signal pin and the supply
       pins, whose M9 straps take the bumps
   * - Liberty
     - ``pcf_top/views/pcf_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Written from the routed layout and its SPEF, in the functional mode
   * - Netlist
     - ``pcf_top/6_final.v`` and ``pcf_part/6_final.v``
     - The top's netlist places the module ``pcf_part`` four times, and the
       partition's netlist defines it
   * - SPEF
     - ``pcf_top/6_final.spef`` and ``pcf_part/6_final.spef``
     - One per level, the partition's for each of its four instances
   * - SDC
     - ``constraints/pcf_top/func.sdc``, ``shift.sdc``, ``mbist.sdc``
     - One per mode. Each reads ``names.sdc``, ``boundary.sdc`` and
       ``crossings.sdc`` from its own folder, and ``boundary.sdc`` reads the
       sign-off command's SDC helper for ``at_mean_arrival``, so the files
       read as they stand only where that command is installed
   * - Pin order
     - ``doc/pins/pcf_top.csv``
     - Committed, see Pins
   * - Scan chains
     - ``pcf_top/chains.txt``
     - Written by ``make scan-netlist``, described in Scan chains

The Liberty views hold the functional mode only. A timing run of the chip
in the shift or MBIST mode needs the netlists, the SPEF and the mode's SDC.
The views were written with no driving cell on any input: the chip's own
driver of each input pin, and its delay into the pin's capacitance, belong
in the chip's timing.

Outline and keep-outs
---------------------

The block's origin is its lower-left corner, and its views were made for
orientation R0, with the long edge to the south. The LEF obstructs M1 to M9
over the whole outline, so no chip wiring may cross the block, and every
signal is reached at the south or west edge. The chip's channels must run
along those two edges of every copy. Inside the block, no cell stands
within 1.08 um of the edge or of a macro, and the partitions' outlines are
placement blockages.

Pins
----

The pin files ``doc/pins/pcf_top.csv`` and ``doc/pins/pcf_part.csv`` are
written by ``scripts/pin_order.py`` (``make pins``) and are the order in
which the neighbours must present their wires. Each line gives the edge,
the order, the port and the layer. The order counts pins along the edge,
from the west end of the south edge and from the south end of the west
edge, and it is the only thing that the file fixes. The layout spreads each
group of pins evenly over its span of the edge and puts each pin on the
nearest free track of its layer, so the exact positions are those of the
LEF. For example, line ``south,2,req_quad[0],M3`` says that ``req_quad[0]``
is the third pin from the west end of the south edge, on M3.

Every bus runs from bit 0 upward, from west to east on the south edge and
from south to north on the west edge, and the pins alternate between two
layers, even orders on the lower one. The request word is in the field
order of the specification's Request word, pixel after pixel.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Pins (orders)
     - Span (um, run 28)
     - Pitch (um)
     - Layers
   * - South
     - ``req_valid``, ``req_ready``, ``req_quad[589:0]``
     - 592 (0 to 591)
     - x = 4.26 to 301.07
     - 0.50
     - M3, M5
   * - South
     - ``l2_req_valid``, ``l2_req_ready``, ``l2_req_addr[32:0]``,
       ``l2_req_id[3:0]``, ``l2_rsp_valid``, ``l2_rsp_ready``,
       ``l2_rsp_id[3:0]``, ``l2_rsp_error``, ``l2_rsp_last``,
       ``l2_rsp_data[255:0]``
     - 303 (592 to 894)
     - x = 301.47 to 394.43
     - 0.31
     - M3, M5
   * - South
     - ``res_valid``, ``res_ready``, ``res_data[74:0]``
     - 77 (895 to 971)
     - x = 396.49 to 690.44
     - 3.87
     - M3, M5
   * - West
     - ``tex_clk``, ``tex_rst_n``, ``fab_clk``, ``fab_rst_n``, ``tck``,
       ``trst_n``, ``tap_tdi``, ``tap_tms``, ``tap_tdo``, ``tap_tdo_en``,
       ``scan_en``
     - 11 (0 to 10)
     - y = 2.12 to 4.91
     - 0.28
     - M4, M6
   * - West
     - ``scan_in[55:0]``, ``scan_out[55:0]``
     - 112 (11 to 122)
     - y = 5.20 to 35.87
     - 0.28
     - M4, M6
   * - West
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata[31:0]``
     - 86 (123 to 208)
     - y = 36.18 to 59.68
     - 0.28
     - M4, M6

The partition's file lists its 1,090 signal pins on its south edge, from
x = 2.06 to 135.61 um, 0.123 um apart on M3 and M5. It matters only to the
top's own layout.

Supply
------

``VDD`` and ``VSS`` are the block's supply pins, on its M9 straps. The
straps run north to south from y = 6.2 to 408.2 um, 1.96 um wide, every
6.25 um on each rail, so the two rails alternate every 3.125 um. The
block's grid and its IR-drop analysis assume this bump pattern, in the
block's own coordinates:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Bumps in the analysis (run 36)
   * - ``VDD``
     - (5 + 50 i, 25 + 50 j)
     - 112
   * - ``VSS``
     - (30 + 50 i, 50 + 50 j)
     - 112

The chip's bump grid must therefore fall on these points of every copy,
which fixes each copy's origin modulo 50 um against the chip's bumps. Each
bump must be a pad of at least 16 um square that contacts every M9 strap
of its own rail beneath it, and no strap of the other rail. The block's
figures in the specification's Power section rest on that pad size. A
bump carries about 10 mA at the 16-probe stream.

Clocks and resets
-----------------

The clocks' periods in each mode are in the specification (Clocking). The
chip must balance each clock pin as a sink with the insertion delay of the
block's Liberty view, because every port budget below is counted from the
mean clock arrival at the block's registers, not from the pin. The
neighbours' registers must be clocked with the block's registers, and the
chip's clock tree delivers each clock to the block's pin that much earlier.

.. list-table::
   :header-rows: 1

   * - Pin
     - Insertion delay at SS (ps)
     - Insertion delay at FF (ps)
     - Modes
   * - ``tex_clk``
     - 642 to 709
     - 404 to 448
     - 1.44 GHz in the functional and MBIST modes, 250 MHz in shift
   * - ``fab_clk``
     - 98 to 105
     - 62 to 65
     - 800 MHz, 250 MHz in shift, in phase with ``tex_clk``
   * - ``tck``
     - 238 to 251
     - 148 to 159
     - 50 MHz in every mode

The figures are the Liberty views' clock-tree paths of run 28, from the pin
to the earliest and latest register at a sharp input edge.

The resets and their minimum lengths are in NANTES-PCF interface, Resets.
``tex_rst_n`` and ``fab_rst_n`` must be asserted and released
synchronously to their own clock, from a register of the chip's reset
controller, say, within the input budget below. The block registers each
reset and gates the request, result, L2 and AHB-Lite handshake pins with
those registers, so the L2 slice, the fabric and the other neighbours,
which the resets leave running, see these pins change on timed paths just
after a clock edge, and the timing views carry these paths as clock-to-
output arcs. The release passes a two-stage
synchronizer inside the block. Each clock must run while its reset is
held, for at least the stated number of cycles, or the reset does not
clear the pipelines. ``trst_n`` is asynchronous and bounded by one ``tck``
period from the pin.

Port budgets
------------

Every top port is registered at the pin, and the block's constraints give
the outside world the shares below of each port's clock period, counted
from the mean arrival of the block's register clock. The minimum input and
output delays are 0 in every mode. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs see 4 fF (6 fF on the L2 outputs).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Share
     - Functional and MBIST (ps)
     - Shift (ps)
   * - ``req_*``
     - ``tex_clk``
     - 35%
     - 243.0
     - 1,400
   * - ``res_*``
     - ``tex_clk``
     - 40%
     - 277.8
     - 1,600
   * - ``l2_*``
     - ``tex_clk``
     - 55%
     - 381.9
     - 2,200
   * - ``ahb_*``
     - ``fab_clk``
     - 50%
     - 625.0
     - 2,000
   * - ``tex_rst_n``
     - ``tex_clk``
     - 20%
     - 138.9
     - 800
   * - ``fab_rst_n``
     - ``fab_clk``
     - 20%
     - 250.0
     - 800
   * - ``tap_*``
     - ``tck``
     - 45%
     - 9,000
     - 9,000
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``tex_clk``
     - 45%
     - 312.5, not read
     - 1,800

The request and result budgets assume adjacent units, and the L2 budget a
path across the die. ``tap_tdo`` and ``tap_tdo_en`` leave on the falling edge
of ``tck`` and are taken by the next device at the rising edge. Outside the
shift mode the scan ports are not read, and a ``scan_out`` is also timed
against ``fab_clk``, because a chain may end in either domain.

Assumptions about the neighbours
--------------------------------

The block relies on these rules, which the neighbours must keep:

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Rule
   * - Request source and result sink
     - The valid and ready rules of NANTES-PCF interface. ``res_ready``
       may stay low for any time, and the block holds requests back by
       ``req_ready``
   * - L2 slice
     - Every request gets exactly four beats, sectors 0 to 3, the last
       with ``l2_rsp_last``, and no two lines interleave. Lines may return
       in any order. The last beat must arrive within ``L2_MAX_LATENCY`` =
       512 ``tex_clk`` cycles of the request handshake while
       ``l2_rsp_ready`` is high (specification, L2 protocol). A texture
       reset does not reset the L2, and the block drains returns for 576
       cycles after ``tex_rst_n`` ends (NANTES-PCF interface, Resets).
       That covers every return of a request sent before the reset only if
       the L2 keeps its 512-cycle limit
   * - AHB-Lite fabric
     - Only word-aligned 32-bit transfers (``ahb_hsize`` = 2) are legal,
       and others get ERROR. ``ahb_hreadyout`` stays low while an access
       crosses to ``tex_clk``, so the fabric must accept wait states of
       several ``tex_clk`` and ``fab_clk`` cycles (NANTES-PCF interface,
       Sampler registers)
   * - Test controller
     - 56 chains at 250 MHz with both functional clocks in phase, and
       ``scan_en`` held high for the whole shift (Scan chains). MBIST is
       started and read through the TAP, with ``tex_clk`` at 1.44 GHz

The RTL reads only bit 0 of a written register and only ``ahb_htrans[1]``,
so ``ahb_hwdata[31:1]`` and ``ahb_htrans[0]`` are unused. In the routed
block these 32 inputs drive nothing, because the repair after the clock
tree removes their input buffers. The fabric may drive them as usual, and
they are not timed.

Open items
----------

Both levels pass the sign-off command (runs 161 and 179). These items of
our own checks are open, with their figures from the pending list and the
runs named there.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Hand-off views
     - the partition's Liberty view at FF times hold up to 5.9 ps
       optimistic of flat timing at its pins (``u_part0/fill_data[72]``),
       against 2 ps; its SS view and the top's views agree within 2 ps
     - runs 159 and 173
   * - Stages before the final rounds
     - setup after the partition's tree (-4.9 ps) and at its detailed
       route (-8.6 ps); the top's setup at global and detailed route
       (-25.3 and -26.9 ps) and its hold after the tree and at global and
       detailed route (-6.5 to -10.9 ps, the L2 return inputs); both final
       rounds meet setup and hold
     - runs 159 and 160
