Design review
=============

These are the faults found in the plan before design work, each worked
through a concrete case, with the cases S1 to S12 found later. Each row gives
the failing case, its severity, the fix that the specification now carries,
and the test or run that covers it. A run named here is a testbench run
(``+test=NAME``) unless it is a layout run in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tiles A to D resident, 16-probe quads in the order A, B, C, D. When
       a queue fills, the next A quad loads A into another partition and
       displaces B, and so on, and each load holds the fill bus for 512
       cycles. Throughput falls to 0.25 to 0.8 quad-probes per cycle.
     - high
     - A quad goes to a partition that holds or awaits its tile and waits
       there for room. A second copy is loaded only into an empty
       partition, and a new tile into the least recently used one.
     - workload, probe4, and one-tile bursts in review
   * - R2
     - Derivatives (4, 0) and (0, 1) give a 4-probe quad whose pixels 0 and
       1 are four texels apart. Stepping all four pixels together puts
       their taps in the same banks at different words, so every probe
       replays and the block gives 2 quad-probes per cycle.
     - high
     - A cycle takes two successive probes of the two pixels one
       minor-axis vector apart, then the other two pixels. The probe count
       is 1 or even.
     - workload, probe4, minified (rate reported), replay count in review
   * - R3
     - Frame n leaves a tile in a partition, the map is redrawn and
       invalidate is written. The cache clears its tags but the tile table
       still lists the tile, so frame n+1 is compared against old depths.
     - high
     - Invalidate stops the request port, drains everything in flight,
       clears the cache tags and the tile table, then reopens.
     - message model, invalidate
   * - R4
     - A quad centred at u = 5 gets origin -32 and fetches 384 sectors from
       before the map; a 16x16 map loads 512 sectors; a 16-probe quad
       reaching 24 texels from its centre is clipped.
     - high
     - Origins on line boundaries, clamped into the padded map; small
       maps load only their own lines. The origin rule was then changed
       again for S1.
     - edges
   * - R5
     - 16 misses outstanding at a texture reset. After the reset the first
       new miss is matched with a return from before it and wrong depths
       are installed without a flag.
     - high
     - After the reset the cache accepts and drops returns and sends no
       request for the L2's maximum return latency plus 64 cycles.
     - message model, resets
   * - R6
     - A fabric reset alone clears the write toggle, so the texture side
       sees a spurious edge after an odd number of writes, and a write just
       before a texture reset gets OKAY and is lost.
     - medium
     - Texture settings live in texture-clock registers. Each access is a
       four-phase request and acknowledge, HREADYOUT low until the
       acknowledge, ERROR if the texture side is or goes into reset.
     - resets
   * - R7
     - An L2 error on line L is installed as valid, and a neighbouring
       tile later hits L without the fill-error flag.
     - medium
     - An errored line is forwarded with its flag and left invalid. The
       partition keeps a sticky tile error, and the dispatcher drops the
       tile.
     - l2_error
   * - R8
     - Quad h+1 finishes one cycle before quad h. When h leaves through
       the bypass, h+1's word, written at the same edge as its read, comes
       back stale.
     - medium
     - Results written in the last two cycles are forwarded from a bypass
       register.
     - rob
   * - R9
     - With the data macros in the hub strip, the cut between u_part1 and
       u_part2 needs 110 to 155% of its routing capacity.
     - high
     - The data macros move to a cache column between u_part1 and u_part2.
       The strip holds no macro and is about 60 um tall.
     - first top placement and global route (runs/)
   * - R10
     - With the partition clock pin balanced as an ordinary sink, the
       partition's registers are clocked 150 to 250 ps late, the result
       path to the ROB fails, and about 3,500 endpoints need hold buffers.
     - medium
     - The top's tree takes each partition clock pin as a sink with the
       partition's measured insertion delay, and the boundary budgets
       include it.
     - flat timing script at SS and FF, hold-buffer area script
   * - S1
     - A partition holds x = 96 to 159. A quad centred at x = 144 with a
       12-probe footprint reaches x = 167. The held tile serves it and
       clamps taps 166 and 167, while a freshly loaded tile would not, so
       coverage depends on earlier traffic.
     - high
     - The tile origin is a function of the quad's centre and the map
       alone (a 32-texel grid offset by 16), and a held tile serves only
       quads with the same key.
     - edges, and the scoreboard on every run
   * - S2
     - The valid bits live in the tag SRAMs, which a reset does not clear.
       After a texture reset and a redrawn map at the same address the old
       tag hits.
     - high
     - After every texture reset the cache writes valid = 0 into all 64
       sets of the four tag macros before the first lookup, within the
       drain time.
     - resets
   * - S3
     - A fabric reset one edge after a write request clears address and
       data while the texture side is still synchronising the request,
       which then writes zero to offset 0.
     - high
     - The crossing's address, direction and write-data registers have no
       reset and hold through the fabric reset. The minimum fabric reset
       length covers the capture and the acknowledge.
     - resets (a fabric reset in each cycle of a transfer)
   * - S4
     - A tile with a transient fill error keeps receiving quads every few
       cycles, so its queue never empties, the tile is never reloaded and
       every result stays marked.
     - medium
     - The entry stops matching at once when the error is seen, and is
       freed when its quads have left, so later quads reload the tile.
     - l2_error
   * - S5
     - Four resident tiles and bursts of 64 quads per tile. The old rule
       let a copy of A replace B in an empty partition, and later quads
       waited 512 cycles behind the load, giving about 0.5 quad-probes per
       cycle.
     - high
     - A holder with queue space is preferred to one still loading. A
       copy is loaded only after a quad has waited 64 cycles, and only over
       a tile unused for 2048 cycles.
     - review (bursts), PERF_COPIES
   * - S6
     - An axis ratio of 8 with a probe limit of 5 gives 5 probes, which
       need three probe pairs per pixel pair, 6 cycles instead of 5.
     - medium
     - A probe limit above 1 is rounded down to an even number before it
       is applied.
     - review (limit 5 acts as 4)
   * - S7
     - Four 4-probe tiles resident, quads in runs of eight to one tile. A
       run is 32 cycles of work for one partition but arrives in eight.
       The partition's command queue fills after about five of them, and
       the in-order dispatcher then holds the quads for the idle
       partitions too: 3.31 quad-probes per cycle. With a deeper queue
       the 64-slot reorder buffer fills instead (3.91).
     - high
     - The command queue holds the head and six more commands, and the
       reorder buffer's head leaves in the cycle its result is picked from
       its result queue, without a write, so a slot is free again one
       cycle sooner. Runs of eight give 4.000, and the latency falls by a
       cycle (35 and 50).
     - probe4 (runs of eight, ``quad_probes_per_cycle_4probe_runs8``),
       latency
   * - S8
     - MBIST_CTRL set to 01, then five ``tck`` cycles with TMS high. The
       TAP returns to Test-Logic-Reset but MBIST mode stays on, and quads
       then read the macros through their collars and return wrong
       coverage with no status bit.
     - high
     - Test-Logic-Reset clears MBIST_CTRL as ``trst_n`` does.
     - mbist, mbist_flip (TMS reset, then eight quads checked exactly)
   * - S9
     - One update of MBIST_CTRL from 00 to 11 changes the mode bit and the
       start toggle at the same ``tck`` edge. They cross to ``tex_clk``
       through separate flops, so the start can land a cycle after the
       mode bit and March C- runs.
     - medium
     - The start toggles only on an update with bit 0 already set, and an
       assertion at the TAP fails any update that changes both bits.
     - mbist (single update from 00 to 11)
   * - S10
     - ``tex_rst_n`` falls late in a cycle while the L2 hands over a
       request. ``l2_req_valid`` fell through the synchronizer's clear pin,
       on no timed path, tens of picoseconds before the L2's edge, towards
       an L2 that the reset leaves running. ``fab_rst_n`` did the same to
       the AHB-Lite response.
     - high
     - Both resets are synchronous inputs with a 20% budget. The texture
       reset is registered, and the register clears the synchronizer and
       gates the request, result and L2 handshakes, so they close on timed
       paths at the edge at which the logic enters reset. The fabric
       response pins are gated from ``fab_rst_n`` itself.
     - resets (a reset sampled on a quad, a result, an L2 request and an
       L2 beat), flat timing's reset paths
   * - S11
     - A texture reset, then an INVALIDATE whose clear start reaches the
       cache 55 or 56 cycles after the reset ends, in the last cycle of
       the drain's tag clear. The cache took a start only with no clear
       running, so the invalidate waited for a clear done that never
       came, and ``req_ready`` stayed low until the next reset.
     - high
     - A clear start sweeps from set 0 again even while a clear runs, so
       every invalidate ends with a whole clear of its own.
     - invalidate (writes from 23 cycles and every half cycle from 38 to
       72 cycles after the reset)
   * - S12
     - MBIST_CTRL at 01 and the start toggle at 1, then ``trst_n``. It
       clears both bits that cross to ``tex_clk`` at once, and if the
       mode bit's synchronizer resolves a cycle after the start's, the
       controller takes the toggle as a start and writes address 0 of
       every macro.
     - high
     - The controller takes a start only a cycle after the toggle
       arrives, and only with the mode bit still set then.
     - mbist (``trst_n`` in MBIST mode), ``make bench-sync-order`` (each
       bit a cycle late)
   * - C1
     - Change after the first synthesis: the partition's units came to
       about 104,000 cells against a plan of 68,000 instances, most of it
       in footprint setup's multipliers. A 1-probe stream at one quad per
       cycle per partition needs every product each cycle.
     - medium
     - Setup takes one quad every two cycles and shares each multiplier
       between two products. Quads of two or more probes hold the stepper
       at least two cycles, so the throughput goals on 4- and 16-probe
       quads are unchanged. 1-probe quads run at half a quad per cycle per
       partition, for which no goal is set.
     - probe4 and workload (rate), latency (1-probe latency unchanged)

Closure
-------

These faults were found in the layouts at sign-off and changed the design
or its constraints. The records are the run records "Runs 28 to 39" (L1 to
L6), "Runs 41 to 62" (L7 to L10), "Runs 64 to 84" (L11), "Runs 85 to
91" (L12), "Runs 92 to 99" (L13), "Runs 100 to 113" (L14 and L15) and
"Runs 116 to 132" (L16 and L17) and "Runs 133 to 146" (L18 to L20).

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 18

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - L1
     - Partition static drop 0.89% and 1.03% against 0.6% (run 28), worst
       at clock buffers at the row ends beside the banks, where the banks'
       halo took the nearest M5 strap.
     - Core M5 straps every 2.16 um in place of 5.4 um.
     - sign-off ir, run 35's layout (sign-off run 38)
   * - L2
     - Top static drop 2.75% at the tag macros against 1.8% (run 28): their
       current ran along the M6 straps to M7 straps 10.8 um apart.
     - M7 straps every 2.16 um over the tag and reorder-buffer macros.
     - sign-off ir, run 36's layout (sign-off run 39)
   * - L3
     - Shift-mode hold -126 ps at SS: ``scan_in[52]`` timed against tex_clk
       while its chain starts on fab_clk, and the crossing's held words
       timed as paths between related clocks. A 35-stage delay line on the
       fab_clk root stood in for the fix.
     - Each scan input is timed against its chain's first register's
       clock, and the held words keep the crossing's bound in the shift
       mode. The fab_clk root delay is gone.
     - sign-off slack and sdc, shift mode (sign-off run 39)
   * - L4
     - The top's tree spent skew on data paths and split the top's
       registers into two groups 60 ps apart (run 30), which the port
       budgets, counted from the mean, paid for.
     - The top's tree is built without skew on purpose.
     - runs 32 and 36, flat timing
   * - L5
     - SLVT share of the top's instances 33.9% against 28% (run 28).
     - A recovery stage after the last repair swaps SLVT cells to LVT
       where slack allows; a touch-up then speeds up the paths under
       12 ps.
     - floorplan check (``slvt``, ``slvt_block``), runs 35 and 36
   * - L6
     - Partition setup -0.69 ps in sign-off against +0.71 ps in the flow,
       on input ports whose sign-off reference register is clocked 8 ps
       later than the flow's (sign-off run 37).
     - The touch-up keeps 12 ps in hand on every path.
     - sign-off slack, run 35's layout (sign-off run 38)
   * - L7
     - The top's long buses to and from ``u_part3`` ran 290 to 390 um at
       about 1,000 ps/mm, three times the best wires' time, much of them on
       M2 and M3 (run 36, -68.2 ps).
     - Nets over 150 um, ties and clocks left out, keep to M4 to M7 from
       placement on.
     - runs 49 and 57, sign-off slack (sign-off runs 58 and 60)
   * - L8
     - The four result queues stood beside the reorder buffer, up to 290 um
       from their partition's pins, with their ready logic behind that wire
       (run 36).
     - A placement region for each queue, 45% of the way from its
       partition towards the reorder buffer.
     - run 50 (no queue path fails), sign-off runs 58 and 60
   * - L9
     - ``u_part3``'s and ``u_part2``'s input pins missed setup by 33 and
       18 ps while their outputs held +8 and +31 ps (run 52): their
       registers were clocked early for the top's.
     - The final round sizes the paths into the partitions. Until run 119
       it moved such a partition's clock pin later by whole clock buffers,
       which L17 ended.
     - run 55 (sign-off run 56, -7.4 ps), flat timing skew check
   * - L10
     - Sign-off read the L2 return pins' hold at -5.6 and -7.2 ps at FF
       where the flow read +3.8 and +2.6 ps (sign-off runs 54 and 56).
     - The final round repairs the tex_clk inputs' hold with more in hand
       (12 ps, since run 82 8 ps). Their setup then missed by 28 ps, which
       L11 mends.
     - sign-off slack, hold in every mode and corner (sign-off runs 58,
       83 and 89)
   * - L11
     - The L2 return registers missed setup by 28.0 ps on 130 pins while
       their hold held +1.7 ps (sign-off run 62): hold repair had padded
       each pin with HB delay cells, which took 2.7 times as long at SS as
       at FF there, and the RVT scan flop's setup took 30 ps at SS.
     - The final round puts these registers on the SLVT scan flop, takes
       their delay cells out and pads the paths again with SLVT buffers
       alone, with 8 ps of hold in hand.
     - sign-off slack, every mode and corner (sign-off slack run 82,
       whole runs 83 and 89)
   * - L12
     - The fill bus from the cache's fill registers into ``u_part3``, about
       300 um along the hub strip, missed setup by 10.4 ps on 5 pins
       (sign-off run 83). Setup repair before the final round had placed
       HB1xp67 delay cells on these paths as buffers (24.5 to 36.2 ps
       each), on paths with 160 to 260 ps of hold slack.
     - The final round turns every HB delay cell on a path within 12 ps of
       setup, and with at least 35 ps of hold slack, into the buffer of
       the same flavour and drive (274 cells), ahead of its hold repair.
     - sign-off slack, every mode and corner (sign-off slack run 86,
       whole runs 89 and 98)
   * - L13
     - Flat timing read the result and L2 request outputs 39 to 52 ps
       worse than the flow (-35.0 ps on ``res_data[71]``, run 88): there
       the budgets' reference register lies inside ``u_part1``, on a
       branch of the tree that shares five buffers with the top's
       registers, and the paths were chains of LVT BUFx2.
     - The final round keeps 55 ps in hand on these outputs: the cells on
       the eight worst paths to each move one flavour faster after the
       threshold recovery, and where that leaves a port short its gates
       take larger drives, with only those cells moved and routed again.
     - flat timing (run 97: the outputs at -1.2 ps or better, open on the
       pending list), sign-off slack (whole run 98)
   * - L14
     - The top's IR check read 3.14% on VDD and 2.13% on VSS against 1.8%
       (sign-off runs 60 to 98). It draws a partition's current at the
       middle of each supply pin, and the top's M7 straps met the
       partitions at the core's phase: on ``u_part1`` the middle lay 4.6
       and 6.2 um from the nearest VDD straps, along 0.288 um M6.
     - Over each partition the M7 pairs follow the partition's own
       pattern at the same pitch, with one pair astride its centre line.
     - sign-off IR (IR check alone on run 100, whole run 112)
   * - L15
     - On the layout of the new grid (run 100) sign-off read the L2 return
       pins -14.6 ps short on 182 endpoints where the flow read them met:
       its reference register for the port budgets was clocked about
       9 ps later, and the paths carried 8 ps more hold padding than the
       mode files ask, which sign-off did not need (hold 16.7 ps and more).
     - After its repairs the final round speeds the paths from the texture
       clock's inputs up to 20 ps in hand (faster flavours, then larger
       drives, hold kept 5 ps above the mode files), sizes the fill bus
       paths that it still reads short, and takes a hold buffer out of an
       L2 return path where the mode files' hold can spare it.
     - sign-off slack (run 111: +0.14 ps, hold +7.55 ps; whole run 112),
       flat timing (-0.2 ps on one endpoint)
   * - L16
     - Sign-off read ten L2 return registers 42.1 ps after the registers'
       mean against 34.7 ps (whole run 112). On run 119 the tree as built
       held every port register within +9.6 and -6.5 ps on estimated
       wires, and routed it put them 46.2 ps late: the global route stage
       evened the tree out again on its own wires.
     - The tree is not evened out again at global route (+19.8 ps on run
       121). Registers that launch earlier are no longer port registers,
       and the final round gives the tree's buffers above port registers
       more than 28 ps late a larger drive, up to that bound, since their
       late clock gives the L2 return paths their setup.
     - sign-off clocks (whole run 130)
   * - L17
     - One clock buffer on ``u_part3``'s pin, which the final round adds
       where a partition's inputs read worse than its outputs, put its
       registers 39 to 42 ps after the top's at FF against 30 ps (runs 119
       and 121).
     - The partitions' pins take no delay; the paths into the partitions
       take larger drives in the final round instead.
     - flat timing skew (``u_part3`` 25.0 ps at FF on run 143)
   * - L18
     - An input of the partition, ``cmd_data[145]``, met an inverter and a
       gate with no buffer between (sign-off run 120): setup repair at
       placement had rebuffered the port's net.
     - Each port's net keeps its one buffer from the partition's
       placement on (run 133).
     - sign-off electrical (whole run 137)
   * - L19
     - Four L2 return registers missed hold at FF by up to 2.0 ps (sign-off
       run 138), where the flow's final round read them at +4.8 ps: it
       times the inputs against the reference register it chose before its
       own clock changes, and sign-off read them 3.6 ps worse again. A
       delay cell on ``l2_req_ready``'s own net had also cost the L2
       request clock gate 7.7 ps of setup (run 134).
     - The final round takes hold cells off the inputs' shared nets and
       ends with a buffer on every input path under 10 ps of hold against
       the mode files where setup allows (run 139).
     - sign-off slack, hold in every mode and corner (run 144)
   * - L20
     - ``mbist_fail[9]`` and ``[11]`` of every partition rose in up to
       438 ps at SS against 320 ps (sign-off run 140): their drivers stand
       about 185 um inside the partition, and the pins drove the whole top
       net.
     - The top's final round puts a buffer at each partition output pin
       over its slew limit (run 143).
     - sign-off electrical (run 144)
