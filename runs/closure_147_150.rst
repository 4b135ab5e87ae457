Runs 147 to 150: the hand-off views' port timing
==================================================

The hand-off check (``make handoff``) times each level's Liberty view in
place of its layout and compares the ports' timing with flat timing. On
runs 133 and 143 it read the top's inputs up to 19.6 ps optimistic at SS
and the partition's pins up to 4.0 ps optimistic at FF, against 2 ps. This
record traces both and gives two layouts that put the partition's input
buffers at their pins. Runs 147 and 149 are partitions, runs 148 and 150
tops built on their views; none of them was signed off, and runs 133 and
143 with their sign-offs (runs 137 and 146) stand. Slacks are ps at SS,
hold ps at FF, from the flow's final round on extracted wires.

The top's views
---------------

The worst input, ``l2_rsp_data[85]``, read a required time of 1098.4 ps
in flat timing and 1118.0 ps on the top's view. Flat timing drives every
input through the mode files' cell, and that cell's delay into the port's
net (21.9 ps into 6.2 fF here) counts into the port's arrival. The view is
written with no driver, as it must be, and the wrapper that timed it gave
its data inputs the flat slew but no driver, so the comparison left that
delay out: at SS the view read optimistic by it, and at FF pessimistic
(-8.0 ps on the same port). Timed on the path itself, the view and flat
timing agree at this port within 0.3 ps.

Commit ``672e367`` drives each input of the wrapper through the same cell.
``make handoff`` on runs 133 and 143 then reads the top's views within
+0.3 and -2.0 ps at SS and +0.9 and -0.9 ps at FF, which passes. The
partition's views are timed inside the top's netlist with no wrapper, so
their figures did not change: +1.8 ps at SS (passes) and +4.0 ps at FF
(fails, 70 of 4,204 pins over 2 ps).

The partition's views
---------------------

The worst pin, ``u_part3/fill_sector[8]``, has its buffer 76 um inside
the partition, so the pin carries 16 fF of wire. Flat timing sees that
wire as distributed: the top's driver (a BUFx3) takes 17.5 ps into it,
and the wire adds 13.4 ps up to the buffer. The view gives the pin the
whole 16 fF as one lumped load, where the same driver takes 22.7 ps, and
counts the wire inside its hold arc as well: hold reads 4.0 ps
optimistic. Inputs whose buffer stands at the pin carry about 1 fF and
agree, and 257 of the 1,090 port buffers of run 133 stand more than 10 um
from their pins.

A second cause remains at ``cmd_valid`` (+2.5 ps), whose buffer is at the
pin: inside the partition it reaches two inputs of one AO32 gate, and flat
timing credits those inputs with switching together (2.6 ps less delay),
which the view's session did not apply, with or without a driving cell on
the port.

Run 147: buffers held at the pins from placement
------------------------------------------------

Commit ``f2982c8``: after the ports are buffered, each port's buffer moves
to the row at its pin and is legalized and held FIRM (1,089 buffers,
farthest 3.7 um from its pin). The partition met +10.7 ps and +10.0 ps
with no router DRC violation, and ``make handoff`` on run 143's top with
this partition read its views within +0.1 and -0.7 ps at SS and +0.7 and
-0.8 ps at FF. But it is a new draw: the cells grew to 24,853 um2, 68.9%
of the core against 68.6% listed, with 3.37% hold buffers. Hold chains
that start at a port buffer rose from 740 to 1,276 cells, because the
long wire no longer comes before the buffer, and the clock tree's paths
in the view came 18 ps shorter (165.5 ps against 183.5 ps at FF).

Run 148 is the top built on those views. Its tree left the L2 return
registers late: global route read hold at -112 ps on them (-45 ps in
run 134), and its repair put in 11,476 hold buffers. The final round
missed setup by 1.3 ps and hold by 2.6 ps against its own file, with 2
router DRC violations, and hold buffers took 11.09% of the top's cell
area against 7%. The trial was taken back (commit ``774f34c``).

Run 149: input buffers moved in the final round
-----------------------------------------------

Commit ``b96b30b`` keeps run 133's placement, clock tree and repairs: on
the routed design, the final round moves each input's buffer that stands
more than 5 um from its pin to the row at it (254 buffers, farthest
77.1 um), legalizes them (428 cells shifted), routes the 830 nets of the
shifted cells again, and then repairs as before. The partition met
+7.5 ps and +10.0 ps at 68.6% (24,693 um2) with no router DRC violation,
and its view's clock tree paths stayed within 0.1 ps of run 133's. With
run 143's top, its views read within +1.7 and -3.4 ps at SS and +2.5 and
-2.7 ps at FF: four pins were still over 2 ps, the four copies of
``cmd_valid``, by the second cause above.

Run 150 is the top built on those views. The small change in the
partition's input arcs gave a new draw of the top: hold read -14.6 ps
after the tree, on the L2 return registers, and the final round missed
hold by 2.2 ps and setup by 0.1 ps, with 8.23% of the top's cell area in
hold buffers. Why the top's tree and hold repair move so far on a change
of this size was not traced. The trial was taken back (commit
``e6e74dc``).

What stays open
---------------

``handoff/liberty`` stays on the pending list at +4.0 ps, run 133's
figure, with the cause above. The top's part of it passes. Both fixes at
the partition met the view's target or came within 0.5 ps of it, and each
cost the top its hold-buffer limit, which passes at 4.87% on run 143 and
which sign-off's run 146 relies on.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup
     - Hold
     - Area (um2)
     - Hold buffers
     - Views at FF (worst optimistic)
   * - 133
     - pcf_part
     - +7.5
     - +10.0
     - 24,683
     - 2.86%
     - +4.0
   * - 147
     - pcf_part
     - +10.7
     - +10.0
     - 24,853
     - 3.37%
     - +0.7
   * - 149
     - pcf_part
     - +7.5
     - +10.0
     - 24,693
     - 2.90%
     - +2.5
   * - 143
     - pcf_top
     - +5.7
     - +0.9 (final round's file)
     - 11,012
     - 4.87%
     - +0.9
   * - 148
     - pcf_top
     - -1.3
     - -2.6 (final round's file)
     - 11,476
     - 11.09%
     - not measured
   * - 150
     - pcf_top
     - -0.1
     - -2.2 (final round's file)
     - 11,249
     - 8.23%
     - not measured
