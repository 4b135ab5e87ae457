Equivalence of the global-route netlists
========================================

We ran the new equivalence check (``make equiv-pcf_part`` and ``make
equiv-pcf_top``, 3 threads) on the global-route netlists of run 5. The
flow did not write netlists at that stage yet, so they were written from
the stored global-route databases with the same command that the stage
now runs. The RTL is that of this commit. The checker's own lines are in
tools/logs/equiv_first.txt.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist (cells, without taps)
     - Result
     - Check time
     - Peak memory
   * - pcf_part
     - 122,230, 16 SRAMs
     - equivalent
     - 132 s
     - 3.5 GB
   * - pcf_top
     - 59,598, 13 SRAMs, 4 partitions as boxes
     - differs at ``l2_rsp_ready``
     - 147 s
     - 1.7 GB
   * - pcf_top, against the top RTL before the reset-port change
     - the same
     - equivalent
     - 20 s
     - 1.3 GB

The top's netlist was synthesized before the change that raises
``l2_rsp_ready`` at the first edge after a reset, so it still drives the
port from the reset synchronizer. The check finds the difference at that
port, with 140 points behind it that differ as well (``l2_req_valid``,
``req_ready``, ``res_valid`` and the partitions' ``cmd_valid`` among
them). Against the
top's RTL of the commit before that change the same netlist is proved
equal, so the difference is the RTL change and not the layout. The fix is
a new flow run, which CI makes before the check, and the top has not yet
been proved against the current RTL.

Two settings were decided here. The top's RTL reads past the end of the
three-entry arrays of the request stage and of ``carries`` in the sampler
registers, which gives x in the reference. With the netlist held to every
value of such an x, the top failed at 1,027 points, starting at the
request stage's ``entry_match`` registers. The check now lets the netlist
take any value where the reference holds an x, and lists the places. The
partition passes either way (152 s with every x held, 132 s without).
The synthesis stages that guide the proof instantiate pcf_part without
defining it, so the first top run went without their guidance. The box's
ports are now appended to the copies of the stages.

.. list-table::
   :header-rows: 1

   * - Top, synthesized netlist
     - Points that differ
   * - Every x of the reference held
     - 1,027 (request-stage registers, and ``l2_rsp_ready``)
   * - An x may be any value
     - 2 (``l2_rsp_ready`` and the register that reads it)

Not checked here: the scan paths (``scan_en`` is held at 0), glitches
and crossings between the top's three clocks, and the values where the
reference holds an x. The partitions' contents at the top rest on the
partition's own proof. The detailed-route and final netlists have not
been produced yet, so no routed netlist has been checked.
