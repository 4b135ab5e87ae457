The top's last hold step
========================

Runs 173 to 183 take up the one figure of the top's final round that run
170 left short: hold against the final round's own file, in which the
texture clock's inputs change 8 ps before the mode files say. Run 173 is
the top's final round again on run 160's routed layout, with the finer
hold step of commit ``ca3a355``, and sign-off run 179 judges it; the
partition is run 159 throughout, but in runs 177 and 178. The other runs
are trials, dropped, or partial sign-off runs. Slacks are ps at SS, hold
ps at FF, from each level's own reports on extracted wires unless a line
says otherwise; flat timing is ``make flat-timing``.

The last picosecond of hold
---------------------------

Run 170 read two paths short against the final round's file:
``l2_rsp_valid`` into ``u_cache.p_valid`` at -0.8 ps and
``l2_rsp_data[250]`` into ``u_cache.p_data[250]`` at -0.3 ps. Both had
been left without a hold buffer by the step that pads the input paths
(``pad_input_hold``), because a buffer took their setup under the 12 ps
that the final round keeps on them, and the finer step that followed
could only move each cell of the path one flavour slower.

On run 170's routed top, with its extracted wires, a probe tried every
alternative on these paths (run 170's database; no layout was written):

- One flavour slower moved hold by 2.6 ps at FF for 8.0 ps of setup at SS
  (``hold140995``, BUFx4 LVT to RVT, on ``l2_rsp_valid``) or by 1.0 to
  1.2 ps for 3.9 to 4.2 ps of setup (BUFx2 SLVT to LVT on
  ``l2_rsp_data[250]``): too coarse where the path has 3.6 ps to give.
- A smaller drive of the same buffer made hold worse: BUFx4 to BUFx2 took
  4.2 ps of hold off ``l2_rsp_valid``'s path, because the BUFx4 is the
  slower of the two into these loads.
- Other buffers and delay cells of a similar width gave finer steps, and
  some gave setup back: on ``l2_rsp_valid`` a BUFx4 RVT in place of the
  BUFx2 RVT at the gate read hold +0.3 ps and setup 17.3 ps, and an
  HB4xp67 SLVT in place of the HB3xp67 LVT +4.4 ps and 11.7 ps; on
  ``l2_rsp_data[250]`` a BUFx4 SLVT in place of a BUFx2 LVT read +3.0 ps
  and 11.4 ps.

Commit ``ca3a355`` gives the finer step that choice: a buffer or delay cell
on such a path tries every buffer and delay cell up to BUFx5's width in
every flavour, a gate its slower flavour, and each cell takes the master
that brings the path's hold nearest the target (2 ps) while the path, the
cell and the cells that drive it keep the touch-up's setup margin and no
hold through them falls under the target that was not under it before.
Cells whose width changes are legalized and routed again with the pads.

Run 173 is the final round so, on run 160's routed layout. The step
changed two cells on ``l2_rsp_valid``'s path (hold +4.4 ps, setup 17.2 ps
as the step read them) and two on ``l2_rsp_data[250]``'s (+3.2 ps,
12.9 ps). The final round reads setup +3.6 ps and hold +1.3 ps against
its own file, with no router DRC violation. Flat timing reads setup
+2.4 ps (``l2_req_ready`` into the request gate's clock gate, a path the
step did not touch, 1.2 ps less than on run 170), hold +7.6 ps and the
partitions' registers 4.6 ps before to 13.3 ps after the top's at SS and
11.1 to 28.5 ps after at FF (``u_part3``). Hold buffers take 4.85% of the
top's cell area and SLVT cells 16.0% of its cells. ``make handoff`` reads
the views as on run 170: the partition's at FF up to 5.9 ps optimistic
(``u_part0/fill_data[72]``), at SS +1.1 ps, and the top's +0.5 ps at SS
and +1.9 ps at FF.

Run 176 is sign-off's timing alone on run 173 (``--only timing``, stopped
once the slack and corner groups had passed): setup +0.6 ps and hold
+7.6 ps, as in run 172. Run 179 is the whole sign-off of run 173 with
``--record``, from commit ``ca3a355``, with run 161's partition results:
SIGNOFF PASS, with
setup +0.6 ps at SS and hold +7.6 ps at FF in every mode, IR 1.68% and
1.38%, block power 779.8 mW, DRC, LVS, equivalence, the bench (4.000
quad-probes per cycle on the 16- and 4-probe streams, runs of eight
included), mutants (survivors 10, 98 and 109, as in run 172), the
gate-level runs and the levels check. ``make ir-estimate`` with its
instance powers reads 1.69% and 1.38%.

Hold before the final round
---------------------------

The stage rows of the top's hold (-6.5 ps after the tree, -10.8 and
-10.9 ps at global and detailed route) come from the L2 return registers'
clock. After the tree (run 160's clock tree stage, placement wires), the
reference register of the port budgets is clocked at 390.5 ps at FF and
727.6 ps at SS, and ``u_cache.p_data[159]`` at 442.8 and 629.5 ps: 52 ps
after it at FF and 98 ps before it at SS. The reference sits behind a
clock gate on a path of cells; the return registers sit at the end of
long trunks whose wire delay grows less from FF to SS. Their input paths
then need more delay at FF than setup at SS leaves them: the tree stage's
repair, which asks for a 10 ps margin, takes back the buffers of 14 such
endpoints (``p_data[159]`` kept two buffers, 37.1 ps of setup and
-11.5 ps of hold on placement wires). At global route the window has
closed: the same inputs miss setup (-25 ps) as well as hold. The final
round opens it by giving these registers their SLVT flavour and moving
the port registers' clocks, which is why it meets both.

Six runs changed the repairs of the tree and global route stages, or the
final round after such a change:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree (setup, hold)
     - Global route
     - Detailed route
     - Final round
     - Finding
   * - 174
     - the L2 return registers take their SLVT flavour after the tree
     - +0.1, -4.2
     - -141.9, +0.8
     - -145.0, -0.2
     - -8.0, +1.7
     - setup lost at global route; dropped
   * - 175
     - a second hold repair that may take setup, after the tree and at
       global route
     - -9.7, +0.4
     - -62.7, 0.0
     - -60.6, -1.4
     - +3.4, +0.6
     - flat timing: setup missed (figure not kept), hold +7.3 ps,
       ``u_part3`` +42.1 ps and ``u_part0`` +31.0 ps at FF against 30;
       dropped
   * - 180
     - as 175, then setup repair again, and 3 ps of hold at global route
     - +0.6, +0.1
     - -63.6, +3.1
     - -62.7, +2.9
     - +8.3, -0.2
     - hold buffers 5.02%; ``p_data[0]`` lost 2.2 ps of hold after the last
       hold step
   * - 181
     - as 180, and the last hold step times freshly extracted wires
     - as 180
     - as 180
     - as 180
     - +8.3, +2.0
     - flat timing: setup -9.1 ps, hold -1.2 ps, ``u_part3`` +58.6 ps and
       ``u_part2`` +35.4 ps at FF; dropped
   * - 182
     - a second hold repair to no margin, after the tree and at global route
     - 0.0, -6.5
     - -47.2, -2.8
     - -49.6, -2.8
     - +2.0, +0.4
     - 48 more hold buffers, but the worst endpoints stayed short; dropped
   * - 183
     - the final round's input hold step (2 ps, 5 ps of setup) after the
       tree and at global route
     - 0.0, +2.4
     - -30.2, -7.4
     - not run
     - not run
     - 16 buffers after the tree; at global route the return paths miss
       setup too and take none; stopped

Run 181 shows why no trial of this kind is kept. The tree's buffers stood
where they stand in run 173, with the same cells, but the trunks to
``u_part2`` and ``u_part3`` grew slower: the clock arrives at the output of
``clkbuf_4_1_0_tex_clk`` at 277.1 ps against 261.2 ps, and of
``clkbuf_leaf_3_tex_clk`` at 381.6 ps against 345.3 ps (latest arrival,
the slow corner). With the buffers unchanged, that points to the trunks'
wiring, which the routing of the changed repairs laid again; it was not
traced further. Run 173's partitions stand 28.5 ps from the top's
registers at FF against the 30 ps allowed, so a change of the repairs
ahead of the final round can move them past it. The row stays on the
pending list at run 160's figures.

The partition's input buffers at their pins again
-------------------------------------------------

Runs 177 and 178 repeat the trial of run 149 on run 159's partition
(commit ``b96b30b``'s procedure, applied without a commit): the partition's
final round moves each input's buffer that stands more than 5 um from its
pin to the row at it. 388 buffers moved (the farthest 84.4 um), 558 cells
shifted and 1,080 nets were routed again; the partition met +5.5 ps and
+9.5 ps. The top built on its views (run 178, with commit ``ca3a355``)
read -10.7 and -10.3 ps after the tree, -116.0 ps and +0.8 ps at global
route, -120.6 and -5.1 ps at detailed route, and +1.9 ps and -0.1 ps after
its final round, with 9,073 hold cells against run 173's 7,409. It was
dropped before its views were compared; ``handoff/liberty`` stays on the
pending list at run 159's figure.

What stays open
---------------

- ``flow/pcf_top/hold`` keeps its rows after the tree and at global and
  detailed route (run 160); its final-round entry leaves the list.
- ``flow/pcf_top/setup`` and ``flow/pcf_part/setup`` keep their rows.
- ``handoff/liberty`` keeps its row (+5.9 ps, run 159).
- Sign-off's setup margin at the top is +0.6 ps (run 179), and
  ``u_part3``'s registers stand 28.5 ps after the top's at FF.
