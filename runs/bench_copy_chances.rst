Run 25: the invalidate bench run with the L2 pin stage
=====================================================

With run 16's L2 pin stage put back, ``+test=invalidate`` fails in the
sign-off command's simulator (Verilator, seed 1) at the last counter check
of the random traffic, which follows the last texture reset of that run::

    invalidate: PERF_COPIES 1, 1 since the last check, 0 allowed (0 waits of COPY_DEMAND)
    ERROR 47241000 invalidate: PERF_COPIES rose by 1 with 0 copy chances

The project's simulator passes the same run with the pin stage, because its
random stream gives different traffic.

Cause
-----

We traced the dispatcher's copy decision and the testbench's copy model
side by side in a copy of the sources outside the repository. The copy
that failed is a legal one. The quad at the head had waited 64 cycles at
u_part1, whose queue was full while its tile loaded, and then waited on
for about 1,450 more cycles until u_part3 had been unused for 2048 cycles
with an empty queue. The testbench had no more quads to send, so the
three-entry request queue never filled and ``req_ready`` stayed high
through the whole wait::

    cycle 62819  waited 64  holder=0010 copy_ok=0000 req_ready=1 bench run=0 queued to send=0
    cycle 64276  COPY       holder=0010 copy_ok=1000 req_ready=1 bench run=0 queued to send=0

The testbench took a run of 60 cycles with ``req_ready`` low as the sign
of a quad's wait, following the plan's sentence that ``req_ready`` stays
low while a quad cannot go anywhere. That holds only when the request
queue is full. The RTL's decision follows the plan's copy rule. The same
kind of copy, with ``req_ready`` high, also happens without the pin stage
(project's simulator, seed 1, cycle 29008 of the invalidate run). It passed
there only because a credit from an earlier wait was still unspent. The
pin stage's extra cycle of return latency moved such a copy into a check
with no spare credit.

Fix
---

The plan now states that the request stage holds at most three quads, so
a waiting quad lets at most two more in before ``req_ready`` falls. The
testbench gives one copy chance to every quad that is still outstanding,
is one of the last three taken, and was taken at least 60 cycles ago
while enabled, since such a quad may be the head and may have waited
long enough. The window test on COPY_IDLE is unchanged. A chance that is
still open at a check carries over to the next one.

The new model is looser than the old one in runs with sparse traffic, so
the review run now reads PERF_COPIES half of COPY_DEMAND after the burst
on idle partitions first holds the port back, when no quad can have
waited long enough. A dispatcher changed by hand to copy after 8 cycles
of waiting fails there (PERF_COPIES rose by 2 with 0 copy chances) in
the project's simulator. Without that read the new model would have let
it pass.

.. list-table::
   :header-rows: 1

   * - Run, with the pin stage, seed 1
     - Before
     - After
   * - Verilator, invalidate, last check
     - fail, 1 copy against 0 chances
     - pass, 1 copy against 3 chances
   * - Project's simulator, invalidate, last check
     - pass, 4 copies against 21 chances
     - pass, 4 copies against 62 chances
   * - Verilator, all twelve runs
     - invalidate fails, the other eleven passed in run 18
     - 12 of 12 pass
   * - Project's simulator, all twelve runs
     - 12 of 12 pass
     - 12 of 12 pass
   * - Copy after 8 cycles of waiting, review run
     - caught at the burst's end (3 copies against 1 chance)
     - caught when the port holds back (2 copies against 0 chances)

Not run here: the layout flow, the gate-level runs and the sign-off
command's own bench, coverage and mutant checks.
