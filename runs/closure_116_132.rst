Runs 116 to 132: the design faults S7 to S10, both levels built again, and the top's port registers near the mean
=================================================================================================================

Four design faults changed the RTL (Design review, S7 to S10): the
partition's command queue holds one more command, the reorder buffer
sends its head straight from the result queue's pick, the TAP clears
MBIST_CTRL in Test-Logic-Reset and starts a run only with the mode bit
already set, and both functional resets are sampled by a register that
clears their synchronizer and gates the neighbours' handshakes. Run 117
is the partition built from that RTL, runs 116, 118, 119 and 121 to 131
are the top's layouts and trials on the way, and runs 120, 130 and 132
are whole sign-off runs. Slacks are ps at SS and hold ps at FF. "Flow" is the flow's
own timing of the final round on extracted wires, "flat" is ``make
flat-timing``, and "port skew" is an own timing session at SS alone that
puts the top's port registers against the mean clock arrival of its
registers, on the flow's parasitics unless a row says otherwise.

The throughput of runs of eight
-------------------------------

With four 4-probe tiles resident and quads sent in runs of eight to one
tile, the block gave 3.310 quad-probes per cycle. Every stall was a
partition's ``cmd_ready``: a run is 32 cycles of work for one partition
but arrives in eight, and after about five quads the queue's credit fell,
so the in-order dispatcher held the quads for the other partitions too.
With one more command entry the stream stalled on a full reorder buffer
instead (3.909), the same with 7, 8, 9 and 13 entries. The buffer holds a
slot from dispatch until its result is read out: for the last quad of a
run about 18 cycles in setup, 21 behind the run's earlier quads and 23 to
the buffer's write, so 63 to 65 slots at one quad per cycle, where the
buffer has the 64 of one register-file macro. Allocating the head slot in
the cycle it is read out gave 3.954. Reading the head out in the cycle its
result is picked from its result queue, without the write, gives 4.000
on seeds 1 to 3, and takes a cycle off the latency.

.. list-table::
   :header-rows: 1

   * - Stream or figure
     - Before
     - After
   * - 4-probe, runs of eight to one tile
     - 3.310
     - 4.000 (sign-off bench check, run 130)
   * - 4-probe, runs of twelve and sixteen
     - 2.824, 1.641
     - 2.526, 2.000
   * - 4- to 16-probe mixed, round-robin
     - 3.946
     - 3.948
   * - 2-probe to one tile
     - 0.970
     - 0.970
   * - Latency, 1-, 4- and 16-probe quads alone (cycles)
     - 36, 39, 51
     - 35, 38, 50
   * - Partition, synthesized area and registers
     - 25,667 um2, 26,315
     - 26,427 um2, 26,923

Runs of twelve or more still stall, since a run of twelve needs about 69
slots. The requirement and the bench hold runs of up to eight.

The resets and the neighbours' handshakes
-----------------------------------------

The valid and ready pins towards the L2 and the fabric fell through the
reset synchronizer's clear pin, which no timer traces. Both resets are
now synchronous inputs with 20% of their period. Run 116 gated the pins
straight from the reset pin. The texture reset pin sits at the die's lower
left corner and the L2 pins about 300 um along the south edge, and the
repeated wire across that distance took about 215 ps, where the L2 pins'
55% leave 161 ps with 5% on the reset and the 93 ps of clock spread
between the input's and the output's reference registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Reset gate
     - Worst reset path in flat timing
     - Flow
   * - 116
     - from the pin, 20% budget
     - ``l2_req_valid`` -132.0 ps
     - -
   * - 118
     - from the pin, 5% budget
     - ``l2_rsp_ready`` -56.6 ps
     - -56.3 ps
   * - 119
     - texture reset from a register that samples the pin
     - ``l2_rsp_ready`` +25.4 ps
     - -10.4 ps (``u_cache.tile[0]``)
   * - 129
     - both resets from their registers
     - ``req_ready`` +78.6 ps, ``ahb_hreadyout`` +364.4 ps
     - +0.17 ps

From run 119 the texture reset is registered, and the logic and the ports
both see it at the edge after the one that samples it. The fabric reset
kept its gate from the pin until ``make handoff`` on run 125 showed that
the top's Liberty view carries no arc from ``fab_rst_n`` to the AHB-Lite
response pins (554.5 ps optimistic against flat timing). It is registered
the same way from run 126. The first gate-level runs of the partition's
sign-off (run 120) then failed at the first clock edge on every test and
seed: with the resets sampled by a register, every register may hold
anything until that register has seen the reset, and the cache's
assertions read that state. They now hold once a reset has been seen;
with that the gate-level runs pass 24 of 24.

The top's port registers
------------------------

On run 119 the L2 return registers came 46.2 ps after the top registers'
mean, the check that sign-off failed at 42.1 ps on run 112. The tree as
built, on the clock tree stage's estimated wires, held every port register
within +9.6 and -6.5 ps, and routed it lay at +46.2 and -30.0 ps: the
global route stage had evened the tree out again on its own wires. Run 121
is run 119 from the clock tree stage without that step, and runs 122 to
124 change the final round on run 121.

.. list-table::
   :header-rows: 1

   * - Run
     - Final round
     - Flow
     - Flat setup, hold
     - Port skew
     - Flat skew at FF
   * - 119
     - as on run 111
     - -10.4 ps
     - -9.9 ps (3), +8.2 ps
     - +46.2, -30.0 ps
     - ``u_part3`` +39.1 ps
   * - 121
     - as 119, the tree not evened out at global route
     - -7.6 ps
     - -7.6 ps (4), +8.5 ps
     - +19.8, -32.7 ps
     - ``u_part3`` +42.4 ps
   * - 122
     - no clock buffer on the partitions' pins; port registers kept out of
       the registers that launch earlier; larger drives on the paths into
       the partitions and to endpoints still short
     - -2.7 ps
     - -2.7 ps (3), +8.4 ps
     - +19.8, -21.3 ps
     - ``u_part3`` +32.9 ps
   * - 123
     - as 122, and registers whose inputs are short capture one clock
       buffer later (25)
     - +3.1 ps
     - -12.6 ps (``req_ready``), +8.4 ps
     - +19.8, -21.4 ps
     - ``u_part3`` +32.8 ps
   * - 124
     - as 123, with ``req_ready`` and ``l2_rsp_ready`` 55 ps in hand
     - +3.0 ps
     - +3.0 ps, +8.4 ps
     - +19.8, -21.4 ps
     - ``u_part3`` +32.8 ps

Run 125 rebuilt both levels of commit ``bfb6dbd`` from an empty build
folder and gave the DEFs of runs 117 and 124 checksum for checksum. Run 126
is the layout with the fabric reset registered, a new netlist and so a new
placement and tree. In the functional mode at SS a chain hop into
``u_cache.fill_data[178]`` read -13.4 ps: the flow bounds the hops by the
shift period, and the functional and MBIST modes time those between the
top's own flops at the texture period. Timing every hop at the texture
period through the whole flow (run 127) took the hops from the partitions'
lockup latches along too and ended at -417.6 ps, so only the final round
bounds the hops between the top's own flops so.

Run 126's L2 return registers came 28.8 ps after the mean in the flow, and
a new step of the final round gives the tree's buffers above late port
registers larger drives. Brought within 18 ps (run 128), the registers
took from the L2 return paths the setup that their late clock gave them
(-15.8 ps, and -9.3 ps of hold at FF in the functional mode). Read with
sign-off's own parasitics, run 126's port registers lay within +25.6 and
-18.7 ps of the mean, where the flow read +28.8 and -17.1 ps, so the step
now stops at 28 ps (run 129: one trunk buffer, +30.1 to +27.6 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Flow, setup and hold
     - Functional mode, SS and FF
     - Port skew
   * - 126
     - -0.37 ps (fill bus into ``u_part3``), hold -3.56 ps
     - -13.4 ps (chain hop)
     - +28.8, -17.1 ps; sign-off's parasitics +25.6, -18.7 ps
   * - 128
     - -15.8 ps (L2 return pins), hold -17.9 ps
     - -14.0 ps, hold -9.3 ps
     - +12.9, -15.3 ps
   * - 129
     - +0.17 ps, hold -3.74 ps against the final round's file
     - +0.17 ps, hold -0.11 ps (flow's parasitics)
     - +27.3, -17.3 ps

The flow's hold figure is against the final round's file, which asks 8 ps
more of the texture clock's inputs than the mode files. Run 129 routes
with no violation, and flat timing reads +0.2 ps of setup and +7.5 ps of
hold. Its hold buffers take 8.86% of the top's cell area against under
7%; run 124 had 5.01%, and run 126, before the final round changes of
runs 128 and 129, already 8.85%. The cause was not traced.

Sign-off
--------

Run 120 is a whole run of the partition on run 117's layout from commit
``e6a4a68``. It passed setup (+12.6 ps at SS), hold (+9.8 ps), IR (0.39%),
DRC, LVS, equivalence, the bench and mutants, and failed two checks:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 3368 s
           fail synth/test=workload: fails from seed2, ones: %Error: pcf_cache.sv:956: Assertion failed
   FAIL  electrical   18 of 19 items passed, 2071 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cmd_data[145]

The gate-level runs start from random and all-ones states, and the top's
RTL assertions read that state at the first edge, before the reset
register had sampled the reset. Guarded to hold once a reset has been seen,
sign-off's gate-level check alone on the same layout passes 24 of 24.
``cmd_data[145]`` is an input whose buffer a later repair of run 117 took
into an inverter and a gate; it stays open on the pending list.

Run 130 is a whole run of the top on run 129's layout from commit
``5ebf298``. Setup passes at SS in every mode (+4.9 ps), IR reads 1.67%,
and DRC, LVS, equivalence, the bench (4.000 quad-probes per cycle on the
16- and 4-probe streams, 35 and 50 cycles), mutants and the gate-level runs pass. The
port registers' skew passes, so the two rows that held it open fail as
rows with nothing under them.

.. code-block:: text

   FAIL  slack        69 of 72 items passed, 950 s
           fail hold/func/FF: -0.000587 ns (at least 0), l2_req_ready to u_perf.miss_q$_SDFF_PP0_/D; 3 of 28979 endpoints miss
   FAIL  clocks       33 of 35 items passed, 2127 s
           fail pending/port_skew/func/SS/tex_clk: nothing fails under the pending row pcf_top:clocks:port_skew/func/SS/tex_clk: remove the row
   FAIL  sdc          28 of 31 items passed, 2129 s
           fail input_delay/func: fab_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0.25] ns ...)
   FAIL  levels       0 of 1 items passed, 0 s
           fail pcf_part: no run of its own has judged this GDS; see 'signoff help levels'

The hold miss is on the pending list. The SDC check wanted a port entry for
each reset pin, which the configuration has since commit ``13efd4e``, and
the levels check wanted a run of the partition on its GDS, which run 132
is. The top was not run again for these two.

Run 132 is a whole run of the partition with ``--record`` on run 117's
layout from commit ``e019e5a``, with the assertions guarded and the
pending row for ``cmd_data[145]`` in place. It ends in SIGNOFF OPEN: 27
checks pass, setup +12.6 ps and hold +9.8 ps as in run 120, IR 0.39%,
power 171.7 mW, and the gate-level runs 24 of 24.

.. code-block:: text

   OPEN  electrical   18 of 19 items passed, 1105 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cmd_data[145] [open: ...]
   SIGNOFF OPEN pcf_part (not signed off): 27 passed; open: electrical

The first try of run 132 ran beside the top's run 130 and was ended by
the machine's memory limit; it was run again alone.

Not checked
-----------

The partition was not rebuilt to buffer ``cmd_data[145]``: that changes
its views and so the top's layout. The top was not run through sign-off
again after the configuration's reset entries and run 132. Runs of twelve or more quads to one
tile were measured on the simulator's stimulus alone and are held by no
bench run. The own timing sessions read the port registers on the flow's
or sign-off's parasitics at SS alone, and not at FF.
