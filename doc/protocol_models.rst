Protocol models
---------------

The tile-load protocol and the depth-tile cache were model-checked before
their RTL was written. Two Murphi models in ``model/`` are checked with
Rumur by ``make model`` (``make -C model``), outside CI:

* ``pcf_messages.m``, the message model. The request stage, dispatcher,
  partition command queues and banks, cache, L2 and ROB are agents that
  act one at a time, so every interleaving of their messages is explored.
* ``pcf_cache_cycles.m``, the cycle model of the cache's lookup, miss and
  fill pipeline. One rule firing is one ``tex_clk`` cycle, with every
  register and table of the pipeline. Partitions and the L2 are its
  environment and choose their inputs freely each cycle.

Rumur turns each model into C, which is compiled with ``cc -O2 -mcx16`` and
run with two threads. A run fails on a failed invariant or assertion, on a
message that its receiver does not expect, on a read of an undefined
field, on a cover that is never reached and on a state from which the
system cannot drain. Each collision that a model must reach is a cover, so
a model cannot pass by never reaching it. A run also fails after five
minutes. ``make -C model faults`` puts each fault
from the table of counterexamples back into its model, one at a time, and
checks that the named property still catches it.

Deadlock freedom is a Rumur liveness property: from every reachable state
a state in which every request has returned and nothing is in flight can
be reached. The environment may stop sending, must keep accepting results
and answers the L2 requests in some order, which is the plan's condition
for the claim.

Both models start from the end of a texture-clock reset taken at any
moment. Everything in flip-flops is clear, the tag SRAMs hold any tags with
any valid bits, the data SRAMs hold any data, and the L2 may still owe any
line for any identifier, one of them part way through its beats. The map
in memory may have changed during the reset, so every old line is stale.
This covers a reset in mid-traffic (R5) without a reset rule, because a
reset leaves nothing else behind.

Message model
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - Partitions
     - 2, queue depth 2 (quads and tile loads)
   * - Tile keys
     - 2. Tile k covers lines k and k+1, so the two tiles share line 1
   * - Cache
     - 1 set of 2 ways, so the 3 lines compete for 2 ways
   * - L2 identifiers
     - 2
   * - ROB
     - 3 slots
   * - States and run time
     - 1.86 million states, 85 to 100 s with two threads while other jobs
       kept the machine busy (load about 8 on 15 cores)

A quad at the request port is dispatched by the plan's rules: to a holder
with space (held before loading, then the shortest queue, then the lowest
partition), else a tile load into the least recently used partition, or a
second copy into an empty partition when every holder is full. Each quad
takes the next ROB slot. A partition issues its commands in order. A tile
load sends ``win`` once every earlier quad has read the banks, its sectors
arrive on the fill bus, and quads behind it issue after its last sector.
Quads read the banks and write their result into their ROB slot, and the
ROB releases results in slot order.

The cache takes one tile request at a time and walks its lines in order. A
hit forwards the line, a line already in the miss table makes the walk
wait, and a miss allocates a way with no line in flight and a free
identifier and sends an L2 request. The L2 returns lines in any order, with
or without an error. A returned line is forwarded to the partition that
missed it, and installed only without an error.

Each receiver checks what arrives. These are errors: a fill sector for a
partition with no tile load running, a sector written twice, a command into
a full queue, a tile request from a partition whose load is still running,
an L2 return for an identifier that is not outstanding (outside the reset
drain), an L2 request with an identifier that the L2 still owes, a result
for a slot that is free or already written, and a count below zero.

The properties are checked when a quad reads the banks and after every
step:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - The banks hold the quad's own tile, and every line of it was written
       by the current load
   * - Data, errors
     - If any line of the tile came from a return with an error, the
       partition's tile error (the quad's fill-error status) is set
   * - Data, stale lines
     - A quad dispatched after the last change of the map reads no line
       fetched before it, through the cache, the banks or an L2 return
   * - Reset
     - No return from before the reset is installed, no L2 request leaves
       during the drain
   * - Order
     - Each result lands in the slot its quad took at dispatch, and the
       ROB releases only a written head slot
   * - Cache
     - A line sits in one way at most, has one miss at most, a line in
       flight keeps its way, and no valid way is in flight
   * - Deadlock
     - Liveness, as above

The model leaves out:

* Timing. It has no cycles, so the plan's timers are free: the reset drain
  ends at any moment after the tag clear once the L2 owes nothing (the
  ``L2_MAX_LATENCY`` assumption), and a second copy may be loaded at any
  moment once its conditions hold (``COPY_DEMAND`` and ``COPY_IDLE``).
* Sectors and beats. A line is one message on the fill bus and one L2
  return, because beats of a line are never interleaved. The cycle model
  has the beats.
* The partition pipeline after the bank read. A quad leaves its partition's
  count when it reads the banks, where the RTL counts it until its result
  leaves the partition. The later release only makes the dispatcher wait
  longer.
* The ROB bypass (R8) and the output queue, which hold no protocol state.
* The fabric-clock side of invalidate. The register write, the change of
  the map and the drop of ``req_ready`` happen together.
* A third tile key. With three keys the space grew past 60 million states.
  Replacement of a held tile behind another tile's queued quads is still
  reached, through a second copy or a fill error (it is a cover).
* Errors on more than one return per run, and on lines other than the one
  the two tiles share. Without this limit the space was 4.0 million states
  and the run took three to four minutes.

Cycle model
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - Partitions
     - 2, each asking for one tile at a time
   * - Tiles and lines
     - 2 tile keys of 2 lines, 3 lines, 4 beats (sectors) per line
   * - Cache
     - 1 set of 2 ways
   * - L2 identifiers
     - 2, with one request register and ``l2_req_ready`` free each cycle
   * - States and run time
     - 0.20 million states, 10 to 12 s

Each cycle does the following, in this order of priority:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cycle behaviour
   * - L2 request register
     - Holds one request until ``l2_req_ready``
   * - Return pin register
     - A beat accepted last cycle writes its sector of the data SRAMs and
       goes on the fill bus to the partition that missed the line. Its last
       beat frees the miss table entry and, if no beat of the line had an
       error, installs the line through the tag port next cycle
   * - Hit engine
     - Holds one hit line and reads one sector per cycle while no beat is in
       the return register. The read data waits in the data macro output
       register while a beat takes the fill bus
   * - Compare stage
     - Compares the tags of the lookup issued last cycle, decides hit, wait
       or miss, and on a miss writes the miss table, the request register
       and a tag write (valid 0, new tag) for next cycle
   * - Lookup issue
     - Addresses the tag macros for the walk's next line, unless the tag port
       writes this cycle or the compare stage replays
   * - Tag port
     - Performs last cycle's tag write, or during the reset drain clears one
       set in all ways
   * - Walk and win
     - Takes the next tile request round robin once the previous walk has
       decided its last lookup, so the previous load's misses may still be
       in flight
   * - Reset drain
     - Drops every beat at the pin register and sends no request. It ends
       only after the tag clear and after the L2 has returned every old
       line

A lookup replays (the walk issues the same line again) when its line is in
the miss table, when it hits while the hit engine is busy, or when it
misses and no way can be allocated, no identifier is free, the request
register still waits, or the tag port is taken next cycle by an install.

The model checks that no line is allocated twice (one miss per line, no
valid way whose line is in flight, one way per line), that no way takes two
lines in flight, that every sector of a tile load reaches the right
partition exactly once with the data of the right line and in order within
the line, that ``fill_last`` marks the final sector, that no line with an
error is installed or served from the SRAMs, that no lookup happens before
the tag clear, that no request leaves during the drain, and that every
tile load completes (liveness). Covers show that every stall and the
bypass are reached.

The model leaves out invalidate, whose drain and clear the message model
checks (its clear is the same set-by-set write as after reset), the
dispatcher and the ROB. With one set it cannot check the set compare of
the tag bypass, which the testbench must cover. Data is tracked as the
identity of the line in each way, not as values.

Decisions
~~~~~~~~~

The plan left these open. The models fix them, and the RTL and the
specification must follow.

.. list-table::
   :header-rows: 1

   * - Topic
     - Decision
   * - Tile load dispatch
     - A tile load and its quad are two commands. The load needs one free
       place in the victim's queue and goes behind its queued quads. The
       quad then follows by the holder rule, because the entry is loading
   * - Loads per partition
     - A load at the head of the queue waits for the earlier quads to read
       the banks and for an earlier load's last sector, so a partition
       runs one load at a time
   * - Dispatcher entry
     - Each entry counts the loads dispatched and not finished. The entry
       becomes held when that count falls to zero. A fill error sets the
       entry's error flag only when the count is 1, so an older load's
       error does not drop a newer tile. Setting it on any fill error of
       the partition was also checked and is safe, only more conservative
   * - Invalidate drain
     - The request port closes when invalidate is written. A quad
       already in the request stage is dispatched against the old map,
       and the clear waits until the request stage is empty, every
       partition's count is zero (nothing queued, in the pipeline or
       loading), the walk is idle and the miss table is empty. Results
       already in the ROB do not hold it. It
       clears the valid bits and every tile-table entry but keeps the
       counts
   * - Reset drain
     - The tag clear (one set per cycle, 64 cycles) runs in the first
       cycles of the 576-cycle drain. The cache takes no tile request
       until the drain ends. Beats accepted during the drain are dropped
       at the pin register, including the rest of a line that was part way
       through at the reset
   * - Overlapping walks
     - The next tile request is taken once the previous walk has decided
       its last lookup. A lookup that finds its line in the miss table
       waits for the return and then hits, or misses again if the line had
       an error
   * - Tag port
     - The tag macros are single-port and read one cycle after they are
       addressed. A tag write (valid 0 with the new tag at allocation,
       valid 1 at install) takes the port for one cycle, and no lookup is
       issued in that cycle. A lookup issued the cycle before a write
       compares against the write's value through a bypass of the tag
       write register (same set and way). Only that one write can be
       missed, so one bypass register is enough
   * - Tag port priority
     - An install has priority over an allocation. A miss decided in the
       cycle whose last beat installs next cycle replays
   * - Allocation
     - A miss takes the least recently used way unless a line is in flight
       to it or the hit engine still reads it, else another way that
       qualifies, else it replays. The second condition is new (see C2)
   * - Hits
     - One hit line at a time. Its four sectors are read in order, each in
       a cycle with no return beat, and a second hit replays
   * - Error flag per beat
     - ``l2_rsp_error`` is per beat and sectors are forwarded as beats
       arrive, so the plan's "``fill_error`` on all four of its sectors"
       cannot hold for sectors already sent. A sector carries
       ``fill_error`` when its beat or an earlier beat of the line had the
       error, and the line is installed only if no beat had. Every result
       of the tile is still flagged, because the partition's tile error is
       sticky and quads wait for ``fill_last``
   * - ``fill_last``
     - The cache counts the sectors forwarded for each partition's load and
       marks the final one, in whatever order the lines returned. The
       sectors of one line reach the partition in order
   * - Copy timers
     - ``COPY_DEMAND`` and ``COPY_IDLE`` only delay a copy, so the models
       let it happen at any moment once its partition is empty

Findings and counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the decisions above, both models pass. We found no fault in the
corrected rules of the plan, except the per-beat error flag (above) and the
allocation of a way that a hit still reads (C2), which we found while
writing the cycle model and fixed in its rules before the first run.

The first runs failed on faults of the models themselves. The issue rule
of the message model advanced two commands in one step and issued a tile
load as a quad. The check for a tile load that starts too early was at
first masked, because the model let only the queue head read the banks.
The message model first had 60 million states and more, and was cut down
to the sizes above (two tile keys, ROB slots numbered from the head, the
result written at the bank read, errors limited).

Each fault in the table below was put back into its model to show that a
property catches it, and ``make -C model faults`` repeats this. Each row
is a testbench case. Sizes in the stimulus are those of the real block.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault and the property that catches it
     - Testbench stimulus and expected outcome
   * - M1
     - A tile load starts while an earlier quad has issued but not read
       the banks. A quad reads a partly loaded tile
     - With the other partitions busy, send quads of tile A to the least
       recently used partition followed at once by quads of a new tile B
       that goes there too. Every A result matches the model for tile A,
       and B's first sector reaches the partition only after the last A
       quad has read the banks
   * - M2
     - A miss evicts a way whose line is in flight. A line in flight
       keeps its way
     - Load a tile whose lines fill one set while the L2 holds the returns
       back, so four lines are in flight, with a fifth line of the set
       next. No L2 request for the fifth line leaves before one of the four
       returns, and every sector matches memory
   * - M3
     - A second miss is sent for a line already in flight. A line sits in
       one way at most
     - Two partitions load overlapping tiles back to back while the L2
       delays the shared line. Exactly one L2 request for the shared line,
       and both partitions receive its sectors
   * - M4, C5
     - No drain after reset. An L2 return for an identifier that is not
       outstanding
     - With 16 misses outstanding, pulse ``tex_rst_n``. The L2 returns the
       old lines 100 to 500 cycles after the reset, and a new tile is
       requested at once. No ``l2_req_valid`` for 576 cycles, old beats
       are dropped, and the new tile matches memory
   * - M5, C4
     - No tag clear after reset. A line sits in one way at most (the tag
       SRAMs keep valid bits through a reset)
     - Load tile A, rewrite the map in memory, pulse ``tex_rst_n`` and
       load tile A again. Every line is read from the L2 and the results
       match the new map. Repeat with the tag SRAM models filled with
       random contents at time zero
   * - M6, C3
     - A line with an error is installed. Its data is served later without
       the fill-error flag
     - Return line L of tile A with an error on one beat, then load an
       overlapping tile B that contains L. L is requested from the L2
       again, A's results carry the fill error, and B's results do not
       when the second read is clean
   * - M7
     - A quad issues before its tile load's last sector. A quad reads a
       partly loaded tile
     - Send a quad for a new tile while the L2 holds the tile's last line
       back for 500 cycles. Its result appears after ``fill_last`` and
       matches the model
   * - M8
     - Invalidate clears the tags but not the tile table. A stale line is
       used
     - With tile A resident, rewrite the map, write invalidate and send
       quads of A. Tile A is loaded again and the results match the new
       map
   * - M9
     - Invalidate clears before the misses drain, and a late return
       installs a stale line. A stale line is used
     - Write invalidate while a tile load has misses outstanding and the L2
       delays them. ``req_ready`` stays low and the pending bit stays set
       until the last return, and later quads match the new map
   * - C1
     - No tag bypass. A lookup issued the cycle before an install misses
       the line and allocates it again (a valid line is in flight)
     - Two partitions load overlapping tiles, with the shared line's last
       beat timed one cycle before the second walk's lookup of it (sweep
       the delay over a few cycles). One L2 request for the line, and the
       second partition gets its sectors from the cache
   * - C2
     - A miss takes the way that the hit engine still reads, and the
       return overwrites it. A fill sector carries another line's data
     - In one set, keep three ways in flight and let the walk hit line L
       in the fourth, with the next line of the tile missing in the same
       set, and return beats back to back. L's four sectors on
       ``fill_data`` match memory, and the miss waits until L's last
       sector is read

M2 and C2 are not reached through the block's ports. Each needs five
lines of one set at once (four in flight and a fifth miss, or three in
flight, a hit and a miss). A tile holds two lines of each set, 60 to 68
lookups apart in its walk, and a small map one, so the five lines come
from at least three walks. By our count they span at least 140 lookups,
and every line costs four cycles of the fill bus, less the twelve misses
that the walk can run ahead with the free identifiers. That is about 512
cycles before any pipeline delay, the L2's maximum latency, so the first
line has returned before the fifth is looked up. The testbench counts the
case and prints the most lines of one set seen in flight (two so far);
so only the models check these two rules.

The liveness property gives one more case: random traffic over a few tiles
with L2 errors, reordered L2 returns, invalidates and ``tex_rst_n`` pulses,
where every request accepted after the last reset must return.
