Runs 15 and 16: both levels from a clean build folder, then the top with an L2 pin stage
========================================================================================

Run 15 is ``make all`` on 8 threads from an empty build folder, after two
RTL changes at the top: the cache registers the partitions' ``win_valid``
before its round-robin choice, and each result queue drives ``cov_ready``
from a copy of its ready register (the two worst paths of run 14). The
partition's RTL did not change. Slacks are ps at SS in the flow's own
timing, as in runs/routed_levels.rst.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Clock tree
     - Global route
     - Routed (extracted)
     - Final setup / hold
     - Cells
   * - pcf_part
     - +15.5
     - +0.2
     - -0.2
     - -6.2
     - +2.2 / +10.0
     - 144,373
   * - pcf_top
     - +22.7
     - +1.1
     - -92.1
     - -145.1
     - -145.1 / +4.0 (TNS -66.5 ns)
     - 63,105

The partition came out bit for bit as in run 11 (the same final netlist
and DEF). Router DRC was 0 at both levels, with no unrouted net. The
floorplan check on the final DEFs passes every item: the partition at
62.4% utilization, 20.0% SLVT and 2.54% hold-buffer area; the top at 26.4%
SLVT and 6.40% hold-buffer area, with its 56 chains 0.29% apart.

The top's two paths of run 14 are gone from the top of the list, but the
final round ends 57 ps worse. Of the 991 failing endpoints, grouped by
start and end:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst
   * - ``l2_rsp_data`` pins into the cache's return register ``r0_data``
     - 234
     - -145.1
   * - data-macro read registers, sector and valid registers into ``fill_data``
     - 241
     - -91.4
   * - inside the reorder buffer (output, bypass and tag registers)
     - 216
     - -94.9
   * - cache walker and pseudo-LRU state (``walk``, ``plru_bits``)
     - 78
     - -99.3
   * - request queue pointer into the dispatcher's command copies
     - 40
     - -64.3
   * - partitions' ``win_tile`` into the cache's tile register
     - 26
     - -66.6
   * - the rest: ``l2_req_ready`` into the request registers (-135.9), the L2
       request address, MBIST status, result-queue counts
     - 156
     - -135.9

The list is of every setup endpoint below 0 in the final database with
the flow's constraints (one path each), written by a short session
that is not part of the flow.

The ``r0_data`` paths cross from the pins under the cache column to the
return register with three buffers and, after the repair on global-route
wires, two HB3xp67 hold cells that add 172 ps at SS. The hold cells are
there because the port budgets count from the mean clock arrival, and
the cache's registers sit on either side of it at the two corners: at FF
their clock arrives at 443 ps against a reference of 391 ps, so an input
with a minimum delay of 0 needs delay; at SS it arrives at 614 ps against
726 ps, so the same path loses 112 ps of its setup budget. The tree is
balanced in the flat sense (flat timing puts the top's registers within
7 ps of the partitions' at SS and 14 ps at FF), so the gap is between that
reference and the registers, not between the levels. The other groups are
register-to-register paths inside the cache column, which met at
placement and lost 90 to 100 ps on the routed wires, where the layout tool
reports that all signal layers are closed in places (EST-0332) around the
data macros.

Run 16: the L2 pin stage
------------------------

Run 16 rebuilt the top alone on run 15's partition after one RTL change:
the L2 return passes a pin stage that reads nothing but the pins, ahead of
the return register. The placer puts it beside the pins, so the hold cells
now sit on a short path with setup to spare.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Clock tree
     - Global route
     - Routed (extracted)
     - Final setup / hold
     - Cells
   * - pcf_top
     - +24.2
     - -0.6
     - -101.8
     - -63.0
     - -39.7 / +4.8 (TNS -4.2 ns)
     - 64,617

The final round's worst paths are the partitions' ``win_tile`` bus into
the cache's tile register (-39.7 ps) and ``u_part3``'s ``cov_valid`` into
its result queue's count and ready registers (-32.8 ps). Router DRC is 0.
The SLVT share rose to 32.0% (against 28%), and hold cells are 5.41% of the
cell area. Flat timing of run 16's netlists reads -39.0 ps at SS (323
endpoints, the same paths), holds at FF by 8.9 ps, and puts each
partition's mean clock arrival within 18.4 ps of the top's.

Not tried yet: a lower placement density or a wider channel in the cache
column, and registering the window's tile word at the cache before it is
chosen, as its valid now is.

Run 16's pin stage was reverted after the sign-off command's bench failed
its invalidate run with it (runs/signoff_full.rst), so the top in the
repository builds as run 15. The layout pictures in runs/ are run 15's.
