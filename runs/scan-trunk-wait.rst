Shift-mode hold at the link inputs: the scan trunk's wait buffer (T32, T33)
===========================================================================

On T30 flat timing misses hold in shift mode at FF by 0.9 ps at ``lnk2_flit_data[102]`` and ``[91]`` into
``u_port2`` (runs O4 and O5), and the partition's views read -0.8 ps there. Sign-off reads the end as met. The link
ports' buffers and nets are never touched, so the repair cannot pad these paths. In shift mode the ports' input
delays count from the mean arrival of the top's own scan registers, which wait behind two buffers of the scan trunk
(``scan_trunk_top`` and ``scan_trunk_wait``), while the partitions' receive registers are clocked behind the trunk
and their own trees. The sharper core tree of T27 brought the top's registers about 12 ps earlier at FF, and the
hold margin went with it.

A third wait buffer moves the top's branch about 17 ps later at FF. Built before routing (T31), it came out with the
line broadcast on slow repeaters (-93.2 ps), so the step has to be smaller and made on the routed database.

The wait buffer's cell
----------------------

The timing ECO measures the link inputs' shift-mode hold on the routed SPEF with each candidate cell in the wait
buffer's place, and keeps the cell of the smallest step that brings them to 3 ps while every other end keeps its
hold or 3 ps. On T30's routed database (the ECO's own timing, with the partition's views, worst of the corners):

.. list-table::
   :header-rows: 1

   * - Wait buffer
     - Link inputs (ps)
     - Other ends (ps)
   * - BUFx4 (as built)
     - -1.1
     - 9.2
   * - BUFx3
     - -5.2
     - 9.5
   * - BUFx2
     - -3.8
     - 9.3
   * - HB1xp67
     - +1.5
     - 8.2
   * - HB2xp67
     - +7.6
     - 7.4
   * - HB3xp67
     - +14.4
     - 6.5

The smaller buffers make the link inputs worse. HB1 falls short of the 3 ps margin, so HB2 is kept. Every
candidate is narrower than BUFx4 and keeps the buffer's place.

T32: the swap ahead of the routed repair
----------------------------------------

T32 made the swap in the ECO's patch, before the ECO's detailed route and routed repair (commit 9dbef76 on a branch
of its own). Flat shift-mode hold at FF came to +6.3 ps, and the flow's gate passed. The routed repair, though,
started from a different database and ended differently (333 cells added and 667 resized against T30's 274 and
718), and flat setup at SS in full mode fell from +1.1 to -0.1 ps on the line broadcast. T32 was not kept.

T33: the swap after the routed repair
-------------------------------------

T33 makes the swap as the ECO's last patch, after the routed repair (``flow/common/scan_wait.tcl``, through the
last-patch hook of ``flow/common/eco.tcl``). The patch may only swap cells for cells no wider, and the nets on their
pins are routed again. The ECO's patch, detailed route and routed repair then see exactly T30's database and give
T30's counts (20 cells resized, 212 nets routed again, 274 repair cells added, 718 resized). On the repaired
database, extracted again, the step read the link inputs at -1.0 ps with BUFx4 and +7.7 ps with HB2 (other ends
6.7 ps), kept HB2, and routed its two nets again with no DRC marker.

.. list-table::
   :header-rows: 1

   * - Flat timing (ps)
     - T30 (O5)
     - T33
   * - setup at SS, full and half mode
     - +1.1
     - +1.1
   * - hold at FF, full and half mode
     - +9.6
     - +9.6
   * - shift mode, hold at FF
     - -0.9
     - +7.3
   * - shift mode, hold at SS
     - +21.8
     - +17.7
   * - shift mode, hold at FF out of the partitions
     - +31.0
     - +19.9

The partition's views agree with flat timing within 0.4 ps in every hold figure and in setup in full and half mode, as on T30; shift-mode setup, which has the scan period to spare, reads 567.4 ps flat and 911.6 ps with the views at FF on both layouts. The flow's gate passes at both levels. T33's DEF has
md5 ``4b97cb09``. T33 has not had the sign-off command's run yet.
