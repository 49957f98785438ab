Top: first placement
====================

Run T1 placed the top with the partition's placed abstract (LEF and one timing view per corner, ideal clocks). It met
on every clock but core_clk: worst -162.6 ps, TNS -14,078 ps over 285 endpoints after placement repair. Fabric +224.9
ps, link inputs +258.6 ps (full) and +674.6 ps (half), hold +3.4 ps. SLVT rose to 27.4% of the top's cells, close to the
28% limit, because repair chased the misses below. With the constraints as first written, the scan clock was also timed
against the link clocks and the partitions' ``test_mode`` pins were unconstrained; the layout mode now holds test
clocking off and takes each port's two rates as exclusive (commit c83c6ee).

.. list-table::
   :header-rows: 1

   * - Path (worst first)
     - Slack (ps)
     - Cause
   * - ``u_wch<c>.ack_group`` to ``u_cmpl`` bank select and back to ``u_wch<c>.read_pointer``
     - -175 (before repair of other paths), -162.6 final
     - 14 logic levels and 7 buffers across about 370 um each way in one cycle
   * - ``u_wch0.last_port`` through the round robin and an OR over eight channels to the grant register
     - -99.5
     - the OR spans the whole die
   * - counter RAM read to ``queue_valid``
     - -93
     - 240 ps RAM read plus 15 levels
   * - ``u_port3/cfg_done`` to ``u_cfg_bus.ack_rdata``
     - -75
     - about 300 um unregistered
   * - ``u_port1/ln_data[85]`` to channel 7's queue
     - -56
     - the farthest partition-to-channel pairs only
   * - reset to ``u_port3``
     - -52.6
     - one core period of bound, 340 ps of it inside the partition; the bound is now two periods

The first four are RTL structure and are being fixed there. Moving the queues up under the partitions changed the
broadcast paths only within noise (-35 to -46 ps), so the plan's south-edge queues stay.
