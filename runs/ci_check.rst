Run 5: the CI flow on a clean clone
===================================

The CI flow (``make ci``, 10 threads, to global route at both levels)
ran on a clean clone after the ROB, dispatcher, reset-port and probe
counter fixes. It took 432 s; the early sign-off took 576 s on the
partition and 233 s at the top, and both passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Placement WNS
     - Clock tree WNS / hold
     - Global route WNS / TNS
     - SLVT
   * - pcf_part
     - 126,163 cells, misses by 254 ps
     - -74.2 ps
     - -108.8 / +0.8 ps
     - -108.6 ps / -157.0 ns
     - 15.0%
   * - pcf_top
     - 30,829 cells, misses by 62 ps
     - -116.4 ps
     - -162.8 / +1.5 ps
     - -416.0 ps / -259.2 ns
     - 25.1% (placement)

The top's worst paths at global route end on u_part3's cmd_data pins::

    u_part3/cmd_data[101] (pcf_part)  required 1274.56  arrival 1690.54  slack -415.98
    u_part3/cmd_data[347] (pcf_part)  required 1242.50  arrival 1651.21  slack -408.71

The command word is broadcast from one register in the hub strip to all
four partitions, and u_part3 sits about 600 um east of it. At placement
the repair buffers could still hide this (-116 ps), but once the clock
tree and the global-route parasitics are in, the wire is too long for one
cycle. The fix is a register stage for the command near each partition;
since the 1-probe latency is at its limit of 36 cycles, that stage must
be paid for elsewhere on the path, or the top's command register itself
must be replicated per partition and placed beside it. The repair that
the earlier top runs spent on the request stage no longer shows, and the
top's SLVT share fell to 25.1%, within the specification's 28%.

The partition's synthesis still misses the period (by 254 ps under the
flow's port budgets, on u_compare.pass_group to u_reduce.weight1), so
synthesis relaxes the clock and placement starts behind.
