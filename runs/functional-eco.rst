Functional ECO on the routed partition (runs E1 to E6)
======================================================

``make eco-rsl_port`` applies a changed RTL module to the finished partition (Plan, Changes after routing). Every run
started from the partition as built at 1caebd5 (DEF md5 ``0f05db4f``), whose gate report reads +2.5 ps of setup on the
core clock at SS and +7.8 ps of hold at FF, the figures of P16. Runs E2 and E5 used the committed case,
``tests/cases/eco/rsl_port_cfg.diff``: bit 32 of a drop-counter read reports that the access also cleared the counter
(``cfg_rdata <= {31'b0, request_write, drop_count}``). E3 and E4 used ``rsl_port_cfg_preload.diff``, in which a
clearing write loads the counter with the written value, a change of all 32 counter inputs. E2 ran at 3306699, E3 at
821cc5e with the preload case, E4 at a6b40eb and E5 at edf02c7. E1 ran the stage as first written, before it was
committed, on a case that is not kept (bit 32 as the counter's saturation flag, ``&drop_count``).

Patch
-----

The changed RTL of E5 synthesized to 53,381 cells against 53,396, with the same 16,122 registers, but the counts of
most cell types differ, because synthesis did not keep its other gates. The patch is therefore not a difference of
the two netlists. The router's netlist update pairs registers, memories and ports by name and keeps every cell whose
signal it can prove in the new netlist. Before it, the scan preparation gives the changed netlist the routed design's
16,106 scan flops, their chain inputs and the 24 scan outputs, found through the buffers of the routed netlist. The
original synthesized netlist prepared so gave an empty patch on the routed database: none of the 67,125 inputs of
registers, memories and output ports changed, and no cell came or went. Unprepared, in a session by hand, the same
netlist changed the kind of all 16,106 scan flops, which ends the chains, and removed 4,285 other cells.

In E5 the update found one register input changed (``u_port_cfg.cfg_rdata[32]``), proved 4,104 nets of the new
netlist equal to nets of the routed design and brought in one gate of the new netlist. The stage listed the cells:

::

  eco: removed _059177_ AO32x1_ASAP7_75t_R
  eco: placed _059126__eco14596 AO331x1_ASAP7_75t_R

In E3 and E4, 32 register inputs changed, and 59 gates of the new netlist came with their inverters and tie cells.

Figures
-------

Slacks are the flow's gate report on the finished layout with its extracted parasitics, worst of the core clock,
setup at SS and hold at FF. Cells are counted by the stage, fillers left out. Stage time is the router's session,
from reading the database to writing it, on four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Cells in / out / resized
     - Nets routed again
     - Repair cells in / resized
     - DRC after
     - Setup before / after (ps)
     - Hold before / after (ps)
     - Stage (s)
   * - E1
     - saturation flag in bit 32
     - 5 / 1 / 0
     - 14
     - not run
     - 0
     - +2.5 / +2.5
     - +7.8 / +7.8
     - 4
   * - E2
     - clear flag in bit 32
     - 1 / 1 / 0
     - 8
     - not run
     - 0
     - +2.5 / +2.5
     - +7.8 / +7.8
     - 5
   * - E3
     - preload of the drop counter
     - 91 / 48 / 10
     - 243
     - not run
     - 0
     - +2.5 / -37.0
     - +7.8 / +7.8
     - 6
   * - E4
     - preload of the drop counter
     - 91 / 48 / 10
     - 243
     - 8 / 10
     - 0
     - +2.5 / +2.4
     - +7.8 / +7.8
     - 14
   * - E5
     - clear flag in bit 32
     - 1 / 1 / 0
     - 8
     - 0 / 0
     - 0
     - +2.5 / +2.5
     - +7.8 / +7.8
     - 6

DRC is the count of the stage's detailed route up to E3, and of the router's rule check over the whole layout after
fill from E4 on. No cell that was there before moved: the 10 that moved in E3 and E4 are those that the update
resized. In E2 and E5 the changed register's own path lost 18.1 ps of its setup slack (191.2 to 173.1 ps at SS) and
gained 5.4 ps of hold (44.4 to 49.8 ps at FF). In E3 the new counter inputs missed setup by up to 37.0 ps
(``u_port_cfg.drop_count[23]``), because the update brings the gates of a synthesis that was timed without wires.
The routed repair, which ends the stage since E4, resized 10 cells and added 8 hold buffers, and the core clock met
again at +2.4 ps. All of ``make eco-rsl_port`` took 90 s in E5, covering synthesis, the stage, the finishing steps
with the GDS merge, both equivalence checks and the gate reports. Run E6 repeated E5 at 8a6d360 from an empty ECO
folder, with the base layout's gate report written again, and gave the same cells, nets, rule check and slacks in
111 s (stage 8 s). The flow's gate report found no unrouted net and a legal placement after every run, and the scan
chain check passed on the ECO's DEF in every run (in E1 by hand).

Equivalence
-----------

The ECO's netlist was proved equal to the changed RTL in every run (8.9 s in E1, 9.4 s in E5, 12.1 s in E4). Against
the original RTL the check must fail. It ended as not equivalent (exit 1) in E2 to E5, after 33.9 s in E5. In E1 it
ended with no answer (exit 2) after about 11 minutes, and again after 805 s when it was given the changed
synthesis's stages:
the saturation flag differs only once the counter stands at 2^32 - 1, and the checker found no relation between the
registers. A no answer counts as a failure, but it does not show the difference, so the committed case was changed
to the clear flag, which the checker tells apart within a minute.

Open
----

The stage refuses registers that are added or removed, because the scan chains follow the routed design; such a
change needs the chains stitched again. Only the partition has the stage. The top's chains pass through the
partitions, which the scan preparation does not follow, and no ECO was run at the top. The partition's timing views,
the flat timing, the shift-mode hold, the power figures and the sign-off command were not run on any ECO layout, and
the views for the top are still written from the base layout.
