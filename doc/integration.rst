Integration
===========

Akeley-RSL is delivered as one hard macro, ``rsl_top``, of about 425 x 330 um. It contains its four port partitions
and 44 SRAM macros, routes its signals up to M7 and carries its power grid up to M9. The chip holds four copies, one
for each link quadrant. The Interface chapter gives the behaviour at the ports, and this chapter gives what the chip
must provide around the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Relation
   * - ``core_clk``
     - 1.475 GHz
     - chip PLL
     - reference for the write channels, notifications and partition-top paths
   * - ``fab_clk``
     - 800 MHz
     - fabric
     - asynchronous to every other clock
   * - ``lnk{p}_clk_full``
     - 1.25 GHz
     - link adapter p
     - asynchronous to the core, the fabric and the other ports
   * - ``lnk{p}_clk_half``
     - 625 MHz
     - the same PHY source as ``lnk{p}_clk_full``
     - exclusive with ``lnk{p}_clk_full`` inside the block
   * - ``scan_clk``
     - 100 MHz
     - tester
     - used in shift only

No two clocks need to be aligned in phase. Both link clocks of a port must run whenever the port is in use, because
the receive multiplexer switches only on edges of both inputs. The chip's jitter and clock spread at the block's clock
pins must fit within the setup and hold uncertainty given in the Plan chapter under Clocks. The block's Liberty views
include its internal insertion delay in every arc.

Resets
------

``core_rst_n``, ``fab_rst_n`` and ``lnk{p}_rst_n`` may be asserted and released at any time and in any order. Each is
released inside the block in step with its own clock, and the Interface chapter gives the shortest pulse.

The banks' side of every write channel must be reset with ``core_rst_n``. A core reset clears the block's record of
outstanding lines, so a bank that acknowledged a line transferred before the reset would pop the entry of a new line,
and a group could then be notified before its data are written. A reset that the bank takes from ``core_rst_n``, or
from a reset that is asserted whenever ``core_rst_n`` is, meets this.

After a core reset the block clears its segment tables and group rows, and AHB accesses end with ERROR until that is
done. Software then loads the segment tables and arms the groups again. The drop counters also start from zero. A
link adapter must drop its credits whenever ``lnk{p}_credit_ready`` falls, which a core reset causes too.

Rate switch
-----------

The adapter of port p changes the rate without a reset, while the other ports carry traffic.

1. It stops sending flits and keeps its credits.
2. It changes ``lnk{p}_rate_half``, at the earliest in the cycle after its last flit. The block synchronizes this
   level, so it may change on either link clock.
3. It moves its own sending logic to the new clock.
4. It resumes sending once ``lnk{p}_credit_half`` equals ``lnk{p}_rate_half``, and does not change
   ``lnk{p}_rate_half`` again before that.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, full
     - Budget, half
   * - ``lnk{p}_flit_valid``, ``lnk{p}_flit_head``, ``lnk{p}_flit_data`` in
     - port p's receive clock
     - 360 ps
     - 720 ps
   * - ``lnk{p}_credit``, ``lnk{p}_credit_ready``, ``lnk{p}_credit_half`` out
     - port p's receive clock
     - 320 ps
     - 640 ps
   * - ``wch{c}_valid``, ``wch{c}_addr``, ``wch{c}_group``, ``wch{c}_data``, ``wch{c}_be`` out
     - ``core_clk``
     - 340 ps
     - 340 ps
   * - ``wch{c}_ready``, ``wch{c}_ack``, ``ntf_ready`` in
     - ``core_clk``
     - 305 ps
     - 305 ps
   * - ``ntf_valid``, ``ntf_group`` out
     - ``core_clk``
     - 270 ps
     - 270 ps
   * - AHB-Lite in
     - ``fab_clk``
     - 680 ps
     - 680 ps
   * - AHB-Lite out
     - ``fab_clk``
     - 625 ps
     - 625 ps
   * - every port in shift
     - ``scan_clk``
     - 3 ns
     - 3 ns

A budget is the time the block takes inside, from the pin to the capturing register or from the launching register
to the pin, counted from the mean clock arrival at those registers. The block is timed with a ``BUFx2_ASAP7_75t_R``
driving each input and 5 fF on each output. ``lnk{p}_rst_n``, ``lnk{p}_rate_half`` and the other resets are
asynchronous and not timed against a clock.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - north
     - link port p (clocks, reset, rate, flits, credits) above partition p, p = 0 to 3 from west to east
     - M5
   * - south
     - write channel c in slot c, c = 0 to 7 from west to east, each channel's pins together
     - M3, M5, M7
   * - west
     - AHB-Lite, notifications, ``core_clk``, ``core_rst_n``, ``fab_clk``, ``fab_rst_n``, ``scan_clk``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - M4, M6

The pin order is written by the floorplan script and kept with the design, and the LEF gives every position. The
east edge has no pins. Signals route on M1 to M7, and the grid runs from M7 to M9, where the bump sources connect.

Test
----

With ``test_mode`` at 1 every register is clocked from ``scan_clk``, and with ``scan_en`` at 1 the chains shift.
In operation ``test_mode`` and ``scan_en`` must be held at 0. Neither is synchronized, and a change while the block
runs stops or swaps its clocks.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains
   * - 0 to 31
     - the top's own chains
   * - 32 + 24p to 55 + 24p
     - the chains of partition p

The 128 chains hold at most 700 registers each, and each lies in one level and one clock domain. ASAP7's scan flop
has only an inverting output, so a chain may invert between its ends. The order and polarity of every chain are read
from the routed netlist. No test patterns are delivered.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its static IR drop is held to the limit in the Plan
chapter under Power, counted from ideal sources at the bump points on M9, so the drop in the chip's bumps and package
comes on top. The SRAMs are counted at these figures:

.. list-table::
   :header-rows: 1

   * - Macro
     - Power each
     - Count
     - Total
   * - ``fakeregfile_64x64``
     - 1.2 mW
     - 32
     - 38.4 mW
   * - ``fakeram_256x64``
     - 2.0 mW
     - 4
     - 8.0 mW
   * - ``fakeregfile_32x46``
     - 0.8 mW
     - 8
     - 6.4 mW
   * - all SRAMs
     -
     - 44
     - 52.8 mW

Standard-cell power is taken on the final netlist with the activity of the workload run, at full load and in an
idle window, and the idle figure is limited as the Plan chapter states under Power.

Hand-off views
--------------

``make handoff`` writes the views from the routed databases into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``rsl_top.gds``, with the partitions merged in
   * - LEF
     - ``rsl_top.lef``
   * - Liberty
     - ``rsl_top_slow.lib`` (SS, 0.63 V, 100 C), ``rsl_top_fast.lib`` (FF, 0.77 V, 0 C)
   * - netlist
     - ``rsl_top.v`` and ``rsl_port.v``, routed, with scan
   * - SPEF
     - ``rsl_top_slow.spef``, ``rsl_top_fast.spef``, ``rsl_port_slow.spef``, ``rsl_port_fast.spef``
   * - SDC
     - ``rsl_top_full.sdc``, ``rsl_top_half.sdc``, ``rsl_top_shift.sdc``

The SRAMs are the kit's abstract memories, with a LEF and a typical-only Liberty but no layout. The GDS holds each as
an empty cell of its name, to be replaced by the chip's memory of the same outline and pins. Every timing figure
through an SRAM is therefore an estimate.
