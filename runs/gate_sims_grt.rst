Gate-level simulations on the global-route netlists
===================================================

The flow does not yet reach its final netlists, so we brought up the three
netlist simulations on netlists that the layout tool wrote (write_verilog)
from the global-route databases of run 4. These already have their scan
chains stitched. Each run simulates the top's netlist with the partition's
netlist under ``u_part0`` to ``u_part3``: 4 x 147,572 + 71,045 instances,
about 661,000 in all without tap cells, and 77 macro models. The kit's cell
models run with zero delay from X.

.. list-table::
   :header-rows: 1

   * - Target
     - Bench
     - Result
     - Wall time (2 threads)
   * - ``make scan-netlist``
     - pcf_scan_tb, 2,135 shifts at 250 MHz
     - SCAN PASS, 56 chains, 0 mismatches, 165 chain ends and latches read
     - 9 s, and 16 s for the chain trace
   * - ``make xcheck-rtl``
     - pcf_xcheck_tb on the RTL
     - XCHECK PASS
     - 1 s
   * - ``make xcheck-netlist``
     - pcf_xcheck_tb on the netlists
     - XCHECK PASS, 2,956 tex_clk, 1,641 fab_clk and 102 tck checks
     - 10 s
   * - ``make mbist-netlist``, ``+test=mbist``
     - pcf_tb
     - BENCH FAIL, 1 error (see below)
     - 22 s
   * - ``make mbist-netlist``, ``+test=mbist_flip``
     - pcf_tb
     - BENCH FAIL, 1 error (see below)
     - 28 s

The control-output check resets all three domains together at their
minimum lengths, idles through the texture reset's drain and 200 more
cycles, sends eight quads on one tile, reads two registers and the IDCODE,
and idles 200 cycles again. A quarter period after every edge of their own
clock it checks ``req_ready``, ``res_valid``, ``l2_req_valid``,
``l2_rsp_ready``, ``ahb_hreadyout``, ``ahb_hresp`` and ``tap_tdo_en`` for X
and Z, and ``res_data``, ``l2_req_addr``, ``l2_req_id`` and ``tap_tdo``
while their valid or enable is high.

The chain trace agreed with the flow's chain files on every chain: lengths
2,001 (chains 0 to 51), 2,006 and 2,007 (52 to 55), 53 lockup latches, 54
chains with inverted output. The layout added inverter pairs on some scan
paths, which cancel.

MBIST itself passed on the netlists. March C- ran twice on all 77 macros
with a clean fail vector, and each of the four flipped bits was named with
its macro and address::

   MBIST status at 7753000: done 1 fail 1 macro 53 address 167
   MBIST status at 14153000: done 1 fail 1 macro 74 address 44
   MBIST status at 20553000: done 1 fail 1 macro 67 address 201
   MBIST status at 26953000: done 1 fail 1 macro 76 address 63

Both bench runs failed one port check that has nothing to do with MBIST::

   ERROR 13000 l2_rsp_ready low 3 cycles after tex_rst_n rose

These netlists were synthesized before the RTL change that drives
``l2_rsp_ready`` from the reset synchronizer's port copy alone. In them the
port still passes through ``u_cache.rsp_ready_q``, so it rises one edge
later than the bench allows. The final netlists come from the current RTL,
and the MBIST done criterion stands open until ``make mbist-netlist`` passes
on them.

The bad cases in tests/cases (scan_shift_bad, xcheck_bad and
mbist_netlist_bad) each failed as they must. With ``wdata_in[63]`` of the
reorder buffer's macro tied low, MBIST named macro 76 at address 0, and the
bench also caught two wrong results before MBIST started.

Not checked: timing (every run is zero delay), scan capture cycles, and the
shift simulation and MBIST run on the final netlists.
