NANTES-PCF test description
===========================

NANTES-PCF is tested in production through two paths. All registers but
the TAP and the synchronizers sit on 56 mux-D scan chains that the chip's
test controller loads and unloads directly, and the 77 SRAMs are tested by a
March C- controller that the tester starts and reads through the IEEE
1149.1 TAP. This description is written for the chip's test team. The
chain figures come from the final netlists of run 28, and the MBIST
figures from the RTL and from the testbench runs on those netlists named
below. The ports themselves are listed in the interface description
(NANTES-PCF interface).

Scan chains
-----------

Every flip-flop on ``tex_clk`` or ``fab_clk`` other than the synchronizers
is a mux-D scan flip-flop (``SDFHx1`` to ``SDFHx4``). The flow's scan step swaps the flip-flops after
the floorplan and stitches them in placement order after the first global
placement. These cells have only a QN output, so every register inverts
the bit it passes on. The buffers and inverter pairs that the layout adds
on scan paths cancel out.

The partition has no register outside its chains. The top keeps 135
registers off the chains:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Clock
   * - TAP controller and its data registers (``u_tap``)
     - 111
     - ``tck``
   * - Done synchronizer of the TAP (``u_tap.u_done_sync``)
     - 2
     - ``tck``
   * - Reset synchronizers and the partitions' reset stages (``u_reset``)
     - 12
     - ``tex_clk``, ``fab_clk``
   * - Synchronizers of the crossings (``u_mbist.u_tap_sync``,
       ``u_ahb.u_sync``, ``u_regs.u_req_sync``)
     - 10
     - ``tex_clk``, ``fab_clk``

Chain ``k`` below 52 enters ``u_part<k div 13>`` at its chain
``k mod 13``, runs through the partition's registers and its lockup latch,
and then through a segment of top registers to ``scan_out[k]``. The
segments make up the difference to the mean, so the partition's longer
chains get the shorter segments. Chains 52 to 55 hold top registers only.
Chain 52 starts with the 45 ``fab_clk`` registers, the AHB-Lite slave's
44 (``u_ahb``) and the fabric reset's register (``u_reset.fab_rst_q``),
and changes to ``tex_clk`` through a lockup latch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Segments in shift order, with their clock root
     - Length
     - Lockup latch
     - ``scan_out`` against ``scan_in``
   * - 0 to 51
     - 2,071 partition registers on ``tex_clk``, then 66 top registers on
       ``tex_clk``
     - 2,137
     - ``u_part<p>/scan_lockup_<c>`` after register 2,071
     - inverted
   * - 52
     - 45 top registers on ``fab_clk``, then 2,085 on ``tex_clk``
     - 2,130
     - ``scan_lockup_52`` after register 45
     - true
   * - 53 to 55
     - 2,131 top registers on ``tex_clk``
     - 2,131
     - none
     - inverted

The chains are 2,130 to 2,137 registers long, 0.33% apart, against the
2% that the specification allows (longest less shortest, over the
longest). The partition's 13 chains are 2,071 long. The
partition's registers get ``tex_clk`` through the partition's own clock
tree, so each partition chain is a segment of its own even though its
root is the top's ``tex_clk`` port.

A lockup latch (``DLLx1`` or ``DLLx2``) sits wherever a chain leaves a
partition and where chain 52 changes from ``fab_clk`` to ``tex_clk``. It
is clocked by the register ahead of it and is open while that clock is
low, so the next register may be clocked up to half a period later
without losing or doubling a bit. A latch adds no shift stage. A chain
enters its partition straight from the ``scan_in`` port and needs no latch
there.

Chain file
~~~~~~~~~~

The chain file for the test team is generated from both final netlists by
``make scan-chains``, which writes ``build/pcf_top/chains.csv``. A copy is
kept as ``doc/scan_chains.csv``, and CI fails when the two differ (``make
chain-file`` refreshes the copy). Lines starting with ``#`` are comments,
and the first other line names the columns:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``
     - Chain index
   * - ``scan_in``, ``scan_out``
     - Its ports
   * - ``length``
     - Number of registers
   * - ``scan_out_polarity``
     - ``true`` or ``inverted``: ``scan_out`` against the bit that entered
       at ``scan_in`` ``length`` shifts earlier
   * - ``segments``
     - Runs of registers in one block on one clock root, in shift order,
       separated by semicolons, each as block (``u_part0`` to ``u_part3``
       or ``pcf_top``), top clock port and register positions
       (``u_part0 tex_clk 1-2024``)
   * - ``lockup_latches``
     - Each latch as instance, clock port and the position of the register
       ahead of it (``u_part0/scan_lockup_0 tex_clk after 2024``), empty
       where the chain has none

Positions count registers from ``scan_in``, 1 for the first. The same run
writes ``build/pcf_top/chains.txt`` with one line per register and latch,
for a tester that needs the instances in shift order:

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``chain K in scan_in[K] out scan_out[K] length L output P lockups N``
     - Chain index, its ports, its number of registers, the polarity of
       ``scan_out``, and its number of lockup latches
   * - ``cell K POS KIND CLOCK P INSTANCE``
     - Chain index, the position (for a latch that of the register ahead
       of it), ``flip-flop`` or ``lockup``, the top clock port behind it,
       the polarity of its output (QN of a register, Q of a latch) against
       the bit that entered at ``scan_in``, and the instance path

Instance paths inside a partition are written as the partition instance, a
slash and the instance name in the partition's netlist, for example
``u_part0/u_cmd_queue.fifo[4][344]$_DFFE_PP_``. Names are written without
the Verilog escape.

Shift
-----

Shift runs with ``scan_en`` high and both functional clocks at 250 MHz,
driven by the tester in phase. Every clock gate takes ``scan_en`` as its
test enable, so each gate is held open and every register on a chain
shifts at each rising edge. The pins are held as follows:

.. list-table::
   :header-rows: 1

   * - Pin
     - During shift
   * - ``scan_en``
     - 1
   * - ``tex_clk``, ``fab_clk``
     - 4 ns period, rising together
   * - ``scan_in[55:0]``
     - Changed after a rising edge, stable until the next
   * - ``trst_n``
     - 0, which holds the TAP in Test-Logic-Reset with MBIST mode off and
       ``tap_tdo_en`` low
   * - ``tck``
     - 0
   * - ``tex_rst_n``, ``fab_rst_n``
     - Any constant level. The chain registers have no asynchronous set or
       reset, so the reset level does not disturb the shift.
   * - Other inputs
     - Any level

The specification budgets 45% of the shift period for the board side of
``scan_in`` and ``scan_out``. Note that the top's shift-mode hold is not
yet met: the last sign-off of the top (run 22, on run 20's layout) found
-129.4 ps at SS on 33 endpoints, among them ``scan_in[52]`` into the first
``fab_clk`` register, and the item stays on the list of open sign-off
items.

A bit applied at ``scan_in[k]`` before rising edge ``n`` appears at
``scan_out[k]`` after rising edge ``n + L - 1``, where ``L`` is the
chain's length, and it comes out inverted when ``L`` is odd. For example,
a 1 shifted into chain 0 comes out as a 0 after 2,093 edges, and a 1
shifted into chain 52 comes out as a 1 after 2,094 edges. Loading a full
pattern into every chain therefore takes 2,094 shifts, 8.376 us at
250 MHz, and unloading the previous pattern overlaps with it.

As a flush example, we shift a random pattern of 2,222 bits into every
chain (the longest chain and 128 more). The first bit reaches
``scan_out[0]`` after 2,093 shifts, and from then on ``scan_out[k]``
repeats the pattern delayed by the chain's length and inverted on chains
0 to 51. Chains 0 to 51 compare 130 bits and chains 52 to 55 compare 129,
and the whole flush takes 2,222 cycles, 8.888 us at 250 MHz. Sample
``scan_out`` in the low phase of the clocks, when the lockup latches are
open and settled.

Checks
~~~~~~

``make scan-chains`` traces every chain in both final netlists, from its
``scan_in`` port through every register, latch, buffer, inverter and
partition pin to ``scan_out``, and fails when any of these holds:

- a chain does not reach its own ``scan_out``, or forks
- a register count, first register or last register differs from the
  flow's chain files
- a chain changes clock root or block without a lockup latch, or a latch
  is clocked otherwise than the register ahead of it
- the chains are more than 2% apart
- a scan flip-flop is on no chain
- a clock gate's test enable, or a partition's ``scan_en`` pin, does not
  come from ``scan_en``

On the final netlists of run 28 it found all 56 chains, 2,093 to 2,094
registers long, with 53 lockup latches, and the 14 clock gates of the
partition and the 94 of the top all on ``scan_en``. A planted fault of
each kind makes it fail (the bad case ``scan_chains_bad``).

``make scan-netlist`` then simulates the two netlists together in shift
mode, at 250 MHz with zero delay, starting from unknown register contents,
with the flush above. At the end the first and last register of every
chain and every lockup latch are read by name and compared with the bit
that should have reached them. A wrong length, polarity or chain end fails
the run. It passed on run 28's netlists (``SCAN PASS``, 165 chain ends and
latches read). Capture cycles (``scan_en`` low), ATPG patterns and shift
timing are not simulated, and the order of the registers between the chain
ends rests on the trace alone.

Test access port
----------------

The TAP follows IEEE 1149.1 on ``tck`` (50 MHz) with a 4-bit instruction
register, which captures 0001. ``tap_tdo`` changes on the falling edge of
``tck``, and the tester strobes it at the rising edge. ``trst_n`` resets
the controller at once, and five ``tck`` cycles with TMS high do the same.
After either reset IDCODE is selected and MBIST_CTRL reads 00, so MBIST
mode is off. The instructions and registers are
specified in the interface description (NANTES-PCF interface, section Test
access port). For a tester they come to this:

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
     - Captured
   * - 0000, 0001
     - EXTEST, SAMPLE/PRELOAD
     - BYPASS (the boundary register belongs to the chip's pads)
     - 1
     - 0
   * - 0010
     - IDCODE
     - IDCODE
     - 32
     - 0x00010001
   * - 1000
     - MBIST_CTRL
     - Bit 0 MBIST mode, bit 1 start
     - 2
     - The register's value
   * - 1001
     - MBIST_STATUS
     - Status, read only
     - 94
     - The status below
   * - All others
     - BYPASS
     - BYPASS
     - 1
     - 0

The IDCODE reads version 0, part number 0x0010 and a manufacturer field
of 0, which the chip assigns, with bit 0 set. Every register shifts bit 0
first.

MBIST
-----

Bit 0 of MBIST_CTRL hands every macro to its MBIST collar, and a write of
bit 1 as 1, after an earlier update has set bit 0, starts one March C-
pass on all 77 macros in parallel at ``tex_clk``:
``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}`` over
addresses 0 to 255, with all-zero and all-one data. A 64-word macro acts
only on addresses 0 to 63. A single update from 00 to 11 sets the mode
bit and starts nothing, because the TAP passes a start only when bit 0
was already set, so no update changes both bits that cross to
``tex_clk``. ``trst_n`` clears both bits at once, and starts nothing
either, because the controller takes a start only if the mode bit is
still set a cycle after the start arrives.

Run time
~~~~~~~~

The controller (``pcf_mbist``) issues one operation per cycle: one per
address in the first and last elements and two in the other four, so the
pass takes 10 x 256 = 2,560 ``tex_clk`` cycles whatever the macro depths.
The figures at 1.44 GHz and a 50 MHz ``tck``, from the RTL:

.. list-table::
   :header-rows: 1

   * - Interval
     - Cycles
     - Time
   * - March C- operations
     - 2,560 ``tex_clk``
     - 1,777.8 ns
   * - From the start's Update-DR to the first operation (two-stage
       synchronizer, the cycle that checks the mode bit and the start
       register)
     - up to 4 ``tex_clk``
     - 2.8 ns
   * - From the last operation to done (the fail bits' return from the
       collars, then the done register)
     - 9 ``tex_clk``
     - 6.3 ns
   * - From the start's Update-DR to done
     - up to 2,573 ``tex_clk``
     - 1,786.8 ns
   * - From the start's Update-DR to the first Capture-DR that reads done
       as 1 (two-stage synchronizer on ``tck``)
     - 92 ``tck`` edges
     - 1,840 ns

The bench test ``mbist`` measures this on run 28's final netlists (``make
mbist-clean-netlist``). It polls done every six ``tck`` cycles from the
last capture that must still read 0, at 1,800 ns, and it read done as 0
there and as 1 at the next poll, 1,920 ns after the start.

TAP sequence
~~~~~~~~~~~~

A tester can replay this sequence. TMS and TDI are applied in the low
phase of ``tck`` and TDO is strobed at the rising edge. Bits are listed in
the order of the cycles, and a TDO column names the cycles of the step in
which it is compared.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - TMS
     - TDI
     - TDO
   * - Reset to Run-Test/Idle
     - 6
     - 1 1 1 1 1 0
     - 0
     - not compared
   * - Instruction MBIST_CTRL
     - 10
     - 1 1 0 0 0 0 0 1 1 0
     - 0 0 0 1 in cycles 5 to 8
     - 1 0 0 0 in cycles 5 to 8
   * - MBIST mode on (01)
     - 7
     - 1 0 0 0 1 1 0
     - 1 0 in cycles 4 and 5
     - 0 0 in cycles 4 and 5
   * - Start (11)
     - 7
     - 1 0 0 0 1 1 0
     - 1 1 in cycles 4 and 5
     - 1 0 in cycles 4 and 5
   * - Instruction MBIST_STATUS
     - 10
     - 1 1 0 0 0 0 0 1 1 0
     - 1 0 0 1 in cycles 5 to 8
     - 1 0 0 0 in cycles 5 to 8
   * - Wait in Run-Test/Idle
     - 100
     - 0
     - 0
     - not compared
   * - Read the status
     - 99
     - 1 0 0, 93 times 0, 1, 1 0
     - 0
     - status bits 0 to 93 in cycles 4 to 97

The start takes effect at the last cycle of its step. The status is
captured at cycle 3 of its read, so with ``W`` cycles of waiting the
capture falls on ``tck`` edge ``W + 13`` after the start, and the wait
must be at least 79 cycles at exactly 1.44 GHz and 50 MHz. We wait 100
cycles so that ``tex_clk`` may run up to about 20% slow. The sequence then
takes 239 ``tck`` cycles, 4.78 us. A passing part shows 1 in cycle 4 of
the read (done) and 0 in every other compared cycle. Writing MBIST_CTRL
as 00 afterwards (17 cycles) or asserting ``trst_n`` returns the macros to
their functional ports, and done then reads 0 until the next run.

Send no quad while MBIST_CTRL bit 0 is set. After a run, and once bit 0 is
clear again, reset the texture side or write INVALIDATE before the next
quad, because March C- overwrites every macro while the tile table still
names the tiles that the depth banks held.

``make mbist-replay-netlist`` replays this sequence cycle by cycle on the
final netlists (``tb/pcf_mbist_replay_tb.sv``) and compares every listed
TDO bit. On run 28's netlists it passed with the 100-cycle wait and with a
79-cycle wait, and with 78 it read done as 0 in cycle 122, as derived (the
bad case ``mbist_replay_bad``). The replay covers a passing part only.

Status
~~~~~~

MBIST_STATUS is captured at Capture-DR. Until done is 1 every other field
reads 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done
   * - 1
     - fail (any macro)
   * - 8:2
     - first failing macro (index below)
   * - 16:9
     - first failing address
   * - 93:17
     - fail vector, bit ``17 + i`` for macro ``i``

If several macros fail first in the same cycle, the lowest index is
reported. For example, the bench test ``mbist_flip`` flips bit 17 of
address 167 in ``u_part3/u_banks.u_bank5.u_macro``, and on run 28's final
netlists (``make mbist-flip-netlist``) the status read done 1, fail 1,
macro 53 and address 167. In shift order the read then shows 1 in cycles
4, 5, 6, 8, 10, 11, 13 to 15, 18, 20 and 74 of the read step, and 0 in all
others. The same test names macros 74, 67 and 76 with their flipped
addresses.

Macro indices
~~~~~~~~~~~~~

The index is the one that the failing-macro field reports, and the bit of
the fail vector. Instances inside a partition are written as in the chain
file.

.. csv-table::
   :header: Index, Macro, Words x bits, Instance

   0, Partition 0 depth bank 0, 256 x 32, ``u_part0/u_banks.u_bank0.u_macro``
   1, Partition 0 depth bank 1, 256 x 32, ``u_part0/u_banks.u_bank1.u_macro``
   2, Partition 0 depth bank 2, 256 x 32, ``u_part0/u_banks.u_bank2.u_macro``
   3, Partition 0 depth bank 3, 256 x 32, ``u_part0/u_banks.u_bank3.u_macro``
   4, Partition 0 depth bank 4, 256 x 32, ``u_part0/u_banks.u_bank4.u_macro``
   5, Partition 0 depth bank 5, 256 x 32, ``u_part0/u_banks.u_bank5.u_macro``
   6, Partition 0 depth bank 6, 256 x 32, ``u_part0/u_banks.u_bank6.u_macro``
   7, Partition 0 depth bank 7, 256 x 32, ``u_part0/u_banks.u_bank7.u_macro``
   8, Partition 0 depth bank 8, 256 x 32, ``u_part0/u_banks.u_bank8.u_macro``
   9, Partition 0 depth bank 9, 256 x 32, ``u_part0/u_banks.u_bank9.u_macro``
   10, Partition 0 depth bank 10, 256 x 32, ``u_part0/u_banks.u_bank10.u_macro``
   11, Partition 0 depth bank 11, 256 x 32, ``u_part0/u_banks.u_bank11.u_macro``
   12, Partition 0 depth bank 12, 256 x 32, ``u_part0/u_banks.u_bank12.u_macro``
   13, Partition 0 depth bank 13, 256 x 32, ``u_part0/u_banks.u_bank13.u_macro``
   14, Partition 0 depth bank 14, 256 x 32, ``u_part0/u_banks.u_bank14.u_macro``
   15, Partition 0 depth bank 15, 256 x 32, ``u_part0/u_banks.u_bank15.u_macro``
   16, Partition 1 depth bank 0, 256 x 32, ``u_part1/u_banks.u_bank0.u_macro``
   17, Partition 1 depth bank 1, 256 x 32, ``u_part1/u_banks.u_bank1.u_macro``
   18, Partition 1 depth bank 2, 256 x 32, ``u_part1/u_banks.u_bank2.u_macro``
   19, Partition 1 depth bank 3, 256 x 32, ``u_part1/u_banks.u_bank3.u_macro``
   20, Partition 1 depth bank 4, 256 x 32, ``u_part1/u_banks.u_bank4.u_macro``
   21, Partition 1 depth bank 5, 256 x 32, ``u_part1/u_banks.u_bank5.u_macro``
   22, Partition 1 depth bank 6, 256 x 32, ``u_part1/u_banks.u_bank6.u_macro``
   23, Partition 1 depth bank 7, 256 x 32, ``u_part1/u_banks.u_bank7.u_macro``
   24, Partition 1 depth bank 8, 256 x 32, ``u_part1/u_banks.u_bank8.u_macro``
   25, Partition 1 depth bank 9, 256 x 32, ``u_part1/u_banks.u_bank9.u_macro``
   26, Partition 1 depth bank 10, 256 x 32, ``u_part1/u_banks.u_bank10.u_macro``
   27, Partition 1 depth bank 11, 256 x 32, ``u_part1/u_banks.u_bank11.u_macro``
   28, Partition 1 depth bank 12, 256 x 32, ``u_part1/u_banks.u_bank12.u_macro``
   29, Partition 1 depth bank 13, 256 x 32, ``u_part1/u_banks.u_bank13.u_macro``
   30, Partition 1 depth bank 14, 256 x 32, ``u_part1/u_banks.u_bank14.u_macro``
   31, Partition 1 depth bank 15, 256 x 32, ``u_part1/u_banks.u_bank15.u_macro``
   32, Partition 2 depth bank 0, 256 x 32, ``u_part2/u_banks.u_bank0.u_macro``
   33, Partition 2 depth bank 1, 256 x 32, ``u_part2/u_banks.u_bank1.u_macro``
   34, Partition 2 depth bank 2, 256 x 32, ``u_part2/u_banks.u_bank2.u_macro``
   35, Partition 2 depth bank 3, 256 x 32, ``u_part2/u_banks.u_bank3.u_macro``
   36, Partition 2 depth bank 4, 256 x 32, ``u_part2/u_banks.u_bank4.u_macro``
   37, Partition 2 depth bank 5, 256 x 32, ``u_part2/u_banks.u_bank5.u_macro``
   38, Partition 2 depth bank 6, 256 x 32, ``u_part2/u_banks.u_bank6.u_macro``
   39, Partition 2 depth bank 7, 256 x 32, ``u_part2/u_banks.u_bank7.u_macro``
   40, Partition 2 depth bank 8, 256 x 32, ``u_part2/u_banks.u_bank8.u_macro``
   41, Partition 2 depth bank 9, 256 x 32, ``u_part2/u_banks.u_bank9.u_macro``
   42, Partition 2 depth bank 10, 256 x 32, ``u_part2/u_banks.u_bank10.u_macro``
   43, Partition 2 depth bank 11, 256 x 32, ``u_part2/u_banks.u_bank11.u_macro``
   44, Partition 2 depth bank 12, 256 x 32, ``u_part2/u_banks.u_bank12.u_macro``
   45, Partition 2 depth bank 13, 256 x 32, ``u_part2/u_banks.u_bank13.u_macro``
   46, Partition 2 depth bank 14, 256 x 32, ``u_part2/u_banks.u_bank14.u_macro``
   47, Partition 2 depth bank 15, 256 x 32, ``u_part2/u_banks.u_bank15.u_macro``
   48, Partition 3 depth bank 0, 256 x 32, ``u_part3/u_banks.u_bank0.u_macro``
   49, Partition 3 depth bank 1, 256 x 32, ``u_part3/u_banks.u_bank1.u_macro``
   50, Partition 3 depth bank 2, 256 x 32, ``u_part3/u_banks.u_bank2.u_macro``
   51, Partition 3 depth bank 3, 256 x 32, ``u_part3/u_banks.u_bank3.u_macro``
   52, Partition 3 depth bank 4, 256 x 32, ``u_part3/u_banks.u_bank4.u_macro``
   53, Partition 3 depth bank 5, 256 x 32, ``u_part3/u_banks.u_bank5.u_macro``
   54, Partition 3 depth bank 6, 256 x 32, ``u_part3/u_banks.u_bank6.u_macro``
   55, Partition 3 depth bank 7, 256 x 32, ``u_part3/u_banks.u_bank7.u_macro``
   56, Partition 3 depth bank 8, 256 x 32, ``u_part3/u_banks.u_bank8.u_macro``
   57, Partition 3 depth bank 9, 256 x 32, ``u_part3/u_banks.u_bank9.u_macro``
   58, Partition 3 depth bank 10, 256 x 32, ``u_part3/u_banks.u_bank10.u_macro``
   59, Partition 3 depth bank 11, 256 x 32, ``u_part3/u_banks.u_bank11.u_macro``
   60, Partition 3 depth bank 12, 256 x 32, ``u_part3/u_banks.u_bank12.u_macro``
   61, Partition 3 depth bank 13, 256 x 32, ``u_part3/u_banks.u_bank13.u_macro``
   62, Partition 3 depth bank 14, 256 x 32, ``u_part3/u_banks.u_bank14.u_macro``
   63, Partition 3 depth bank 15, 256 x 32, ``u_part3/u_banks.u_bank15.u_macro``
   64, Cache data 0 (sector 0 low half), 256 x 128, ``u_cache.g_data[0].u_data.u_macro``
   65, Cache data 1 (sector 0 high half), 256 x 128, ``u_cache.g_data[1].u_data.u_macro``
   66, Cache data 2 (sector 1 low half), 256 x 128, ``u_cache.g_data[2].u_data.u_macro``
   67, Cache data 3 (sector 1 high half), 256 x 128, ``u_cache.g_data[3].u_data.u_macro``
   68, Cache data 4 (sector 2 low half), 256 x 128, ``u_cache.g_data[4].u_data.u_macro``
   69, Cache data 5 (sector 2 high half), 256 x 128, ``u_cache.g_data[5].u_data.u_macro``
   70, Cache data 6 (sector 3 low half), 256 x 128, ``u_cache.g_data[6].u_data.u_macro``
   71, Cache data 7 (sector 3 high half), 256 x 128, ``u_cache.g_data[7].u_data.u_macro``
   72, Cache tag way 0, 64 x 28, ``u_cache.g_tag[0].u_tag.u_macro``
   73, Cache tag way 1, 64 x 28, ``u_cache.g_tag[1].u_tag.u_macro``
   74, Cache tag way 2, 64 x 28, ``u_cache.g_tag[2].u_tag.u_macro``
   75, Cache tag way 3, 64 x 28, ``u_cache.g_tag[3].u_tag.u_macro``
   76, Reorder buffer register file, 64 x 64, ``u_rob.u_rob_rf.u_macro``

