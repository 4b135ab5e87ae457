Runs 12 and 13: first whole sign-off runs, and the own checks on the final netlists
===================================================================================

Run 12 is ``signoff run signoff/pcf_part.toml -j 4`` on run 11's routed
partition, and run 13 the same for the top (``-j 2``). Neither is a clean
record: a second flow run of the same layouts (the same figures, started
by a make target with another thread count) rewrote the netlists, DEFs
and GDS files while both runs were reading them. Run 13 found no top GDS
for its DRC and LVS, and run 12's LVS could not be judged. Run 13 was
stopped once the top's RTL changed, and run 12 had not reached gate-level
simulation, power and the timing groups when this record was written.
An earlier whole run on run 9's partition (before the port buffers and
the scan exceptions) completed its checks up to DRC.

What the runs found and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Action
   * - pcf_part electrical (run 9's layout)
     - 398 ports meet logic with no buffer
     - the flow buffers every port after stitching
   * - pcf_part slack, functional and MBIST modes (run 9's layout)
     - ``scan_in[12]`` to ``u_compare.dzdu2[8]/SI``, -145 ps; lockup
       latch to ``scan_out[10]``, -497 ps
     - SI paths and scan outputs are false paths where ``scan_en`` is 0
   * - pcf_part slack, shift mode (run 9's layout)
     - lockup latch to ``scan_out[10]``, -926 ps, because the latch passes
       its bit at the falling edge
     - the top takes 30% of the shift period for ``scan_out``
   * - pcf_part bench, coverage, gatesim (run 9's layout)
     - the bench did not build without the top's macro models
     - the partition's configuration names them; run 12 passes the bench
       (15 of 15) and coverage (3 of 3)
   * - pcf_part placement, structure, grid, equiv, crossings, macros, rtl
     - pass in run 12 (equivalence on random cycles for 3,778 of 76,616
       compare points, a note)
     - their pending rows are removed
   * - pcf_part drc (run 9's layout)
     - passes on 93 of 462 windows
     - not yet run on run 11's layout
   * - pcf_top structure (run 13)
     - 32 unread inputs, ``ahb_hwdata[31:1]`` and ``ahb_htrans[0]``
     - listed under ``[[allow]]`` with the reason
   * - pcf_top crossings (run 13)
     - each reset synchronizer's first stage fed two flops, the output and
       its port copy
     - the port copy is now the second stage's own output
   * - pcf_top equiv (run 13)
     - the partitions' ``scan_in`` pins differ from the synthesized netlist,
       because the chains reach them only after layout
     - open; the project's own proof of the final netlist holds ``scan_en``
       at 0 and passes

The project's own checks ran on run 11's final netlists of both levels
together (``make gate-sims``, 86 s on 2 threads), and again on run 14's
with the same results (100 s): MBIST through the TAP
passes March C- on all 77 macros in 22 s, and with one bit flipped it
names that macro and address (27 s); all 56 scan chains flush (12 s); and
no control output of the top is unknown after reset, on the RTL and on
the netlists (9 s). The equivalence checker proves both final netlists
equal to the RTL, the partition in 80 s and the top in 22 s.

Not run: a complete sign-off run at either level, power in either
workload, IR drop with the routed die's bumps, and DRC and LVS of run 11's
layouts.
