Partition port budgets
----------------------

Every partition port is registered at the pin, and so is the top's end of
every boundary path. A boundary path therefore runs from one register to
another through the top's wiring, and we split its period between the two
levels: the top takes 55% of the ``tex_clk`` period and the partition the
remaining 45%. The partition's constraints express the top's share as input
and output delays, counted from the partition's mean clock arrival.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The partition's registers sit behind its own clock tree, whose insertion
delay L is about 250 to 300 ps at SS (an estimate until the first partition
tree is built). The top's tree treats each partition clock pin as a sink
with that measured delay, so it delivers ``tex_clk`` to the pin L before the
mean arrival at its own registers. The partition's registers are then
clocked together with the top's, and the budgets below need no term for L.

Had the pin been balanced as an ordinary sink, every output path would
lose L and every input path would gain it. With L = 280 ps an output path
of 118 ps inside the partition and 223 ps at the top would leave 52 ps of
the period, and the longer ones would fail. At FF the input paths would
gain some 150 ps of hold requirement, which means hold buffers on about
1,000 input bits of each partition.

We allow a residual skew of 30 ps between the partition's mean arrival and
the top's at every corner. Both budgets carry it, and flat timing across
the two levels checks it. The flat timing check (``make flat-timing``)
reads the routed top with the partition's netlist and parasitics in each
of ``u_part0`` to ``u_part3``, one corner at a time, and fails where a
partition's mean register clock arrival lies further than that from the
top's at SS or FF.

Top side
~~~~~~~~

The longest boundary path at the top is the fill bus, which runs from the
cache column along the hub strip to the far partition, about 310 um. The
command and result paths reach the strip's registers under their own
partition, within about 120 um. The figures are at SS with the 5% derate.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Delay (ps)
     - Basis
   * - Clock to output of the top's register
     - 88
     - DFFHQNx1, RVT, 84 ps
   * - 310 um of repeated wire on M4 and M6
     - 163
     - LVT BUFx12f every 100 um, about 50 ps per 100 um on M4
   * - Residual clock skew
     - 30
     - see above
   * - Total
     - 281
     - 40% of 694.4 ps, within the 55% share

The top's share is 55% (381.9 ps), which leaves 101 ps for detours in the
hub strip and for the fill bus's fanout to four partitions. It was 60% in
the first plan. The routed partition then missed by 15 ps on command
inputs, whose pin registers need hold buffers at FF that cost about
150 ps at SS, while the top's side of those paths is a short wire from the
command register beside the partition. An output path
needs the same wire and skew plus the top register's setup time (30 ps),
223 ps in all.

Partition side
~~~~~~~~~~~~~~

The partition keeps 312.5 ps, of which the setup uncertainty takes 20.8 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Needs (ps)
     - Margin (ps)
   * - Input pin to pin register: buffer and up to 20 um (30), setup (30)
     - 60
     - 232
   * - Pin register to output pin: clock to output (88), buffer (30)
     - 118
     - 174

Hold
~~~~

At FF the top's register switches its output 36 ps after the clock at the
earliest (38 ps less 5%). Less the 30 ps of residual skew, this leaves
6 ps, and we take the minimum input delay as 0. On the output side the
top's register needs 13 ps of hold, to which we add the 30 ps of skew and
take no credit for the wire, so the minimum output delay is -45 ps. A
partition output must therefore change no earlier than 45 ps after the
clock, plus the 8 ps hold uncertainty.

Budgets by mode
~~~~~~~~~~~~~~~

The shares hold in every mode, so only the maximum delays follow the
period. Every partition port takes the same budget, the reset input
(``tex_rst_n``, which the top pipelines) and the scan ports included,
with one exception. In the shift mode each chain leaves the partition
through a lockup latch, which passes its bit at the falling edge, so the
partition keeps 70% of the period for ``scan_out`` and the top's next
chain takes the bit at the following rising edge. In the functional and
MBIST modes ``scan_en`` is 0, no SI pin is selected, and the scan paths
are not timed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period (ps)
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``func``, ``mbist``
     - 694.4
     - 381.9 and 0
     - 381.9 and -45
   * - ``shift``
     - 4000
     - 2200 and 0
     - 2200 and -45
