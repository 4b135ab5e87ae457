Power workloads: the 16-probe stream against parallel MBIST
===========================================================

The sign-off command's power check takes the activity of one bench run on
the final netlist with its extracted parasitics, at TT (its default
corner) and the signed-off period. Two workloads were run at the top with
``signoff run --only power`` and a configuration that differs from
``signoff/pcf_top.toml`` only in ``[power]``:

- the 16-probe stream (``+test=workload``), over the window that the bench
  marks with ``FIGURE workload_window_start_ns`` and ``_end_ns`` (344 ns of
  steady streaming over four resident tiles);
- parallel MBIST (``+test=mbist``), over the window that the bench marks
  with ``FIGURE mbist_window_start_ns`` and ``_end_ns``: the March C- pass
  on all 77 macros at 1.44 GHz, less 20 cycles at each end (1,750 ns).

.. list-table:: Top level (pcf_top), mW
   :header-rows: 1

   * - Layout
     - Workload
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Macros
   * - run 15
     - 16-probe stream
     - 123.28
     - 75.15
     - 9.47
     - 2.27
     - 9.14
     - 92.33
   * - run 15
     - parallel MBIST
     - 122.48
     - 74.26
     - 9.55
     - 2.27
     - 9.02
     - 92.54
   * - run 16
     - parallel MBIST
     - 123.67
     - 75.09
     - 9.84
     - 2.34
     - 9.71
     - 92.54

At the top the two workloads lie within 1% of each other. The macro
column holds the partitions and the cache's and reorder buffer's SRAMs,
whose power is only what their Liberty and ``power.macro_mw`` state: the
partitions' own logic is not in the top's figure, and the check says so.

The partition (pcf_part) was run with the 16-probe stream in its whole
sign-off run (run 15's layout): 146.2 mW, of which 64.3 mW in its 16
depth-bank SRAMs (the sum of its instances' power). The same check with
the parallel MBIST window gave 142.8 mW.

The configured workload at each level is the heavier one, the 16-probe
stream (``[power]`` in each level's sign-off configuration). Run 16's
layout was reverted; its MBIST figure is kept for the record.
