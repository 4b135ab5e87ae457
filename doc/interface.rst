NANTES-PCF interface
====================

NANTES-PCF has three clocks, each with its own active-low reset. Every
transfer port uses valid and ready: a word moves at a rising edge of its
clock where both are high, and valid, once raised, stays high with a
stable payload until that edge. Field layouts, encodings and the
arithmetic behind the results are in the specification (Plan, sections
Arithmetic and Units).

Top-level ports (pcf_top)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - tex_clk
     - in
     - 1
     -
     - Texture clock, 1.44 GHz
   * - tex_rst_n
     - in
     - 1
     - tex_clk
     - Texture reset, changed just after a rising edge of ``tex_clk``,
       synchronised inside
   * - fab_clk
     - in
     - 1
     -
     - Fabric clock, 800 MHz
   * - fab_rst_n
     - in
     - 1
     - fab_clk
     - Fabric reset, changed just after a rising edge of ``fab_clk``
   * - tck
     - in
     - 1
     -
     - TAP clock, 50 MHz
   * - trst_n
     - in
     - 1
     - async
     - TAP reset
   * - req_valid
     - in
     - 1
     - tex_clk
     - Quad request valid
   * - req_ready
     - out
     - 1
     - tex_clk
     - Quad request ready
   * - req_quad
     - in
     - 590
     - tex_clk
     - Quad request word (see Request word)
   * - res_valid
     - out
     - 1
     - tex_clk
     - Result valid
   * - res_ready
     - in
     - 1
     - tex_clk
     - Result ready
   * - res_data
     - out
     - 75
     - tex_clk
     - Result word (see Result word)
   * - l2_req_valid
     - out
     - 1
     - tex_clk
     - Line read request valid
   * - l2_req_ready
     - in
     - 1
     - tex_clk
     - Line read request ready
   * - l2_req_addr
     - out
     - 33
     - tex_clk
     - Line address, byte address bits 39 to 7
   * - l2_req_id
     - out
     - 4
     - tex_clk
     - Request identifier, one of 16 outstanding
   * - l2_rsp_valid
     - in
     - 1
     - tex_clk
     - Return beat valid
   * - l2_rsp_ready
     - out
     - 1
     - tex_clk
     - Return beat ready
   * - l2_rsp_id
     - in
     - 4
     - tex_clk
     - Identifier of the request that the beat answers
   * - l2_rsp_data
     - in
     - 256
     - tex_clk
     - One 32-byte sector of the line
   * - l2_rsp_error
     - in
     - 1
     - tex_clk
     - The beat carries a read error
   * - l2_rsp_last
     - in
     - 1
     - tex_clk
     - Fourth and last beat of the line
   * - ahb_hsel
     - in
     - 1
     - fab_clk
     - AHB-Lite slave select
   * - ahb_haddr
     - in
     - 12
     - fab_clk
     - Byte address within the register block
   * - ahb_htrans
     - in
     - 2
     - fab_clk
     - Transfer type
   * - ahb_hwrite
     - in
     - 1
     - fab_clk
     - Write
   * - ahb_hsize
     - in
     - 3
     - fab_clk
     - Transfer size, only 32-bit (2) is legal
   * - ahb_hwdata
     - in
     - 32
     - fab_clk
     - Write data
   * - ahb_hready
     - in
     - 1
     - fab_clk
     - Bus ready
   * - ahb_hreadyout
     - out
     - 1
     - fab_clk
     - Slave ready
   * - ahb_hresp
     - out
     - 1
     - fab_clk
     - Slave response (1: ERROR)
   * - ahb_hrdata
     - out
     - 32
     - fab_clk
     - Read data
   * - tap_tdi
     - in
     - 1
     - tck
     - Test data in
   * - tap_tms
     - in
     - 1
     - tck
     - Test mode select
   * - tap_tdo
     - out
     - 1
     - tck (falling)
     - Test data out
   * - tap_tdo_en
     - out
     - 1
     - tck (falling)
     - Test data out enable
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable
   * - scan_in
     - in
     - 56
     -
     - Scan chain inputs
   * - scan_out
     - out
     - 56
     -
     - Scan chain outputs

Partition ports (pcf_part)
--------------------------

The partition sees only tex_clk. Its reset input is synchronous: the top
synchronises tex_rst_n and pipelines it to each partition. The command
port is the one exception to the valid and ready rule above. A command
moves at every edge where ``cmd_valid`` is high, and ``cmd_ready`` is a
credit: high means at least three entries will be free after this edge,
and the top sends only while it saw it high a cycle before.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - tex_clk
     - in
     - 1
     - Texture clock
   * - tex_rst_n
     - in
     - 1
     - Synchronous reset from the top's reset pipeline
   * - cmd_valid
     - in
     - 1
     - Command valid
   * - cmd_ready
     - out
     - 1
     - At least three command entries free after this edge
   * - cmd_data
     - in
     - CMD_W (608)
     - Quad or tile-load command (cmd_t)
   * - win_valid
     - out
     - 1
     - Tile window request valid
   * - win_ready
     - in
     - 1
     - Tile window request ready
   * - win_tile
     - out
     - TILE_W (71)
     - Tile to load (tile_t)
   * - fill_valid
     - in
     - 1
     - Sector for this partition's tile load
   * - fill_sector
     - in
     - 9
     - Sector position, row (y/2 mod 32) and column (x/4 mod 16)
   * - fill_data
     - in
     - 256
     - Eight D32F texels, row-major within the 4x2 sector
   * - fill_error
     - in
     - 1
     - The sector's line returned with an error
   * - fill_last
     - in
     - 1
     - Last sector of the tile load
   * - cov_valid
     - out
     - 1
     - Result valid
   * - cov_ready
     - in
     - 1
     - Result ready
   * - cov_slot
     - out
     - 6
     - Reorder-buffer slot of the quad
   * - cov_data
     - out
     - 64
     - Four 16-bit coverages, pixel 0 in the low bits
   * - cov_status
     - out
     - 3
     - Status bits (clip, fill error, degenerate)
   * - cov_probes
     - out
     - 5
     - Probe count N of a quad, for one cycle when the stepper takes the
       quad, 0 otherwise
   * - cov_replay
     - out
     - 1
     - High in each replay cycle of the crossbar
   * - mbist_cmd
     - in
     - MBIST_CMD_W (13)
     - MBIST mode select and broadcast March command (mbist_cmd_t)
   * - mbist_fail
     - out
     - 16
     - Per-bank compare failure, one bit per depth bank
   * - scan_en
     - in
     - 1
     - Scan shift enable
   * - scan_in
     - in
     - 13
     - Scan chain inputs
   * - scan_out
     - out
     - 13
     - Scan chain outputs

Sampler registers
-----------------

The registers sit on AHB-Lite at ``fab_clk``. Every register is 32 bits
wide and word aligned, and only 32-bit transfers (``ahb_hsize`` = 2) are
legal. Settings and counters that the texture logic uses live in
``tex_clk`` registers that only ``tex_rst_n`` resets, and are read back
from there. Each access to them crosses to ``tex_clk`` as a four-phase
request and acknowledge that acts on the rising request.
``ahb_hreadyout`` stays low until the acknowledge returns. The response
is ERROR (two cycles, as AHB-Lite requires) when the texture side is in
reset or enters reset before it acknowledges, for an unmapped address,
and for a transfer size other than 32 bits. IDLE and BUSY transfers get a
zero-wait OKAY. Writes to read-only registers are ignored with OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - CTRL
     - RW
     - 0x1
     - Bit 0: enable. While 0 no quad is dispatched and ``req_ready`` is
       low
   * - 0x004
     - INVALIDATE
     - WO
     - 0
     - Writing 1 to bit 0 starts an invalidate. A write while one is
       pending joins it. Reads return 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - Bit 0: invalidate pending. Bit 1: reset drain active. Bits 5:2:
       the tile error flags of the dispatcher's entries for ``u_part0`` to
       ``u_part3``. A flag is set when a sector of the tile load that its
       entry describes arrives with an error. It is cleared once the
       partition has no command left, when a new tile load is sent to the
       partition, and by an invalidate or a texture reset
   * - 0x010
     - PERF_RESULTS
     - RO
     - 0
     - Results returned on ``res_``
   * - 0x014
     - PERF_PROBES
     - RO
     - 0
     - Quad-probes issued (N per quad)
   * - 0x018
     - PERF_LOADS
     - RO
     - 0
     - Tile loads started
   * - 0x01C
     - PERF_MISSES
     - RO
     - 0
     - Line misses sent to the L2
   * - 0x020
     - PERF_REPLAYS
     - RO
     - 0
     - Replay cycles, all partitions
   * - 0x024
     - PERF_COPIES
     - RO
     - 0
     - Second copies of a tile loaded

Bits not listed read 0, and writes to them are ignored. Counters are 32
bits and wrap. The texture side's reset state reaches ``fab_clk`` through
a two-stage synchronizer, so a transfer whose address phase ends within
three ``fab_clk`` cycles after ``tex_rst_n`` ends can get ERROR. A fabric
reset alone causes none.

Test access port
----------------

The TAP follows IEEE 1149.1 on ``tck`` with a 4-bit instruction register.
``tap_tdo`` changes on the falling edge of ``tck``. The boundary register
belongs to the chip's pads, so SAMPLE/PRELOAD and EXTEST select BYPASS
here. The instruction register captures 0001.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0000
     - EXTEST
     - BYPASS (1 bit)
   * - 0001
     - SAMPLE/PRELOAD
     - BYPASS
   * - 0010
     - IDCODE (selected after reset)
     - IDCODE, 32 bits, 0x00010001
   * - 1000
     - MBIST_CTRL
     - 2 bits: bit 0 MBIST mode, bit 1 start
   * - 1001
     - MBIST_STATUS
     - 94 bits, read only
   * - 1111 and all others
     - BYPASS
     - BYPASS

MBIST_CTRL is loaded at Update-DR. Bit 0 hands every macro to its MBIST
collar. Writing bit 1 as 1 starts a run when none is running and an
earlier update has set bit 0, and March C- runs once. Writing bit 0 as 0 stops a run; done
then reads 0 until the next run. The manufacturer field of IDCODE is left 0 for the chip to
assign.

MBIST_STATUS is captured at Capture-DR, bit 0 first out:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done
   * - 1
     - fail (any macro)
   * - 8:2
     - first failing macro
   * - 16:9
     - first failing address
   * - 93:17
     - fail vector, bit i for macro i

Macros are numbered: partition p, depth bank b is ``16 * p + b`` (0 to
63); cache data macros 0 to 7 are 64 to 71; tag macros for ways 0 to 3
are 72 to 75; the reorder buffer's register file is 76. If several
macros fail first in the same cycle, the lowest number is reported.

MBIST runs March C- on all 77 macros in parallel at ``tex_clk``:
``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}``
over addresses 0 to 255. A 64-word macro acts only on addresses 0 to 63.
Data backgrounds are all zeros and all ones. Every collar takes one
operation per cycle, so done cannot rise earlier than 2,560 ``tex_clk``
cycles (ten operations at each of 256 addresses) after the start reaches
``tex_clk``. The scan chains, the shift protocol and a TAP sequence for
MBIST are given in the test description (NANTES-PCF test description).

Resets
------

Each clock has its own active-low reset. ``tex_rst_n`` and ``fab_rst_n``
must change only just after a rising edge of their own clock, within the
input budget of NANTES-PCF integration notes, Port budgets, and are
released inside the block through a two-stage synchronizer. ``trst_n`` is
asynchronous, as IEEE 1149.1 allows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - Ports while asserted
   * - ``tex_rst_n``
     - 16 ``tex_clk`` cycles
     - All texture-clock state: request stage, dispatcher, cache control,
       reorder buffer, partitions, MBIST controller, CTRL and counters.
       Quads in flight are lost
     - ``req_ready``, ``res_valid``, ``l2_req_valid`` and ``l2_rsp_ready``
       low; AHB accesses to the registers get ERROR
   * - ``fab_rst_n``
     - 16 ``fab_clk`` cycles
     - The AHB-Lite slave and its side of the register crossing. The
       crossing's address, direction and write-data registers have no
       reset and keep their value, so a request already seen by the
       texture side completes with its own address and data
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY
   * - ``trst_n``
     - 2 ``tck`` cycles
     - The TAP (Test-Logic-Reset, IDCODE selected) and MBIST_CTRL, which
       ends MBIST mode. Five ``tck`` cycles with TMS high do the same
     - ``tap_tdo_en`` low

``tex_rst_n`` and ``fab_rst_n`` are sampled at each rising edge of their
own clock like any other input. The logic behind a reset enters it at the
next rising edge, and the outputs in the table fall, or for the AHB-Lite
slave take the values given there, just after the sampling edge, so no
transfer completes at or after the edge at which the logic behind it
enters reset. A transfer at the sampling edge itself completes, and a
texture transfer's quad or beat is lost with the rest of the pipeline. An
AHB-Lite data phase still open after the sampling edge ends with
``ahb_hreadyout`` high and OKAY, and the slave takes no address phase
while in reset.
From power-on these outputs take their values from the first rising edge
of the reset's clock with the reset low. Each reset is released through a
two-stage synchronizer after its sampling register, so the logic leaves
reset at the third rising edge of its clock after the pin rises. That
edge is where a reset ends: the first access (an AHB-Lite transfer, say)
may start in the cycle after it. Until
then ``ahb_hreadyout`` stays high with OKAY and no transfer is taken. The
TAP is the exception, as IEEE 1149.1 requires: ``trst_n`` resets and
releases its controller directly, so the first rising edge of ``tck``
after ``trst_n`` rises already acts on TMS.

After ``tex_rst_n`` ends, ``req_ready`` stays low while the cache drains
the L2: for ``L2_MAX_LATENCY + 64`` = 576 cycles it accepts and drops
every return and sends no request, and meanwhile it writes ``valid = 0``
into every set of the tag macros, because the valid bits live in the
SRAMs. ``req_ready`` rises one cycle after the drain, so the first
request is accepted 578 cycles after the reset ends. An invalidate written
during the drain is carried out as usual, with a clear of its own even
while the drain's clear runs, and may hold ``req_ready`` low until that
clear ends.
