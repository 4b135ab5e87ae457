Clocking
--------

The block has three clock roots, all entering on the top's west edge, and
they are asynchronous to each other in the functional and MBIST modes.
In those modes ``fab_clk`` may run at any frequency up to 800 MHz, at any
phase and ratio to ``tex_clk``. The partitions see ``tex_clk`` alone.

.. list-table::
   :header-rows: 1

   * - Root
     - Functional
     - Shift
     - MBIST
     - Clocks
   * - ``tex_clk``
     - 694.4 ps (1.44 GHz)
     - 4 ns, in phase with ``fab_clk``
     - 694.4 ps
     - Partitions, request stage, dispatcher, cache, reorder buffer,
       texture side of the sampler registers, MBIST controller
   * - ``fab_clk``
     - 1.25 ns (800 MHz)
     - 4 ns, in phase with ``tex_clk``
     - 1.25 ns
     - AHB-Lite slave and the fabric side of the register crossing
   * - ``tck``
     - 20 ns (50 MHz)
     - 20 ns
     - 20 ns
     - TAP, MBIST_CTRL and MBIST_STATUS

Every period carries a setup uncertainty of 3% and a hold uncertainty of
8 ps, and timing runs with 5% OCV (10% on the SRAMs, whose views are
typical only).

Trees
~~~~~

Each level builds its own trees with a skew target of 30 ps, from a
BUFx12f root buffer over BUFx4f to BUFx12f cells. Clock routing uses M4 and
up. The SRAM clock pins are taken off the clock net before the tree is
built, so that the builder does not give them a tree of their own. Each one
then gets a buffer of its own beside the macro, fed from the net that
drives the leaf buffer of the nearest register, so that the SRAM is
clocked with the registers around it.

The clock gates are ``ICGx1`` cells behind ``pcf_clock_gate``. Their
clock pins are reached earlier than the registers, by up to 149 ps in the
partition and 106 ps at the top, which the tree builder reports as skew but
which only moves the gates' enable timing.

The tree builder's figures below are estimates
on the placed design at SS. The view figures are the clock-tree paths of
each level's Liberty view, written from the routed layout, from the clock
pin to the earliest and the latest register at a sharp input edge.

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - Buffers (leaves)
     - Depth
     - Insertion, tree builder (ps, run 36)
     - Insertion, view, SS and FF (ps, run 28)
   * - ``pcf_part`` ``tex_clk``
     - 26,328
     - 1,021 (832)
     - 9 to 10
     - 312.0 to 328.7, skew 16.7
     - 292 to 334, 178 to 208
   * - ``pcf_top`` ``tex_clk``
     - 11,928
     - 597 (480)
     - 8 to 18
     - 391.9 (partition pins) to 734.4 (registers)
     - 642 to 709, 404 to 448
   * - ``pcf_top`` ``fab_clk``
     - 51
     - 20 (15)
     - 4
     - 190.2 to 193.3
     - 98 to 105, 62 to 65
   * - ``pcf_top`` ``tck``
     - 113
     - 24 (9)
     - 8 to 9
     - 281.4 to 282.6
     - 238 to 251, 148 to 159

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

Every boundary path runs from a register at one level to a register at the
other, so the partitions' registers must be clocked together with the
top's. The top's tree takes each partition's ``tex_clk`` pin as a sink
whose delay is the insertion delay of the partition's own Liberty view,
and so it reaches the pin early by that much. In run 36 the top's tree
reached the partition pins at about 392 ps and its own registers at about
734 ps (tree builder's figures), which leaves 342 ps for the partition's
tree, about its own tree builder's figure of 312 to 329 ps.

The tree meets a sink's target delay only as an aim, and the paths across
a partition's pins need not be balanced by the mean. The partitions' clock
pins take no delay of their own, because the skew budget below leaves no
room for one: one BUFx4f (about 20 ps at SS) on ``u_part3``'s pin put its
registers 39 to 42 ps after the top's at FF (runs 119 and 121). The final
round sizes the paths into the partitions instead.

The port budgets allow 30 ps of residual skew between a partition's mean
register arrival and the top's (Partition port budgets, Clock insertion
delay), and flat timing checks it at SS and FF. In runs 88 and 97 the
partitions' registers came 24.0 ps before the top's to 14.3 ps after them at SS
(``u_part0`` to ``u_part3``), and 5.8 ps before to 22.0 ps after at FF.
The figure moves from layout to layout: run 32 had ``u_part3`` 35.6 ps
late at FF, run 111 had ``u_part2`` and ``u_part3`` 33.7 and 33.2 ps,
and run 129 had ``u_part3`` 32.4 ps late at FF (16.3 ps at SS). Run 143
has ``u_part3`` 25.0 ps late at FF (23.1 ps at SS), within the budget.
Their trunk is long, and a wire's delay does not fall at FF as a cell's
does, so they come later at FF than at SS, while the command and fill
buses into them need them late at SS (run records "Runs 100 to 113",
"Runs 116 to 132" and "Runs 133 to 146").

Shift mode
~~~~~~~~~~

In the shift mode the tester drives ``tex_clk`` and ``fab_clk`` at 250 MHz
and in phase, and ``scan_en`` is high. ``scan_en`` drives the test enable
(SE) of every clock gate, so every gate is held open and every register on
a chain shifts at every rising edge. A lockup latch (``DLLx1``) stands at
the end of each of the 52 partition chains and where chain 52 changes
from ``fab_clk`` to ``tex_clk``, 53 latches in all. A latch is open while
the clock of the register ahead of it is low, so the register behind it
may be clocked up to half a period later without losing a bit. The chains
themselves are described in Scan chains.

Because both roots are in phase, the chain hops between ``fab_clk`` and
``tex_clk`` (SI pins and the lockup latch) are timed as between related
clocks in this mode, hold included. Each scan input is timed against the
clock of its chain's first register, so ``scan_in[52]`` against
``fab_clk``. The register crossing's functional paths keep their
asynchronous bound in the shift mode too: the synchronizers still sample
the other domain, and the held words reach D pins, which no scan flop
captures while ``scan_en`` is high. The ``fab_clk`` tree therefore needs
no delay at its root to match the texture tree. Each partition keeps
70% of the shift period for ``scan_out``, since its lockup latch passes
the bit at the falling edge.

MBIST mode
~~~~~~~~~~

MBIST runs at speed on ``tex_clk`` (694.4 ps) under the control of the
TAP. MBIST_CTRL bit 0 (``u_tap.ctrl[0]``) hands every macro to its collar,
and the MBIST constraints hold it at 1 so that the collars' address, data
and enable paths into the macros are timed at the full clock. The mode and
start bits reach ``tex_clk`` through a two-stage synchronizer, and the done
bit returns to ``tck`` through another. ``scan_en`` is low, as in the
functional mode.

Crossings
~~~~~~~~~

The partition has no crossing. At the top every crossing passes a
two-stage synchronizer (``pcf_sync``, no reset) or is a word held stable
while its qualifier crosses. The sign-off configuration lists each one,
and the constraints bound every path between two clocks by one texture
period (694.4 ps) with the clock latency ignored, and leave its hold
unchecked because the clocks are unrelated.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Kind
     - Bound
   * - ``trst_n``
     - TAP and MBIST_CTRL, directly
     - Asynchronous reset, as IEEE 1149.1 requires
     - 20 ns from the port
   * - ``u_ahb.xfer_req`` (``fab_clk``)
     - ``u_regs.u_req_sync`` (``tex_clk``)
     - Request of the four-phase handshake
     - 694.4 ps
   * - ``u_regs.tex_ack``, ``u_reset.u_tex.rst_out_n`` (``tex_clk``)
     - ``u_ahb.u_sync`` (``fab_clk``)
     - Acknowledge and the texture side's reset state
     - 694.4 ps
   * - ``u_ahb.xfer_addr``, ``xfer_write``, ``xfer_wdata``
     - ``tex_clk`` registers
     - Held from before the request rises until the acknowledge returns
     - 694.4 ps
   * - ``u_regs.xfer_rdata``
     - ``fab_clk`` registers
     - Held from before the acknowledge rises until the next request
     - 694.4 ps
   * - ``u_tap.ctrl[0]``, ``u_tap.start_toggle`` (``tck``)
     - ``u_mbist.u_tap_sync`` (``tex_clk``)
     - MBIST mode bit and start toggle
     - 694.4 ps
   * - ``u_mbist.done`` (``tex_clk``)
     - ``u_tap.u_done_sync`` (``tck``)
     - MBIST done
     - 694.4 ps
   * - ``u_mbist.fail``, ``first_macro``, ``first_addr``, ``fail_vector``
     - TAP capture (``tck``)
     - Held while done is high, captured only behind the synchronized done
     - 694.4 ps
   * - ``scan_in``
     - ``u_part*/scan_in``
     - Chain inputs, driven by the tester in the shift mode alone
     - 4 ns in the functional and MBIST modes

In the shift mode only the chain hops between ``fab_clk`` and ``tex_clk``
are timed as between related clocks. The paths into the register
crossing's D pins, the synchronizers' first stages included, keep the
one-period bound and no hold check.

Resets
~~~~~~

``tex_rst_n`` and ``fab_rst_n`` change just after an edge of their own
clock and are timed as inputs of that clock, so they are no crossing.
Each is registered first (``u_reset.tex_rst_q`` and
``u_reset.fab_rst_q``), and the register clears its own two-stage
synchronizer and gates the neighbours' valid and ready pins. A release is
seen at the third rising edge after the pin rises. ``trst_n`` reaches
only the TAP. The texture reset reaches each
partition through two more stages placed beside it, so the partitions
enter reset with the top and leave it two cycles later. The partition
takes its reset as a synchronous input, timed like any other port. Every
other flip-flop has a synchronous reset, because no ASAP7 scan flip-flop
has an asynchronous one.
