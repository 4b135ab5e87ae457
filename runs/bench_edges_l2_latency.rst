Run 24: the edges run and the L2 model's return order
======================================================

Run 17 left the edges run failing at gate level from the second random
start, on both of the partition's netlists. The same failure shows on the
RTL with the same plusargs, at the same time::

  ERROR 2183000 l2: line id 7 not returned within 512 cycles
  (the same line in every following cycle, until "too many errors")

The run's ``SIGNOFF reset 2183.324 2196.857`` line is not a reset at 2183
ns. It gives the time ``tex_rst_n`` was high out of the whole run, so the
only reset was the one at power-on. The failure does not depend on the
start state either. With ``+verilator+seed+2`` it fails identically from
all zeros, all ones and random values, and it passes with seeds 1 and 3.
The seed changes the bench's random stream, not the design.

Cause
-----

The RTL was right. The L2 model returns one line at a time and picked the
next line at random among those past their due time, with nothing that
bounds the wait. In the first part of the edges run the cache keeps
nearly all 16 identifiers busy, and each line takes about five cycles on
the return bus (four beats, with 20% gaps), so about a dozen lines are
eligible at every pick. A trace of the model showed line 7 requested at
1827 ns with a due time of 7 cycles, then passed over in 103 picks in a
row::

  TRACE 1827000 l2 req id 7 addr 000200763 due 7
  TRACE 2179000 l2 pick id 1 age 69 of 10 eligible, id7 busy 1 age 507 due 7
  TRACE 2182000 l2 pick id 4 age 24 of 10 eligible, id7 busy 1 age 512 due 7

So the model broke its own limit. The interface specification (Plan, L2
protocol) lets lines return in any order but assumes that each one
returns within ``L2_MAX_LATENCY`` = 512 cycles while ``l2_rsp_ready`` is
high, and the cache held ``l2_rsp_ready`` high throughout. No reset was
involved. The model also behaves as the specification asks at a texture
reset: the L2 is not reset, keeps its outstanding lines and returns them,
and its latency count stops while ``l2_rsp_ready`` is low.

Fix
---

The model still picks at random, but a line whose age has reached
``L2_MAX_LATENCY / 2`` goes first, the oldest of them. With 16 lines at
most, every such line is returned well inside the limit. Young lines still
return out of order. The check itself is unchanged: a line that is never
returned outside reset is still reported. To show this, a scratch copy of
the model dropped one response at 1500 ns in a passing edges run::

  TRACE 1502000 l2 DROP id 6 addr 00020067b
  ERROR 1858000 l2: line id 6 not returned within 512 cycles
  BENCH FAIL

Results
-------

The oldest age at return comes from a traced copy of the fixed model.
The start names follow the gate-level runs (ones is ``+verilator+rand+reset+1``,
seed N is ``+verilator+rand+reset+2 +verilator+seed+N``).

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Before
     - After
     - Oldest return after (cycles)
   * - edges
     - ones, seed 1, seed 3
     - pass
     - pass
     - 263 to 265
   * - edges
     - seed 2
     - fail (line 7 at 512 cycles)
     - pass
     - 267 (503 before)
   * - resets
     - all four
     - pass
     - pass
     - 468 to 496

The resets run keeps lines late on purpose. Its 16 held lines are
released with due times of 100 to 500 cycles, so its oldest returns lie
close to the limit by design. Seeds 4 to 30 of that run all pass, the
oldest at 504 cycles. A bunch of held lines due within the last few
cycles before 500 could still take one past 512, because each takes four
cycles on the bus.

After the fix, the RTL bench was built as the sign-off bench check builds
it and run in Verilator: edges and resets from all four starts, and the
other ten runs from seed 1, 20 runs in all, every one ending in BENCH
PASS. The simulator's own run of all twelve (``make bench``) passes too.

The edges run was then repeated on run 15's final partition netlist,
flattened and built as the sign-off's gate-level check builds it, with
the fixed model. It passes from all four starts. The synthesized netlist
and the other gate-level runs were not repeated, and mbist_flip still
keeps the gate-level row in the pending list.
