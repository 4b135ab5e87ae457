Run 1: first synthesis of both levels
=====================================

We synthesized both levels at SS as soon as the RTL was complete, with a
bare clock constraint, to count cells and choose ``LANES``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Plan
   * - pcf_part (LANES = 4)
     - 129,458
     - 24,232
     - 22,468 with the 16 banks
     - about 68,000 instances, 8,800 um2 of cells
   * - pcf_top
     - 31,353
     - 10,662
     - 16,403 with 13 macros
     - about 25,000 instances

The partition came out at 1.9 times the planned instance count. Most of
it was footprint setup (55,000 cells, two full products per multiplier
input per cycle) and the compare array (32,000 cells, two 40x20 products
per lane).

``LANES`` stays at 4. At 2 the compare array and stepper halve (about
20,000 cells), but setup does not, so the partition would still be about
100,000 cells, and the throughput goals (3.96 quad-probes per cycle on
4- and 16-probe quads) need four lanes. Instead setup was changed to take
one quad every two cycles and share each multiplier between two products
(design review C1), which brought the four arithmetic units from about
104,000 to 80,000 cells.

The synthesis estimate missed 694 ps by 375 ps on the reciprocal table
lookup in setup. When one path is out of reach the synthesis tool relaxes
the whole clock, so that path had to be fixed first (run 3).

Not checked here: timing with port budgets, scan, placement.
