Run 2: first placement of both levels at full size
==================================================

Both levels were synthesized by the flow (SLVT held down by the leakage
price), floorplanned from their area, scan-swapped, placed and stitched.
The partition also went through the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - pcf_part
     - pcf_top
   * - Synthesized cells (registers)
     - 123,219 (22,792)
     - 31,280 (11,120)
   * - Die (um)
     - 131.3 x 315.1
     - 671.0 x 395.1, strip 60.1
   * - Placed instances
     - 142,614
     - 84,936
   * - Placed WNS / TNS
     - -307.6 ps / -2,761 ns
     - -393.5 ps / -1,094 ns
   * - Global route overflow
     - 0
     - 0
   * - SLVT share
     - 13.1%
     - 33.4%
   * - Scan chains
     - 13 of 1,753 to 1,754
     - 56 of 1,824 to 1,827

Partition paths::

    u_crossbar.rd_meta[51] -> u_compare.du_high1[141]   21 cells   -308 ps
    u_compare.ref2[108]    -> u_compare.pass_group[172] 23 cells   -298 ps
    u_setup.lmin5[2]       -> u_setup.fits6[7]          26 cells   -291 ps

Synthesis had missed the period by 164 ps on the reduction's per-pixel
accumulation (u_reduce.control1 to total2) and so relaxed every path,
which is why over 1,160 endpoints in the compare array failed by 200 ps
or more. The fix was in RTL (run 3).

At the top the worst paths were scan ports. The flow's constraints gave
scan_en, scan_in and scan_out the 1.44 GHz budget, although shift runs at
250 MHz, so repair chased 22,792 scan-enable loads and swapped cells to
SLVT (33.4%, over the specification's 28%). The flow constraints now
time scan ports against the shift period. The dispatcher (u_dispatch.count,
-134 ps) and request queue match bits (-165 ps) were fixed in RTL.

The partition's clock tree had 307 to 325 ps of insertion and 17.6 ps of
skew, with 3,923 hold buffers. The top's figures rest on an abstract of an
older, smaller partition and are estimates.
