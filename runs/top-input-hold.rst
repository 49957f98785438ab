Hold at ntf_ready into the counters' queue rows (H1 to H4, T42, S51)
=====================================================================

T40 passed sign-off's setup (+3.3 ps) and missed hold only on the paths from ``ntf_ready`` into
``u_cmpl``'s queue rows: -3.7 ps at FF in shift mode over 25 ends and -0.6 ps at FF in operation over 4 ends (S49).
The timing ECO had not seen them: its branch padding, ahead of the routed repair, found no such end under its 9 ps
margin, and its log names no ``ntf_ready`` path.

H1 to H4 are router sessions on T40's final database (the level's timing constraints in one mode, both corners
loaded), with either the flow's SPEF for both corners or sign-off's S49 parasitics, one file a corner. Their
scripts were scratch scripts outside the repository and were not kept. The
constraints were read with the parasitics already in place, since the ports' reference registers are chosen by
clock arrival.

H1: where the window is
-----------------------

``u_cmpl.g_bank[1].u_bank.queue_row[7]``, the worst end in operation, on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Corner and check
     - Reference register's clock
     - Data at the end
     - End's clock
     - Slack
   * - SS, setup (full)
     - 577.2 ps
     - 1,146.4 ps (305 ps input delay)
     - 528.1 ps after the period
     - +19.4 ps
   * - FF, hold (full)
     - 314.4 ps
     - 418.9 ps
     - 405.0 ps
     - -0.8 ps

The queue rows' clock arrives about 90 ps after the reference register's at FF and about 50 ps before it at SS, and
the path (AO221, three hold buffers, OA332, an inverter) takes 104 ps at FF and 269 ps at SS. A delay added to it
costs 2.3 to 6.3 times as much setup at SS as it gains hold at FF, so the window between the two checks is some
16 ps wide at this end.

The flow's own reading is not sign-off's here. With the flow's SPEF, the same end reads +4.3 ps of hold and
+13.5 ps of setup, and ``ntf_ready``'s worst ends read +1.1 ps in shift mode (sign-off -3.5 ps) and +3.6 ps in
operation (-0.8 ps). The data arrive within 0.6 ps on both; the end's clock is 4.5 ps later at FF and 2.8 ps later
at SS on sign-off's parasitics. Over ``u_cmpl``'s ends, sign-off read shift-mode hold 6.5 to 7.8 ps under the
flow's mode-all reading, and setup 4.8 to 5.9 ps over it.

The routed repair of T40's ECO had sized ``hold29634`` on one branch of these paths from BUFx2 (regular threshold)
to BUFx6f (SLVT): it aims at 12 ps of setup, and the flow read 13.5 ps at these ends.

H2: the shared input buffer
---------------------------

``input535`` buffers ``ntf_ready`` for all of these paths. In place of its BUFx6f (SLVT), read on sign-off's
parasitics (the new cell's pins as the old one's):

.. list-table::
   :header-rows: 1

   * - Cell
     - Shift-mode hold at FF
     - Hold at FF, operation
     - Setup at SS
   * - BUFx6f SLVT (T40)
     - -3.5 ps
     - -0.8 ps
     - +18.3 ps
   * - BUFx2 SLVT
     - -0.2 ps
     - +2.5 ps
     - +10.6 ps
   * - BUFx2 LVT
     - +1.4 ps
     - +4.2 ps
     - +4.5 ps
   * - BUFx6f RVT
     - -0.9 ps
     - +1.8 ps
     - +7.0 ps
   * - BUFx3 RVT
     - +1.1 ps
     - +3.9 ps
     - +1.5 ps
   * - HB1xp67 SLVT
     - +10.4 ps
     - +13.1 ps
     - -17.1 ps

No cell there leaves both checks a margin: the shared buffer carries the tightest setup paths too.

H3: one end's cells
-------------------

At ``g_bank[1].queue_row[7]``, swaps of single cells on the path to a slower threshold gained 0.4 to 5.8 ps of hold
for 4 to 6.3 times as much setup (sign-off's parasitics). The end's register, an SDFHx3 (SLVT), sized down to SDFHx1 of
the same threshold, gained 0.4 ps of hold and 3.8 ps of setup; sized to the regular threshold it lost 4.4 ps of
hold. A low-threshold BUFx2 inserted at an end's data pin gained about 8 ps of hold at FF for about 16 ps of setup
at SS in the flow's reading, the best ratio found.

H4: the patch, tried on T40
---------------------------

The patch of ``tools/input_hold.tcl`` in the same session, with the flow's SPEF: each end of a path from
``ntf_ready``, ``wch*_ready`` or ``wch*_ack`` under 8.5 ps of hold in mode all gets one buffer at the input pin
nearest the end that keeps 0.5 ps of setup, of the first cell in the list that reaches the margin, after the end's
register is sized down where that gains setup. The margins follow H1: 8.5 ps in the flow's mode all is about 1 ps in
sign-off's shift mode, and 0.5 ps of setup about 6 ps at sign-off. It padded 32 ends, all in ``u_cmpl``, with
low-threshold BUFx2 cells, and sized ``g_bank[1].queue_row[7]`` to SDFHx1, whose buffer went on ``u_cmpl._30675_/B2``,
shared with rows 8 and 9. Read again on sign-off's parasitics, without wires on the new nets: shift-mode hold
+2.1 ps and +4.8 ps in operation at ``ntf_ready``'s worst ends, setup +6.9 ps on these paths.

T42 and S51
-----------

T42 is T40's flow with this patch as the timing ECO's last stage (e019fe0); the new cells are legalized around the
others and their 68 nets routed again, with no repair after them. Its log repeats H4's choices. Sign-off's slack
check (S51) passes in every mode and corner: setup +3.3 ps (the broadcast from ``u_port3`` into ``u_wch2``, as on
T40), hold +1.4 ps at FF in shift mode and +4.6 ps at FF in operation, both at
``u_cmpl.g_bank[7].u_bank.queue_row[5]``, which the patch left alone at 9 ps in its own reading.

The margins are measured on T40 alone: a layout whose ``u_cmpl`` clock falls otherwise can need others.

S52
---

The whole run on T42 passed every check but the clocks check, whose port skew holds the core clock's registers on
port paths within 33.9 ps of their mean arrival: 3 of 10,300 are not, at TT (36.6 ps) and FF (41.6 ps), the worst
``u_cmpl.g_bank[1].u_bank.queue_row[8]``, on the leaf ``clknet_leaf_7__03173_`` with rows 7 and 9. Row 7 is clocked
as on T40 (405.0 ps at FF in H1's session on S49's parasitics, on both layouts), so the patch did not move it; no
whole run was made on T40. The same late clock at FF is what narrows ``ntf_ready``'s window at these rows (H1): a
leaf that clocks them earlier gives hold and takes setup, and the patch's margin then needs setting again.

H5, a router session on T42's final database with the flow's SPEF, tried two ways to clock the leaf's queue rows
earlier. The leaf's driver ``clkbuf_leaf_7__03173_`` at the low threshold (BUFx12f SLVT for LVT) moved rows 7 and 8
2.8 ps earlier at FF and 8.4 ps earlier at SS, and setup at row 8 fell by 6.9 ps: too little at FF, where the port
skew misses by 7.7 ps, and too much at SS. Rows 7 to 9 moved to the neighbouring leaf ``clknet_leaf_10__03173_``
(without wires to them) came about 40 ps earlier and lost some 31 ps of setup, 17 ps with the patch's buffer at
``u_cmpl._30675_/B2`` taken out. Neither was kept; the leaf's place in the tree, ten buffers below the root, is the
next thing to look at.
