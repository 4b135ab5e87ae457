Scan chains
===========

Every flip-flop on ``tex_clk`` or ``fab_clk`` is a mux-D scan flip-flop
(``SDFHx1`` to ``SDFHx4``), threaded into one of 56 chains from
``scan_in[k]`` to ``scan_out[k]``. The TAP's registers on ``tck`` and the
reset and clock-crossing synchronizers stay off the chains. The flow's scan
step swaps the flip-flops after the floorplan and stitches them in placement
order after the first global placement. Because these cells have only a QN
output, every register inverts the bit it passes on.

Shift mode
----------

Shift runs with ``scan_en`` high and both functional clocks at 250 MHz. The
two clocks pulse together, and each clock gate is held open by ``scan_en``,
so every register on a chain shifts at each rising edge. A lockup latch
(``DLLx1``) sits where a chain leaves a partition and where it changes from
``fab_clk`` to ``tex_clk``. It is clocked by the register ahead of it and is
open while that clock is low, so the next register may be clocked up to half
a period apart without losing or doubling a bit. A latch adds no shift
stage.

Chains
------

Chains 0 to 51 begin in a partition and end at the top. Chain ``k`` enters
``u_part<k/13>`` at its chain ``k mod 13``, runs through the partition's
registers and its lockup latch, and then through a segment of top registers
to ``scan_out[k]``. The segments make up the difference to the mean, so the
partition's shorter chains get the longer segments. Chains 52 to 55 hold top
registers only. Chain 52 starts with the ``fab_clk`` registers (the AHB-Lite
slave and the fabric side of the register crossing) and changes to
``tex_clk`` through a lockup latch.

The lengths below are those of the global-route netlists. Every chain lies
within 0.3% of the mean, against the 2% that the specification allows.

.. list-table::
   :header-rows: 1

   * - Chains
     - Partition registers
     - Top registers
     - Length
     - Lockup latches
     - scan_out against scan_in
   * - 0 to 51, partition chain 0, 2, 4, 6, 8 or 10
     - 1,942
     - 59
     - 2,001
     - 1, after partition register 1,942
     - inverted
   * - 0 to 51, partition chain 1, 3, 5, 7, 9, 11 or 12
     - 1,943
     - 58
     - 2,001
     - 1, after partition register 1,943
     - inverted
   * - 52
     - none
     - 44 on ``fab_clk``, then 1,962 on ``tex_clk``
     - 2,006
     - 1, after register 44
     - true
   * - 53 and 55
     - none
     - 2,007
     - 2,007
     - none
     - inverted
   * - 54
     - none
     - 2,006
     - 2,006
     - none
     - true

A bit applied at ``scan_in[k]`` before rising edge ``n`` appears at
``scan_out[k]`` after rising edge ``n + L - 1``, where ``L`` is the chain's
length, and it comes out inverted when ``L`` is odd. The buffers and
inverter pairs that the layout adds on scan paths cancel out. For example,
a 1 shifted into chain 0 comes out as a 0 after 2,001 edges, and a 1 shifted
into chain 52 comes out as a 1 after 2,006 edges.

Chain description
-----------------

The description for the test team is written to ``build/pcf_top/chains.txt``
by ``make scan-netlist``. It is generated from the chain files of the flow's
scan step and from both final netlists, by following each chain from its
``scan_in`` port through every register, latch, buffer and inverter. The
file gives one line per chain and one line per register or latch, in shift
order from ``scan_in``. Lines starting with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``chain K in scan_in[K] out scan_out[K] length L output P lockups N``
     - Chain index, its ports, its number of registers, whether ``scan_out``
       is the true or inverted value of ``scan_in`` after ``L`` shifts, and
       its number of lockup latches
   * - ``cell K POS KIND CLOCK P INSTANCE``
     - Chain index, the position (the register's count from ``scan_in``, 1
       for the first, and for a latch the count of the register ahead of
       it), ``flip-flop`` or ``lockup``, the top clock port that clocks it,
       the polarity of its output (QN of a register, Q of a latch) against
       the bit that entered at ``scan_in``, and the instance path

Instance paths inside a partition are written as the partition instance, a
slash and the instance name in the partition's netlist, for example
``u_part0/u_cmd_queue.fifo[2][346]$_DFFE_PP_``. Names are written without
the Verilog escape.

Checks
------

``make scan-netlist`` first traces the chains in both netlists and fails
when a chain's register count, first register or last register differs from
the flow's chain files. It then simulates the two netlists together in shift
mode, at 250 MHz with zero delay, starting from unknown register contents.
Each chain gets its own random pattern, 2,135 bits long (the longest chain
and 128 more), and every ``scan_out`` is compared with the pattern delayed by
its chain's length and polarity for at least 128 shifts. At the end the
first and last register of every chain and every lockup latch are read by
name and compared with the bit that should have reached them. A wrong
length, a wrong polarity or a swapped chain end fails the run.

The simulation does not check capture cycles (``scan_en`` low), ATPG
patterns or shift timing. The order of the registers between the chain
ends rests on the trace alone.
