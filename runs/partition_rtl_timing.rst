Run 7: partition RTL shortened for the texture clock
====================================================

Synthesis of the partition missed the period by 254 ps and relaxed the
whole clock, so every path came out slow and placement started 100 ps
behind. We shortened the paths that the synthesis and global-route
reports named, without changing the partition's 28-cycle latency or its
ports:

- ``cov_ready`` only picks between two finished next values of the output
  queue's count, pointers and output register, and of the command queue's
  quad count.
- Setup's slope multiplier takes its operand from a register of its own
  instead of a select on ``valid[6]``. The half-step products have one
  multiplier each, fed by H[N] as registered radix-4 digits, so both probe
  offsets are registered a cycle before the output and the output stage is
  a plain add. The pixel order and the slope shift count are registered a
  stage earlier.
- The stepper decodes its slots a cycle ahead into one-hot pixel selects.
- The crossbar sends a copy of the slopes for every lane past the first,
  and the reduction keeps a copy of the normalizing factor per pixel.

All twelve bench runs pass in the simulator and in the sign-off bench
(Verilator, 17 of 17 items), with 4.0 quad-probes per cycle and latencies
of 36 and 51 cycles as before.

.. list-table::
   :header-rows: 1

   * - Synthesis of pcf_part
     - Before
     - After
   * - Cells (registers)
     - 126,163 (25,253)
     - 126,493 (25,704)
   * - Area (um2)
     - 23,977
     - 24,115
   * - Estimate under the flow's constraints
     - misses by 254 ps
     - misses by 291 ps
   * - Ideal worst slack
     - -423 ps (``cov_ready``)
     - -386 ps (``rd_meta`` into the compare products)
   * - Least period at a trade-off of 3, port delays at 10%
     - 687 ps, 135,781 cells
     - 629 ps, 138,474 cells
   * - Fixed period 694.4 ps, port delays at 10%
     - misses by 154 ps, 129,062 cells
     - misses by 101 ps, 128,780 cells

The flow's synthesis still relaxes the clock, and the cause is at the
ports rather than in the logic. The estimate charges the partition's own
clock tree (173 ps) to every output port, so a register that drives a pin
through one inverter must switch 66 ps after its clock::

    Path from u_out_queue.cov_valid$_DFF_P_/QN to cov_valid: starts at 0.000,
      arrives at 208.731, is needed at 66.244, slack -142.487
    Path from u_cmd_queue.win_tile[1]$_DFFE_PP_/QN to win_tile[1]: ... slack -105.197

No RTL can meet that. The port budgets assume that the top delivers the
clock early by the partition's insertion delay (Partition port budgets),
which the layout's constraints express by the mean clock arrival and
synthesis does not. Once a path is out of reach, synthesis builds every
other path for the relaxed period too, so the register paths above also
miss by about 290 ps. The last two rows take that out with scratch
constraints that set the port delays to 10% of the period, which are not
part of the project. There the reachable period fell by 58 ps, and the
latest paths are the compare array's 40x7 slope products, setup's first
products (``numv_y`` to ``zxb2``, ``det_y`` to ``ad2``) and the new
half-step multiplier. With the port budgets as given, the balanced build
at 694.4 ps still misses by about 100 ps on those products, so they need
shorter pieces or carry-save outputs next.

Not run: placement and global route on the new netlist, the equivalence
check, and sign-off checks other than the bench. The cell count grew by
330 (0.3%), mostly the 240 slope copies and the 72 factor copies, where
it should have fallen.
