Run 4: scan timed at the shift period, both levels to global route
==================================================================

Run 2 showed the flow timing scan_en, scan_in, scan_out and every SI pin
against the 694 ps texture clock. Shift runs at 250 MHz, and sign-off
times those paths in the shift mode at 4 ns, so the flow constraints now
give them a shift-period bound (a five-cycle multicycle in the partition,
a 4,000 ps maximum delay at the top, hold still checked at the launch
edge). This run also has the re-pipelined compare array and reduction of
run 3 and a core sized for the measured 7% growth in placement.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Cells
     - Die (um)
     - Util.
     - WNS / TNS
     - Hold
     - Overflow
     - SLVT
   * - pcf_part placement
     - 139,643 + 9,879 taps
     - 137.7 x 328.3
     - 61.8%
     - -74.2 ps / -58.5 ns
     - -
     - 0
     - 16.2%
   * - pcf_part clock tree
     - 145,025
     -
     - 63.1%
     - -108.8 ps / -142.4 ns
     - +0.8 ps
     -
     - 13.4%
   * - pcf_part global route
     - 147,556
     -
     - 63.6%
     - -108.6 ps / -157.0 ns
     - +0.8 ps
     - 0
     - 15.0%
   * - pcf_top placement
     - 64,636 + 21,974 taps
     - 696.4 x 410.1
     - 71.4%
     - -155.3 ps / -9.2 ns
     - -
     - 0
     - 32.8%
   * - pcf_top global route
     - 71,028
     -
     - 71.7%
     - -181.0 ps / -113.8 ns
     - +0.9 ps
     - 0
     - 30.5%

With the scan bound alone, partition placement went from -307.6 to
-48.5 ps; the later figures include a larger core and the clock tree.
Hold-buffer area was 2.5% of cell area in the partition and 4.3% at the
top. The top's figures rest on the partition's clock-tree abstract.

Worst partition paths at global route, each with 40 to 67 ps of clock
skew against it (launch at 325 to 345 ps, capture at 278 to 287 ps, with
``-max_skew 30``), which points at unbalanced clock-gated branches::

    u_compare.limit3   -> u_compare.pass_group   26 gates
    u_crossbar.rd_meta -> u_compare.du_part1     20 gates
    u_setup.probes9    -> u_setup.fp_quad        23 gates
    u_setup.square1_x  -> u_setup.cc3            20 gates

The top's worst path is u_req.pin_quad to u_req.entry_match (the tile
key match in the request stage); repair swapped 30,956 cells to reach
-181 ps, which leaves SLVT at 30.5%, over the specification's 28%.

Open after this run: both levels miss the 35 ps target, so detailed
routing was not started; the top shows 32 unconstrained AHB inputs from
the clock tree on, cause not found; SLVT at the top is over its limit.
