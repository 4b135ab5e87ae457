Runs 21 and 22: the partition's open checks and a whole sign-off run of the top
===============================================================================

Run 22 is the top on run 20's layout, from a checkout of commit
``43b15e5`` whose build folder held run 20's top and run 15's partition,
with nothing else writing it. Every check ran in every mode (func, shift,
mbist) and corner (SS, TT, FF), in two invocations side by side. The first
was ``signoff run signoff/pcf_top.toml -j 4 --only`` with every check but
``drc``, which took 100 minutes. The second was ``--only drc`` at 13 jobs.
Two earlier starts of it, at 4 and 6 jobs, were stopped before any result
and started again with more jobs, because at those rates the 620 windows
would have taken four to five hours.

Run 21 is ``signoff run signoff/pcf_part.toml -j 3 --only
clocks,sdc,constrained,exceptions,gatesim`` on run 15's partition, from
commit ``194b7ae``. That commit gives the partition four times the
command's time-outs, because run 17's audit of the shift mode at SS had
not finished within one.

Verdicts
--------

Run 22 (pcf_top, all but drc) ended SIGNOFF FAIL. These checks passed:
lock, size, design, structure, placement, grid, equiv, crossings,
coverage, bench, macros, routing and mutants. Clocks, sdc, constrained,
exceptions and goals failed only because their pending rows had gone
stale, and so did rtl, lvs, power, corners, parasitics and electrical
(``trst_n`` now has its buffer). Those rows were removed. The open checks
were slack, ir, gatesim, levels and record, and their figures are below.
Frozen, antenna, rebuilt and faults were not applicable.

Run 22's DRC passed all but its stale pending row, in 104 minutes at 13
jobs. The deck ran on 620 of the die's 3,096 windows of 10 um, drawn by
the command, and found nothing beyond the 17 rules that stock blocks also
break (624,001 markers, not judged). The top's GDS takes the SRAMs as
black boxes by their LEF pins.

Run 21 (pcf_part) took 4.2 hours, mostly in the three constraint audits
at SS, which ran one after another for 69, 62 and 69 minutes. Clocks,
sdc, constrained and exceptions failed only on their stale pending rows,
so they now pass in every mode and the rows went. Gatesim passed 22 of 24
runs. mbist_flip now passes from every start, after the macro models'
fix. Edges still fails from the second random start on both netlists,
from the bench's L2 model, which has been fixed since but not run again
at gate level.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Level and check
     - Finding
     - Action
   * - pcf_top slack, func and mbist at SS
     - -100.7 ps, ``l2_rsp_data[120]`` into ``u_cache.r0_data[120]``,
       349 of 28,455 endpoints
     - the L2 pin stage is back in the RTL (run 27: -65.7 ps flat)
   * - pcf_top slack, shift
     - hold -129.4 ps at SS, -82.2 at TT, -51.9 at FF, ``scan_in[52]``
       into ``u_ahb.xfer_addr[1]``'s SI pin, 33 endpoints with the read
       data's paths into ``ahb_hrdata``
     - open (runs/top_grid_clocks.rst); run 18 missed by -401 ps on 37
       endpoints
   * - pcf_top ir
     - 2.62% on VDD at u_part3's feed, 2.36% on VSS at tag macro 3,
       against 1.8%
     - open; run 18 read 5.25% and 5.00%
   * - pcf_top gatesim
     - 22 of 24 runs pass; edges fails from the second random start on
       both netlists, as on the partition
     - the bench's L2 model is fixed (runs/bench_edges_l2_latency.rst);
       not run again at gate level
   * - pcf_top levels
     - the partition's last whole run (run 17) says FAIL
     - open
   * - pcf_top mutants
     - both bars met
     -

Report excerpts
---------------

From run 22's log::

    PASS  equiv        6 of 6 items passed, 1377 s
    PASS  crossings    14 of 14 items passed, 1564 s
    OPEN  slack        67 of 72 items passed, 2661 s
        fail setup/func/SS: -0.10066 ns (at least 0), l2_rsp_data[120] to u_cache.r0_data[120]$_DFF_P_/D; 349 of 28455 endpoints miss
        fail hold/shift/SS: -0.12935 ns (at least 0), scan_in[52] to u_ahb.xfer_addr[1]$_DFFE_PP_/SI; 33 of 28502 endpoints miss
    OPEN  ir           0 of 2 items passed, 4008 s
        fail drop/VDD: 2.6186 % (at most 1.8), 18.3 mV at u_part3 (632.718, 240.225)
        fail drop/VSS: 2.3551 % (at most 1.8), 16.5 mV at u_cache.g_tag[3].u_tag.u_macro (340.387, 227.856)
    PASS  mutants      2 of 2 items passed, 5123 s

Figures of run 22: 803.4 mW at the configured workload (each partition at
the 170.2 mW of its own run), 31,677 synthesized cells at the top, and
10,363 um2 of top cell area.
