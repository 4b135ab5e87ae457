NANTES-PCF specification
========================

NANTES-PCF filters shadow-map lookups for one shader cluster of a desktop
GPU. A quad of four pixels arrives with texel coordinates, receiver depths
and screen-space derivatives. We turn the derivatives into receiver-plane
depth slopes and an anisotropic footprint of 1 to 16 probes, read four
bilinear taps per pixel and probe from a resident 64x64 tile of the depth
map, compare each tap with the biased receiver depth, and return a 16-bit
coverage per pixel. Results leave in request order.

The block is built in ASAP7 for 1.44 GHz at SS, 0.63 V, 100 C. It has a
top level (``pcf_top``) and one hardened partition (``pcf_part``) that is
placed four times (``u_part0`` to ``u_part3``). The ports are in the
interface description (NANTES-PCF interface). This document is the
reference for the RTL, the reference model and the testbench. Where it
gives a formula, the result must match bit for bit.

Number formats
--------------

All arithmetic is exact two's-complement integer arithmetic on wide enough
words, except at the rounding and saturation points that are named below.
A right shift of a signed value is arithmetic, so it rounds toward minus
infinity (``>>>``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Meaning of one unit
   * - Texel coordinate u, v
     - unsigned U12.12, 24 bits
     - 1/4096 texel; texel x covers [x, x+1), its centre is x + 0.5
   * - Derivatives du/dx, dv/dx, du/dy, dv/dy
     - signed S12.12, 25 bits
     - 1/4096 texel per pixel
   * - Receiver depth z, stored texel depth
     - D32F (IEEE single)
     - depth in [0, 1]
   * - Depth derivatives dz/dx, dz/dy
     - signed S1.32, 33 bits
     - 2^-32 depth per pixel
   * - Constant bias
     - signed S0.32 (field of 32 bits, sign-extended)
     - 2^-32 depth
   * - Fixed depth (``fixz``)
     - unsigned U1.32, 33 bits
     - 2^-32 depth
   * - Depth slopes dz/du, dz/dv
     - signed S7.32, 40 bits
     - 2^-32 depth per texel

Depth conversion
~~~~~~~~~~~~~~~~

``fixz(f)`` turns a D32F value ``f`` into U1.32. Let ``s`` be the sign
bit, ``e`` the 8-bit exponent and ``m = {1, f[22:0]}``.

* If ``s == 0`` and ``e >= 128`` (2.0 and above, infinity and NaN
  included), the result saturates to ``2^33 - 1``.
* If ``s == 1`` (any negative number, negative zero and negative
  infinity and NaN included) or ``e == 0`` (zero and denormals), the
  result is 0.
* Otherwise the result is ``m << (e - 118)`` when ``e >= 118`` and
  ``m >> (118 - e)`` (truncating) when ``e < 118``.

For example 0.5 (``0x3F000000``) gives ``2^31`` and 1.0 gives ``2^32``.

Request word
------------

``req_quad`` holds the fields below, listed from bit 0 upward. It is the
``quad_t`` structure of the RTL package. Every bit is used.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - tag
     - Returned unchanged with the result
   * - 11:8
     - mask
     - Bit i set: pixel i is live. A dead pixel returns coverage 0
   * - 35:12
     - pix[0].u
     - Pixel 0 texel coordinate u (U12.12)
   * - 59:36
     - pix[0].v
     - Pixel 0 texel coordinate v
   * - 91:60
     - pix[0].z
     - Pixel 0 receiver depth (D32F)
   * - 171:92, 251:172, 331:252
     - pix[1], pix[2], pix[3]
     - Pixels 1 to 3, laid out as pixel 0
   * - 356:332
     - dudx
     - du/dx (S12.12)
   * - 381:357
     - dvdx
     - dv/dx
   * - 406:382
     - dudy
     - du/dy
   * - 431:407
     - dvdy
     - dv/dy
   * - 464:432
     - dzdx
     - dz/dx (S1.32)
   * - 497:465
     - dzdy
     - dz/dy
   * - 525:498
     - base
     - Map base address, byte address bits 39 to 12
   * - 537:526
     - width_m1
     - Map width in texels, minus one (1 to 4096 texels)
   * - 549:538
     - height_m1
     - Map height in texels, minus one
   * - 581:550
     - bias
     - Constant depth bias (S0.32)
   * - 584:582
     - func
     - Compare function
   * - 589:585
     - limit
     - Probe limit (0 means 16, values above 16 mean 16)

Pixels 0 to 3 are the quad's pixels at screen offsets (0,0), (1,0), (0,1)
and (1,1).

Compare functions are tested as ``reference OP texel``:

.. list-table::
   :header-rows: 1

   * - func
     - Name
     - Passes when
   * - 0
     - NEVER
     - never
   * - 1
     - LESS
     - ref < texel
   * - 2
     - EQUAL
     - ref == texel
   * - 3
     - LEQUAL
     - ref <= texel
   * - 4
     - GREATER
     - ref > texel
   * - 5
     - NOTEQUAL
     - ref != texel
   * - 6
     - GEQUAL
     - ref >= texel
   * - 7
     - ALWAYS
     - always

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0, 31:16, 47:32, 63:48
     - cov[0] to cov[3]
     - Coverage of pixels 0 to 3, 0 to 65535
   * - 71:64
     - tag
     - The request's tag
   * - 72
     - clip
     - A tap of a live pixel was moved by the tile clamp
   * - 73
     - fill error
     - The tile that served the quad had a sector with a read error
   * - 74
     - degenerate
     - The derivative matrix is singular

Map layout in memory
--------------------

The map is padded to whole 32x32-texel blocks of 4 KB:
``pw = 32 * ((width_m1 >> 5) + 1)`` and ``ph`` alike. Blocks are stored
row by row. A block holds 32 lines of 128 bytes, each 8x4 texels, stored
row by row. A line holds four 32-byte sectors of 4x2 texels, and a sector
holds eight texels row by row, four bytes each, little-endian. Texel
(x, y) lies at byte address::

    base * 4096
      + ((y >> 5) * (pw >> 5) + (x >> 5)) * 4096
      + (((y >> 2) & 7) * 4 + ((x >> 3) & 3)) * 128
      + (((y >> 1) & 1) * 2 + ((x >> 2) & 1)) * 32
      + ((y & 1) * 4 + (x & 3)) * 4

Addresses are 40 bits. A map must not cross the end of the address space.
In ``fill_data`` and ``l2_rsp_data`` texel ``(y & 1) * 4 + (x & 3)`` of the
sector is bits ``32 * i + 31 : 32 * i``.

Tiles
-----

A partition holds one tile: a window of at most 64x64 texels of one map.
Its origin (ox, oy) depends only on the quad's centre and the map, so a
quad's result never depends on earlier traffic.

* Centre: ``cx = (u0 + u1 + u2 + u3) >> 14`` and ``cy`` alike (the integer
  texel under the mean of the four coordinates).
* Tile size: ``tw = min(64, pw)`` and ``th = min(64, ph)``.
* Origin: ``ox = clamp(((cx >> 5) << 5) - 16, 0, pw - tw)`` and
  ``oy = clamp(((cy >> 5) << 5) - 16, 0, ph - th)``, computed signed.

The centre therefore lies at least 16 texels inside every tile edge that
is not a map edge. Origins are multiples of 8 in x and 4 in y, so a tile
is a whole number of lines. The tile key is (base, width_m1, height_m1,
ox, oy). A held tile serves a quad only if its key equals the quad's own
key. (We considered letting any held tile serve a quad whose centre lies
16 texels inside it, but then the taps near the tile edge, and so the
coverage, depend on which tile happened to be resident.)

A tile is stored in sixteen depth banks by the texel coordinate modulo
64: texel (x, y) is in bank ``{y[1:0], x[1:0]}`` at word
``{y[5:2], x[5:2]}``.

Footprint setup
---------------

Setup works once per quad. Write A = dudx, B = dudy, C = dvdx, D = dvdy.

Receiver-plane slopes
~~~~~~~~~~~~~~~~~~~~~

::

    det  = A*D - B*C                    (S.24)
    numu = dzdx*D - dzdy*C              (S.44)
    numv = dzdy*A - dzdx*B              (S.44)

If ``det == 0`` the quad is degenerate: the degenerate status bit is set,
both slopes are 0 and the probe count is 1.

Otherwise let ``mag = |det|`` and ``e`` the index of its highest set bit.
The reciprocal table index is ``t = mag >> (e - 8)`` if ``e >= 8`` and
``t = mag << (8 - e)`` otherwise, so 256 <= t <= 511, and the table value
is ``R = floor(2^19 / (2t + 1))`` (512 to 1022). Then::

    pu = numu * R        (negated when det < 0)
    dzdu = pu >>> (e - 2)    if e >= 2, else pu << (2 - e)

and the same for ``dzdv`` from ``numv``. Each slope then saturates to the
signed 40-bit range ``[-2^39, 2^39 - 1]``.

Major axis and probe count
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    lx = A*A + C*C      (length squared of the x derivative vector)
    ly = B*B + D*D

If ``lx >= ly`` the major axis is x: the major vector is (A, C), and the
pixel pairs that lie one minor-axis vector apart are {0, 2} and {1, 3}.
Otherwise the major vector is (B, D) and the pairs are {0, 1} and {2, 3}.
Write ``lmaj`` and ``lmin`` for the larger and smaller of lx and ly.

The raw probe count ``nr`` is 1 if ``64 * lmaj <= 81 * lmin`` (an axis
ratio of at most 1.125). Otherwise it is the smallest even n from 2 to 16
with ``lmaj <= n*n * lmin``, or 16 if there is none.

The limit field gives ``lim = 16`` when it is 0 or above 16. A limit above
1 is rounded down to an even number (``lim & ~1``), because the stepper
issues probes in pairs. The probe count is ``N = min(nr, lim)``, or 1 for
a degenerate quad.

Probe positions
~~~~~~~~~~~~~~~

The half step is ``hu = (majU * H[N]) >>> 16`` and ``hv = (majV * H[N])
>>> 16`` with ``H[N] = floor(2^16 / (2N) + 1/2)``, in S.12. Probe k (0 to
N-1) of pixel i lies at::

    pu(i, k) = u_i + (2k + 1 - N) * hu
    pv(i, k) = v_i + (2k + 1 - N) * hv

so the probes are centred on the pixel and 2h apart. The stepper produces
them by adding ``2h`` to the previous probe in one cycle.

Taps and weights
~~~~~~~~~~~~~~~~

For a probe at (pu, pv)::

    bu = pu - 2048          bv = pv - 2048
    x0 = bu >>> 12          y0 = bv >>> 12
    fu = bu[11:4]           fv = bv[11:4]

The four taps are t0 = (x0, y0), t1 = (x0+1, y0), t2 = (x0, y0+1) and
t3 = (x0+1, y0+1), with weights (Q.16, summing to 65536)::

    w0 = (256-fu)*(256-fv)   w1 = fu*(256-fv)
    w2 = (256-fu)*fv         w3 = fu*fv

Each tap is clamped first to the map, ``xc = clamp(x, 0, width_m1)`` and
``yc = clamp(y, 0, height_m1)``, and then to the tile,
``xt = clamp(xc, ox, ox + tw - 1)`` and ``yt = clamp(yc, oy, oy + th -
1)``. A tap of a live pixel with ``(xt, yt) != (xc, yc)`` sets the clip
status bit. The tap reads bank ``{yt[1:0], xt[1:0]}``, word
``{yt[5:2], xt[5:2]}``.

Compare
~~~~~~~

The reference depth of a tap uses the unclamped tap position. With the
tap's offset from the pixel, ``du = x*4096 + 2048 - u_i`` and
``dv = y*4096 + 2048 - v_i`` (S.12)::

    ref = fixz(z_i) + bias + ((dzdu*du + dzdv*dv) >>> 12)

Note that ``ref`` for t1 equals ``ref`` for t0 plus dzdu exactly, so the
hardware forms one product sum per pixel and probe and one add per tap.
The tap passes when ``ref OP fixz(texel)`` holds, compared as signed
numbers.

Coverage
~~~~~~~~

Per pixel and probe, ``W = sum of the weights of the passing taps``
(0 to 65536). Per pixel, ``acc = sum of W over the N probes``. Then::

    K[N] = floor(2^24 * 65535 / (65536 * N) + 1/2)
    cov  = min(65535, (acc * K[N] + 2^23) >> 24)

A dead pixel (mask bit clear) returns ``cov = 0``; its taps are still
read and never set the clip bit.

Issue order
~~~~~~~~~~~

With ``LANES`` = 4 the stepper issues four probe slots per cycle. Call the
pair that holds pixel 0 pair A and the other pair B, each in increasing
pixel order. For N = 1 one cycle issues probe 0 of pixels A0, A1, B0,
B1. For even N, cycle 2j issues probes 2j and 2j+1 of pair A (in the
order A0 probe 2j, A1 probe 2j, A0 probe 2j+1, A1 probe 2j+1) and cycle
2j+1 the same probes of pair B. An N-probe quad therefore takes N cycles
of the stepper, plus replays. With fewer lanes the same sequence of slots
is issued ``LANES`` at a time.

When the probe step and the minor-axis pixel vector are each at most one
texel per axis, the four sample points of a cycle lie within two texels on
each axis, their taps span at most four texels, and no bank is asked for
two different words in one cycle.

Crossbar and replay
~~~~~~~~~~~~~~~~~~~

The crossbar takes one cycle's taps (up to 16). Taps that ask one bank
for the same word share a single read. If taps ask one bank for
different words, the group is split: each cycle every bank serves the
lowest-numbered pending tap's word, together with every other pending tap
that asks for that same word, and the group takes as many cycles as the
busiest bank needs distinct words. Every extra cycle is a replay, counted
by the replay counter, and the stepper stalls meanwhile.

Partition
---------

The partition is one ``tex_clk`` domain. A quad flows through these
units, each registered at its output:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cycles (1-probe quad, idle partition)
   * - Command queue and input register
     - ``pcf_cmd_queue``
     - 1
   * - Footprint setup
     - ``pcf_setup``
     - 9
   * - Probe stepper, first group
     - ``pcf_stepper``
     - 2
   * - Bank select and conflict check
     - ``pcf_crossbar``
     - 2
   * - SRAM read and read register
     - ``pcf_crossbar``, ``pcf_bank``
     - 2
   * - Read-data crossbar
     - ``pcf_crossbar``
     - 1
   * - Bias add and compare
     - ``pcf_compare``
     - 4
   * - Weight and accumulate
     - ``pcf_reduce``
     - 3
   * - Normalize
     - ``pcf_reduce``
     - 2
   * - Output queue register (``cov_valid``)
     - ``pcf_part``
     - 1

So ``cov_valid`` rises at most 28 cycles after the edge that accepts the
command on ``cmd_``. The compare array and the reduction each have one
stage more than the first plan, because the product sums and the
per-pixel accumulation did not close at 694 ps in three and two stages.

MBIST in the partition: a wrapper applies a command at its ``mbist_cmd``
input straight to the macro (through the mode multiplexer only), registers
the read data, and registers the compare result, so a read command in
cycle t gives its ``mbist_fail`` bit in cycle t+3. With the partition's
port registers on both sides, ``mbist_fail`` at the partition's port
follows ``mbist_cmd`` at its port by 5 cycles. The wrapper's functional
read data appears two cycles after the address (macro and read register).
A read and a write of the same register-file word at one edge return the
old word.

Footprint setup takes one quad every two cycles: it accepts a quad when
its pipeline advances and it did not accept one at the last advance, so
``quad_ready`` is low in the cycle after every handshake. The determinant,
square, numerator and slope multipliers each serve two products of the
same quad in successive cycles, which halves them and their pipeline
registers. The two half-step products (majU and majV times H[N]) have a
multiplier each, so that both probe offsets are ready a cycle before the
output register, which then only adds them to the pixel positions. Only
1-probe quads are slowed by the two-cycle rate, to one quad every two
cycles in each partition, because a quad of two or more probes holds the
stepper at least as long.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Rule
   * - command queue to setup
     - ``quad_valid``, ``quad_ready``, ``quad`` (``cmd_t``),
       ``quad_tile_error``
     - valid/ready; ``quad_tile_error`` is the partition's sticky tile
       error at issue and becomes the fill-error status bit
   * - setup to stepper
     - ``fp_valid``, ``fp_ready``, ``fp_quad``
     - valid/ready
   * - stepper to crossbar
     - ``grp_valid``, ``grp_ready``, ``grp_live[LANES]``,
       ``grp_x[LANES][4]``, ``grp_y[LANES][4]`` (6 bits each, tile-clamped
       coordinates modulo 64), ``grp_last``, ``grp_meta``
     - ``grp_ready`` is a register output of the crossbar, so the stepper
       may use it directly. ``grp_last`` marks a quad's last group.
       ``grp_meta`` (type ``pcf_probe_pkg::meta_t``) is carried unchanged.
       ``grp_live[l]`` is set when lane l carries a probe slot; slots of
       dead pixels are live, because their taps are read. With three lanes
       a quad's last group may leave lanes empty. A group never holds
       slots of two quads
   * - crossbar to compare
     - ``rd_valid``, ``rd_live[LANES]``, ``rd_texel[LANES][4]`` (32 bits),
       ``rd_meta``, ``rd_dzdu[LANES-1:1]``, ``rd_dzdv[LANES-1:1]``
     - groups return in issue order, no backpressure; ``rd_dzdu[l]`` and
       ``rd_dzdv[l]`` are copies of ``rd_meta.dzdu`` and ``rd_meta.dzdv``
       for lane l, registered with ``rd_meta``, because every slope bit
       feeds sixteen products
   * - crossbar to command queue
     - ``quad_read_done``
     - one pulse per quad when its last group has read the banks
   * - compare to reduction
     - ``pass_valid``, ``pass_group``
     - no backpressure
   * - reduction to output queue
     - ``res_valid``, ``res_slot``, ``res_cov`` (64 bits), ``res_status``
     - no backpressure

The command queue holds the head command and six more. It takes every
command that arrives with ``cmd_valid``, and ``cmd_ready`` tells the top
whether at least three entries will be free after this edge. The top
registers ``cmd_ready`` before its dispatcher reads it, so when it chooses
a partition it has not yet seen the commands it chose in the two cycles
before, and three free entries cover those two and the new one. An
assertion in the queue checks that no command arrives without room. It keeps at most 16
quads between the quad handshake at setup and the ``cov_`` handshake, and
the output queue holds 16 results, so the output queue can never overflow
when ``cov_ready`` is low. Tap i of a group is tap ``i mod 4`` of lane
``i / 4``; that is the order in which "lowest-numbered" counts in the
replay rule. ``quad_read_done`` pulses in the cycle after the macros take
the quad's last read. ``fill_`` sectors count only between the ``win_``
handshake and the ``fill_last`` sector; others are ignored. A tile load waits until every earlier
quad has read the banks (the count of issued quads minus
``quad_read_done`` pulses is zero), then raises ``win_valid``. While the
load runs the banks take ``fill_`` sectors, eight bank writes per sector,
and quads behind the load wait until the sector with ``fill_last`` has
been written. A sector with ``fill_error`` sets the sticky tile error,
which the next tile load clears.

Top level
---------

Request stage and dispatcher
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request is registered at the pin. The request stage computes the
quad's centre, tile origin and tile key, and the dispatcher chooses a
partition and allocates the next reorder-buffer slot. Quads are
dispatched in order. The request stage holds at most three quads, the
one at the head included, so while the head cannot go anywhere the port
takes at most two more quads and then holds ``req_ready`` low. If fewer
quads are offered, ``req_ready`` can stay high for the whole wait.

The command word goes out through two copies of the command register,
one for the two partitions west of the cache column and one for the two
east of it, each placed between its pair, because a single register in
the hub strip had to reach the far partition's pins, about 600 um away,
within one cycle. A copy for every partition would have doubled the
wires along the strip, where global routing already found 4% of the die
over the detailed router's capacity. With the copies the head-of-queue registers reach a copy
in one cycle and the copy reaches its partition's pins in the next, which
is the same cycle count as before. The copies load every cycle. Only one
partition is sent a command at a time, and the others ignore the command
word because their ``cmd_valid`` is low. The dispatcher reads each partition's
``cmd_ready`` from a register of its own, so that its choice does not wait
for a wire from the far partition. A partition never refuses a command, so
no command is held in the registers.

The dispatcher keeps one entry per partition: the tile key, a state
(empty, loading or held), an error flag, the count of commands queued or
in flight in that partition, and the time the entry was last used. A
partition's queue is full at 16 commands.

1. The holders of a quad are the partitions whose entry has the quad's
   key and no error flag. If a holder has queue space, the quad goes to a
   held one with the shortest queue, else to a loading one with the
   shortest queue (lowest partition number on a tie).
2. A holder counts as full when its count is 16 or its registered
   ``cmd_ready`` is low. A loading partition takes no
   quad directly behind another quad, so that a quad never sits in the
   command register of a partition that cannot take it; the quad right
   after a tile load still goes in the next cycle. If holders exist and
   all are full, the quad waits. A second copy is
   loaded only after the quad has waited ``COPY_DEMAND`` = 64 cycles, and
   only into a partition whose queue is empty and whose entry was last
   used at least ``COPY_IDLE`` = 2048 cycles before (about four tile
   loads).
3. With no holder, the tile is loaded into the least recently used
   partition (an empty or errored entry counts as oldest), behind that
   partition's queued quads, and the quad follows the load. If that
   partition's queue is full the quad waits.

A tile load is a command in the partition's queue. When a sector of the
load that an entry describes arrives on the fill bus with its error flag,
the entry's error flag is set at once, so later quads no longer match it.
A quad accepted more than 16 cycles after the L2 return beat with the
error is never sent to the errored tile.
An errored entry becomes empty once its partition's count falls to zero;
a held entry without error stays held. The count rises by one for every
command sent and falls by one for every result taken from the partition
and when a tile load completes.

"Used" means that a quad or tile load was dispatched to the partition,
and ``COPY_IDLE`` is counted from the cycle after its last command. The
least recently used partition is sought among empty or errored entries
first, then among all. After reset u_part0 counts as the oldest and
u_part3 as the newest. A copy goes to the least recently used partition
that qualifies. The quad that follows a tile load is dispatched in the
next cycle.

Depth-tile cache
~~~~~~~~~~~~~~~~

The cache is 32 KB, four-way, with 64 sets of 128-byte lines. For a line
address ``la`` (byte address bits 39 to 7) the set is ``la[5:0]`` and the
tag ``la[32:6]``. The tag macros (``fakeram7_64x28``, one per way) hold a
valid bit (bit 27) and the 27-bit tag. The data macros
(``fakeram_256x128``) hold sector s of a line in macros 2s (bits 127 to
0 of the sector) and 2s+1 (bits 255 to 128), at word ``set * 4 + way``.
Replacement is tree pseudo-LRU per set, in flip-flops: bit b0 chooses
between ways 0-1 and 2-3, b1 between ways 0 and 1, and b2 between ways 2
and 3 (0 picks the lower). An access points the bits away from the way.
A way that is in flight or queued for streaming is skipped, and the
valid bit plays no part in the choice. Reset and every tag clear zero the
bits. The tag is written when the last beat of a line arrives.

The cache serves one tile load at a time, taking ``win_`` requests from
the partitions round-robin. The requests are registered at the cache
before the choice, because u_part3's request could not cross the die and
pass the choice in one cycle; a tile load therefore starts one cycle after
the request is seen, which is off the latency budget's path. It walks the tile's lines row by row and
forwards every sector of the tile to the requesting partition on the
shared fill bus, one per cycle at most. The order of sectors on the fill
bus is free; the last one carries ``fill_last``. A miss allocates a way
and an L2 identifier. There are at most 16 line misses outstanding. A
line already in flight is never allocated twice and its way is never
chosen for eviction. L2 returns have priority over hits for the data
macros and the fill bus. A line returned with an error is forwarded with
``fill_error`` from its first errored beat on and left invalid. Earlier
sectors of that line may go out without the flag; since the tile error is
sticky, the results are the same.

L2 protocol
~~~~~~~~~~~

A request carries a line address and an identifier that no outstanding
request uses. The L2 answers each request with four beats, sectors 0 to
3 in order, the last with ``l2_rsp_last``. Beats of one line are never
interleaved with another line's, but lines may return in any order. We
assume the L2's maximum return latency is ``L2_MAX_LATENCY`` = 512 cycles
from the request handshake to the last beat, while ``l2_rsp_ready`` is
high. The cache keeps ``l2_rsp_ready`` high except in reset. A return beat
passes a pin stage that reads nothing else, placed beside the pins, and
then the return register; the pin stage adds one cycle within the
return latency, and the cache's tables see the beat at the return register
as before.

Reorder buffer
~~~~~~~~~~~~~~

The ROB has 64 slots, allocated in request order at dispatch. Coverage is
stored in a ``fakeregfile_64x64``, tag and status in flip-flops. The head
slot's result leaves in the cycle it is picked from its result queue,
without a write. Any other result is written, and the head leaves as soon
as its result is there. A result written in the last two cycles is
forwarded from a bypass register, because the macro's read would not yet
see it. While ``res_ready`` stays low the port takes 71 quads (64 in the
ROB's slots, four results in its output stages and three quads in the
request stage) and then holds ``req_ready`` low.

Invalidate
~~~~~~~~~~

Writing the invalidate register drops ``req_ready``. Quads accepted while
``req_ready`` was high, those still in the request stage included, are
dispatched before the clear and complete against the old map, so while
the ROB is full the invalidate waits for results to leave. Once no quad,
tile load or miss is in flight, the cache writes ``valid = 0`` into every
set of the four tag macros (64 cycles) and the tile table is cleared.
Then ``req_ready`` rises again. A status bit shows the invalidate
pending. CTRL.enable holds back only new dispatches, so with enable at 0
and nothing in flight an invalidate completes at once.

Performance
-----------

With ``LANES`` = 4 an N-probe quad holds its partition for N cycles, so
four partitions sustain four quad-probes per cycle on quads of four or
more probes. The request port takes one quad per cycle, so 4-probe quads
are the limiting case. The rate holds for a stream of quads of one probe
count over four resident tiles, sent in runs of up to eight quads to one
tile. A stream that mixes 4- to 16-probe quads round-robin over the four
tiles gives less than four quad-probes per cycle, because quads are
dispatched in order and a partition still busy with long quads holds back
the quads for the others. A partition counts at most 16 commands, so
2-probe quads to one tile give 0.97 quad-probes per cycle.

A one-probe quad returns at most 36 cycles after the edge that accepts its
request, plus one cycle per further probe and per replay, without
contention. The path takes 35 cycles: 3 for the request stage and
dispatch, 1 for the top's command registers, 28 in the partition, 1 for
the result queue and 2 for the ROB bypass and the result register. One
cycle of the budget is spare. Latency and rates are given for ``LANES`` =
4, and with fewer lanes they are free.

.. include:: floorplan.rst

.. include:: clocking.rst

.. include:: budgets.rst

.. include:: power.rst

.. include:: protocol_models.rst
