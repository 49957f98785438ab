Top: rows over the whole core
=============================

The top's core is 420.174 x 330.21 um, 1,223 row heights. The four partitions stand in a row along its north edge
(y 132.288 to 328.578 um), and a strip of six rows above them holds the link port buffers (y 329.67 to 331.29 um).
Every run here is on the partition P18 and is compared with the flow of commit e299456 on the same partition, which
ran beside them.

Cause
-----

The macro placement script that ``flow/floorplan.py`` writes destroyed every row between the broadcast band
(top at 130.95 um) and the strip, so the top had rows at 481 heights below the partitions and 6 in the strip, and
none in between. The sign-off command's placement check (OpenROAD's ``check_placement`` on the DEF) indexes its row
table by row height when it checks the strip's region, and stopped:

.. code-block:: text

   RESULT 1 vector::_M_range_check: __n (which is 1220) >= this->size() (which is 489)      (runs R4 and R8)

A small DEF with rows that skip six row heights and a fence in the upper rows stopped in the same way. With a row
at every height, whole or in pieces between macros, the same check passed.

Fix
---

The rows now stay over the whole core, and the tap stage cuts them at the 1.08 um halos of the partitions and the
memories, as at the partition. A script after the taps (``blockages.tcl``, written by ``flow/floorplan.py`` and run
as ``POST_TAPCELL_TCL``) handles the pieces beside the partitions:

- R1 kept every piece, 3,680 of them in the gaps between the partitions and at both core edges, under hard placement
  blockages between their end caps. A blockage over a tap makes ``check_placement`` report the tap as not in a
  row, so the blockages leave the taps and end caps out.
- R2 removed the pieces between two partitions, with their end caps, and kept those at both core edges.
- R3 keeps only the 736 pieces at the core's west edge, under one blockage.

R1 and R2 placed cells as before but their placement repair found about seven times as many long wires. On R1's own
global placement, the repair found 3,461 long wires with the rows beside the partitions, 3,461 with the blockages
removed, 476 with the rows removed, 3,456 with only one gap's rows kept and 476 with only one edge's rows kept. On
R2's, both edges' rows gave 3,539 and either edge alone 524. Of R1's 1,585 buffers for length (73 at e299456), 1,504
sat on nets of the partitions' line outputs in the broadcast band, far from the rows in question, and the
timing-driven placement kept about 1,800 more buffers of its own. R3 is the committed layout.

.. code-block:: text

   band blockages: 5 over 3680 row pieces beside the partitions                           (R1, floorplan log)
   band blockages: 1 over 736 row pieces at the west edge, 2944 other pieces removed      (R3, floorplan log)

The floorplan check (``scripts/check_floorplan.py``) now asks that every row piece beside the partitions be covered
by hard blockages and the taps and end caps in it, and that no other cell stand there. Its planted fault, a row
beside the partitions with no blockage, still fails, and R3's placed DEF passes all 51 items.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - e299456
     - R1
     - R2
     - R3
   * - Row pieces in the floorplan
     - 770
     - 4,450
     - 2,242
     - 1,506
   * - Taps and end caps
     - 5,334
     - 12,694
     - 8,278
     - 6,806
   * - Long wires at the placement repair
     - 877
     - 3,461
     - 3,539
     - 944
   * - Buffers of that repair
     - 2,667
     - 4,676
     - 4,790
     - 2,861
   * - Placed cells, without taps
     - 87,683
     - 91,521
     - 91,609
     - 87,935
   * - Setup at the end of the placement repair, core_clk (ps)
     - +9.8
     - +1.2
     - -13.3 (9 endpoints)
     - -4.4 (2 endpoints)
   * - Sign-off placement check, placed DEF
     - stops (R4)
     - passes (R5)
     - not run
     - passes (R6)
   * - Global route overflow, first route (tracks)
     - 685
     - not run
     - not run
     - 637
   * - Global route overflow after its repair (tracks)
     - 870
     - not run
     - not run
     - 4,850
   * - Setup after the global route repair (ps)
     - -45.8 (142 endpoints)
     - not run
     - not run
     - -48.7 (199 endpoints)
   * - Detailed route violations
     - 0
     - not run
     - not run
     - 0
   * - Final cells, without taps and fill
     - 105,629
     - not run
     - not run
     - 106,184
   * - Flow gate setup, core_clk (ps)
     - -42.7 (listed miss)
     - not run
     - not run
     - -10.1 (listed miss)
   * - Flow gate hold, core_clk (ps)
     - -9.6 (fails the gate)
     - not run
     - not run
     - +4.6
   * - Sign-off placement check, final DEF
     - stops (R8)
     - not run
     - not run
     - passes (R7)

R1 and R2 were stopped at placement, since both grew the placement by about 3,800 cells. R3's overflow after the
global route repair was 5.6 times that of e299456, spread over the broadcast band (3,729 congested edges against
698) and not near the west edge, and detailed routing cleared it as it cleared the baseline's. The flow is
repeatable: e299456 run again (R10) gave the same global placement and placement repair to the buffer. Two more
draws were taken to global route, R9 with the east edge's pieces in place of the west edge's and R11 with e299456
itself and the global placement's random seed set to 2:

.. list-table::
   :header-rows: 1

   * - Run
     - Rows beside the partitions
     - Long wires at the placement repair
     - Setup after placement (ps)
     - First route overflow (tracks)
     - Overflow after the repair (tracks)
     - Setup after the global route repair (ps)
   * - e299456
     - none
     - 877
     - +9.8
     - 685
     - 870
     - -45.8 (142 endpoints)
   * - R11
     - none, seed 2
     - 965
     - +9.9
     - 615
     - 5,076
     - -64.6 (178 endpoints)
   * - R3
     - west edge
     - 944
     - -4.4 (2 endpoints)
     - 637
     - 4,850
     - -48.7 (199 endpoints)
   * - R9
     - east edge
     - 973
     - -67.6 (123 endpoints)
     - 489
     - 4,065
     - -40.1 (132 endpoints)

The baseline's own second draw ended global route with 5,076 tracks over, so R3's overflow and its setup after the
global route repair lie within the spread of the layout without rows beside the partitions. At placement both
baseline draws met setup by about 10 ps, where R3 missed by 4.4 ps and R9 by 67.6 ps. Two draws of each do not
settle whether a column of rows at an edge costs slack there. R3's routed slack after the timing ECO is better than
that of e299456 in both setup and hold.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 45 s                                               (R7)
   "12.42 um (at most 30), from FILLER_0_1189 at (65.286, 1.08) to a tap; 0 cells are too far"  (R7, taps)

Not checked
-----------

No other sign-off check ran on R3, so its supply grid, DRC and LVS at the west edge's taps, its IR drop and its
timing at sign-off are unread. The flow's gate found every supply net on the grid and the placement legal. Neither
R1 nor R2 was routed, R9 and R11 stopped at global route, and the equivalence of R3's netlists was not proved. The
spread rests on two draws of each kind. The partition was not rebuilt: its floorplan stamp changes with
``flow/floorplan.py``, whose partition outputs were compared and found equal, so the runs held it with ``make -o``.
The gate report of R3 was taken the same way after a comment-only change of ``flow/floorplan.py``. R9 to R11 ran in
build folders of their own with the edited or earlier scripts of the floorplan stage.
