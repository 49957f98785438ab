Integration
===========

Akeley-RSL is delivered as one hard macro, ``rsl_top``, of 422.334 x 332.544 um. It contains its four port
partitions and 44 SRAM macros, routes its signals on M2 to M7 and carries its supply grid up to M9. The chip holds
four copies, one for each link quadrant. The Interface chapter gives the behaviour at the ports, and this chapter
gives what the chip must provide around the block and how to read the block's views.

The layouts in hand are the partition P22 and the top T42, which HEAD builds. T42 is the top laid out on P22 and
finished with the timing ECO. P22 is signed off (run S45). T42 passed every check of the sign-off command's whole
run but the clocks check's port skew (run S52, see Known limitations) and is not signed off. Each figure names the
run that gave it; figures that name T36 or T34 come from earlier layouts on the partition P20.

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

No two clocks need to be aligned in phase. The chip's jitter and clock spread at the block's clock pins must fit
within the setup and hold uncertainty given in the Plan chapter under Clocks. No clock is divided or generated inside
the block.

Receive multiplexer
~~~~~~~~~~~~~~~~~~~

Each link clock reaches its partition through one clock buffer (``BUFx4_ASAP7_75t_L``) in the port strip above the
partitions, and enters the partition in the middle of its north edge. The two clocks of a port meet in a glitch-free
multiplexer. Each input has a clock gate of its own, and an OR gate joins the two gated clocks. ``lnk{p}_rate_half``
is synchronized into both input domains, and the two enables are cross-coupled, so one input stops low before the
other starts. A test multiplexer follows, which passes ``scan_clk`` while ``test_mode`` is 1, and a root gate behind
it clocks the write side of the ingress buffer.

A switch waits for edges of both inputs, so both link clocks of a port must run whenever the port is in use. The
multiplexer's enable registers are reset by the raw ``lnk{p}_rst_n``, which selects the full-rate clock at once, and
the receive logic then resets synchronously on that clock. ``lnk{p}_clk_full`` must therefore also run while the port
is held in reset.

Mode selection
~~~~~~~~~~~~~~

In operation ``test_mode`` and ``scan_en`` are held at 0, and each port runs at the rate that its
``lnk{p}_rate_half`` selects, independently of the other ports. The block is timed in three modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Receive clock of every port
   * - ``full``
     - 0
     - 0
     - ``lnk{p}_clk_full``
   * - ``half``
     - 0
     - 0
     - ``lnk{p}_clk_half``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``, which also stands in for ``core_clk`` and ``fab_clk``

In ``full`` and ``half`` the top keeps the two rates of each port apart as physically exclusive clock groups, because
they meet only behind the partition's multiplexer. Inside the partition the other rate is stopped at the
multiplexer's joining gate, and the enables stay timed in both modes. A port's receive domain meets the rest of the
block only through synchronized crossings, so the two modes together cover ports that run at different rates. The
switch between rates is not a timed mode. It is checked by simulation on the RTL and on the routed partition with
its extracted delays (run O9, on P20). No mode covers capture, with ``test_mode`` at 1 and ``scan_en`` at 0.

Link clock arrival
~~~~~~~~~~~~~~~~~~

The link ports' receive registers lie inside the partitions, which the top sees only through the partition's timing
view. The top's constraints therefore time each link port against a virtual clock for each rate
(``lnk{p}_clk_full_io`` and ``lnk{p}_clk_half_io``). Their source latency is the mean arrival of the partition's receive
clock at the partition's receive registers, counted from the partition's clock pin. The partition's views rule
measures it at each corner, and ``make clock-arrival`` writes it into the top's constraints, where it is committed.

.. list-table::
   :header-rows: 1

   * - Rate
     - SS
     - TT
     - FF
   * - full
     - 200.5 ps
     - 148.0 ps
     - 118.3 ps
   * - half
     - 202.0 ps
     - 149.0 ps
     - 119.1 ps

A sign-off session takes the figure of the corner that it times. The layout flow times both corners in one session
with one latency, and takes the FF figure, on which hold at the link ports depends. On T42 the link ports meet setup
and hold in every mode and corner at sign-off (run S52). Their slacks were not read apart.

These figures were written from the timing views of the partition of run L2 (commit 562c3df) and were not measured on
P20. T36 was laid out and timed with them. The latency also leaves out the top's own stretch from its link clock pins
to the partition's, one clock buffer and a few microns of wire. At the block's pins the link budgets therefore count
from an edge that much earlier than the registers' mean arrival. That stretch has not been measured on its own.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion is counted at SS from the block's clock pin to the clock pins of the registers, as the Plan chapter states
under Insertion and skew. The block's Liberty views carry this insertion in every arc, so a chip that times the block
through them needs no separate figure.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, limit
     - Skew, limit
     - Insertion, measured
     - Skew, measured
     - Run
   * - ``core_clk``
     - 640 ps
     - 120 ps
     - 622.1 ps
     - 97.6 ps over 80,825 registers
     - O16
   * - ``lnk{p}_clk_full``
     - 380 ps
     - 60 ps
     - 277.0 to 277.2 ps
     - 4.7 ps
     - O16
   * - ``lnk{p}_clk_half``
     - 380 ps
     - 60 ps
     - 278.0 to 278.1 ps
     - 4.7 ps
     - O16

The project's clock tree check times the hierarchy flat at SS, with each partition copy's own extracted wires. O16
measured T42 with P22. The sign-off command's clocks check also holds the core clock's registers on port paths
within 33.9 ps of their mean arrival at every corner: on T42, 3 of 10,300 are not, at TT and FF (run S52).

Resets
------

``core_rst_n``, ``fab_rst_n`` and ``lnk{p}_rst_n`` are asserted asynchronously and may be asserted and released at any
time and in any order. Each is released inside the block through a two-register synchronizer on its own clock, at
each level. A reset must last at least four cycles of the slowest clock that it resets (Interface, Clocks and
resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Released on
     - Clock that must run during the reset
   * - ``core_rst_n``
     - the top's core domain, each partition's core domain, and every port's receive domain
     - ``core_clk``, and each port's receive clock for its receive domain
     - ``core_clk``, and each port's link clock of the selected rate
   * - ``fab_rst_n``
     - the AHB-Lite slave
     - ``fab_clk``
     - ``fab_clk``
   * - ``lnk{p}_rst_n``
     - port p's receive domain, and port p's core side, which it flushes
     - port p's receive clock, and ``core_clk`` for the flush
     - ``lnk{p}_clk_full`` and ``core_clk``

The registers reset synchronously, because ASAP7's scan flop has no asynchronous reset, so each domain's clock must
run while its reset is asserted. Only the reset synchronizers and the receive multiplexers' enable registers reset
asynchronously. The resets and ``lnk{p}_rate_half`` are not timed against a clock. Their paths to the synchronizers
are bounded to two core periods (1,355.94 ps) with no hold relation.

Core reset
~~~~~~~~~~

A core reset holds the write channels and notifications idle and holds every port's receive domain in reset, so
``lnk{p}_credit_ready`` falls on every port. A link adapter must drop its credits whenever ``lnk{p}_credit_ready``
falls.

The banks' side of every write channel must be reset with ``core_rst_n``. A core reset clears the block's record of
outstanding lines, so a bank that acknowledged a line transferred before the reset would pop the entry of a new line,
and a group could then be notified before its data are written. A reset that the bank takes from ``core_rst_n``, or
from a reset that is asserted whenever ``core_rst_n`` is, meets this.

After the release the block clears its segment tables and group rows in at most 300 core cycles, and AHB accesses end
with ERROR until that is done. The drop counters also start from zero. Software then loads the segment tables and
arms the groups again.

Fabric reset
~~~~~~~~~~~~

A fabric reset resets the AHB-Lite slave alone. An access in progress is abandoned, and a write whose transfer to the
core clock had started may or may not take effect. The core side, the ports and the channels carry on.

Link reset
~~~~~~~~~~

``lnk{p}_rst_n`` holds port p's receive domain in reset and returns its multiplexer to the full-rate clock at once. It
is also synchronized into the port's core domain, whose side of the port is flushed while the reset is asserted and
for 16 core cycles after. The other ports, the channels and the counters are not affected, and the port's segment
table keeps its contents. ``lnk{p}_credit_ready`` rises again within 64 receive cycles after the release. The
Interface chapter gives under Resets which stores a link reset may cut.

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

The budgets are the specification's. Every minimum is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget, full
     - Budget, half
   * - link port p, in
     - ``lnk{p}_flit_valid``, ``lnk{p}_flit_head``, ``lnk{p}_flit_data``
     - port p's receive clock (``lnk{p}_clk_full_io``, ``lnk{p}_clk_half_io``)
     - 360 ps
     - 720 ps
   * - link port p, out
     - ``lnk{p}_credit``, ``lnk{p}_credit_ready``, ``lnk{p}_credit_half``
     - port p's receive clock (``lnk{p}_clk_full_io``, ``lnk{p}_clk_half_io``)
     - 320 ps
     - 640 ps
   * - write channel c, out
     - ``wch{c}_valid``, ``wch{c}_addr``, ``wch{c}_group``, ``wch{c}_data``, ``wch{c}_be``
     - ``core_clk``
     - 340 ps
     - 340 ps
   * - write channel c and notifications, in
     - ``wch{c}_ready``, ``wch{c}_ack``, ``ntf_ready``
     - ``core_clk``
     - 305 ps
     - 305 ps
   * - notifications, out
     - ``ntf_valid``, ``ntf_group``
     - ``core_clk``
     - 270 ps
     - 270 ps
   * - AHB-Lite, in
     - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``,
       ``ahb_hready``, ``ahb_hwdata``
     - ``fab_clk``
     - 680 ps
     - 680 ps
   * - AHB-Lite, out
     - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``fab_clk``
     - 625 ps
     - 625 ps
   * - scan, in
     - ``scan_in``
     - ``core_clk``, under a bound of 3 ns
     - 300 ps
     - 300 ps
   * - scan, out
     - ``scan_out``
     - ``core_clk``, under a bound of 3 ns
     - 400 ps
     - 400 ps

A budget is the time that the chip takes outside the block. For an input it is the latest arrival at the pin after
the clock edge, and for an output the time that the chip needs from the pin to the next capturing edge. The edge is
the mean arrival of the port's clock at the block's registers, which the plain constraints of each mode give as the
clock pin of the register nearest that mean (see Hand-off views). The link ports count from their virtual clocks
instead (see Link clock arrival). With a minimum of 0, an input must not change before that edge, and an output does
not change before it. The block is timed with a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.

In operation the scan ports carry nothing that is used, since ``scan_en`` is 0. Their budgets are set, but a bound
of 3 ns from every ``scan_in`` and to every ``scan_out`` overrides them, because a chain may start or end on a
register of another clock. In shift mode every data port, the scan ports included, has 3 ns in and out against
``scan_clk``. ``lnk{p}_rst_n``, ``lnk{p}_rate_half`` and the other resets are asynchronous and not timed against a
clock, and ``test_mode`` and ``scan_en`` are held constant in every mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst setup slack
     - Run
   * - ``ntf_ready``, full and half, SS
     - +4.2 ps
     - S52
   * - every other port, every mode and corner
     - met
     - S52

On T42 ``ntf_ready``'s worst setup path in the sign-off report runs into the counters' queue rows
(``u_cmpl.g_bank[1].u_bank.queue_row[8]``), +4.2 ps at SS in full and half mode, so the 305 ps budget of
``ntf_ready`` holds with that margin. Its hold is the top's worst, +1.4 ps at FF in shift mode and +4.6 ps at FF in
operation, at ``u_cmpl.g_bank[7].u_bank.queue_row[5]`` (run S52). These paths have a window of some 15 ps between
hold at FF and setup at SS, since the queue rows are clocked late at FF and early at SS against the reference
register (record "Hold at ntf_ready into the counters' queue rows"). The slacks of single ports were not read apart.

Timed flat (run O16), T42 misses setup at SS by 20.4 ps in every mode, on ``core_rst_n`` into ``u_port3``'s
receive reset synchronizer (see Known limitations); the other paths meet setup, by 8.4 ps at the least out of the
partitions. Hold reads +7.6 ps at FF in full and half mode. In shift mode hold reads -8.6 ps at FF at
``lnk1_credit_ready``, against the project's own choice of the scan clock's reference register, 47 ps later than
sign-off's, which reads +38.3 ps there.

Pins and layers
---------------

Each level's pin order is committed with the design. The floorplan script writes it once, with the outline, and places
every pin from it in each build. ``make check-pin-order-rsl_top`` and ``make check-pin-order-rsl_port``, which run in
``make test``, read the routed DEF and fail any pin that lies off its ordered point, edge or layer, and any pin that
the order lacks. Both pass on P22 and T42 (run O16). The top orders 7,438 pins and the partition 1,348. Positions are
in um from the lower left corner, and the LEF gives each pin's shape.

The top
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Position
     - Layers
     - Order
   * - north
     - link port p, above partition p
     - x 29.676 to 79.884 (p = 0), 133.932 to 184.140 (1), 238.188 to 288.396 (2), 342.444 to 392.652 (3)
     - M5
     - from west to east, ``lnk{p}_flit_data[0]`` to ``[255]``, ``lnk{p}_flit_valid``, ``lnk{p}_flit_head``,
       ``lnk{p}_rst_n``, ``lnk{p}_rate_half``, ``lnk{p}_clk_full``, ``lnk{p}_clk_half``, ``lnk{p}_credit``,
       ``lnk{p}_credit_ready``, ``lnk{p}_credit_half``, ``lnk{p}_flit_data[256]`` to ``[511]``
   * - south
     - write channel c, in slot c from west to east
     - x 54.333 to 98.192 (c = 0), then slots of about 46 um, to 376.029 to 419.920 (7)
     - M3, M5, M7 in turn
     - from west to east, bytes 0 to 31, then ``wch{c}_valid``, ``wch{c}_ready``, ``wch{c}_ack``, ``wch{c}_addr``,
       ``wch{c}_group``, then bytes 32 to 63, each byte as its eight ``wch{c}_data`` bits followed by its
       ``wch{c}_be`` bit
   * - west
     - notifications, AHB-Lite, fabric clock and reset, scan and test, core clock and reset
     - y 80.940 to 128.848, between the counter banks and the partitions
     - M4, M6 in turn
     - from south to north, ``ntf_valid``, ``ntf_group``, ``ntf_ready``, ``ahb_hsel``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hready``, ``ahb_haddr``, ``ahb_hwdata``,
       ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``fab_rst_n``, ``fab_clk``, ``scan_in``, ``scan_out``,
       ``scan_en``, ``test_mode``, ``scan_clk``, ``core_rst_n``, ``core_clk``
   * - east
     - none
     -
     -
     -

Every bus runs from bit 0 in the order's direction. The link pins lie 96 nm apart on M5, and 192 nm beside a clock
pin, and each stands straight above its partition's pin on the same track. The channel and west pins are spread
evenly over their spans. The supply pins are the M9 straps of ``VDD`` and ``VSS`` (see Power).

The partition
~~~~~~~~~~~~~

The partitions stand in a row along the north edge in R0, with their lower left corners at x 5.184, 109.440, 213.696
and 317.952 um. Each is 99.198 x 196.290 um and has no pins on its east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Position
     - Layers
     - Order
   * - north
     - link port
     - x 24.492 to 74.700
     - M5
     - the top's link order, with ``lnk_`` in place of ``lnk{p}_``
   * - south
     - lines, requests, grants and slots to and from the top
     - x 2.061 to 97.116
     - M3, M5 in turn
     - from west to east, bytes 0 to 31, then ``ln_req_valid``, ``ln_req_bank``, ``ln_valid``, ``ln_grant``,
       ``ln_slot``, ``ln_addr``, ``ln_group``, ``ln_pieces``, then bytes 32 to 63, each byte as its eight ``ln_data``
       bits followed by its ``ln_be`` bit
   * - west
     - scan and test, core clock and reset, configuration
     - y 8.796 to 27.612, below the segment table
     - M4
     - from north to south, ``scan_in``, ``scan_out``, ``scan_clk``, ``test_mode``, ``scan_en``, ``core_rst_n``,
       ``core_clk``, ``cfg_valid``, ``cfg_write``, ``cfg_drop``, ``cfg_done``, ``cfg_index``, ``cfg_wdata``,
       ``cfg_rdata``

The partition's supply pins are its M6 straps, which the top's M7 straps join from above.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Clock routing
     - Supply grid
   * - top
     - M2 to M7
     - M5 to M7
     - rails on M1 and M2, straps on M5 to M9
   * - partition
     - M2 to M6
     - M5 and M6
     - rails on M1 and M2, straps on M5 and M6

Test
----

The block is tested through 128 scan chains, shifted at 100 MHz from ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``scan_clk``
     - in
     - 1
     - shift clock
   * - ``test_mode``
     - in
     - 1
     - 1 clocks every register on the chains from ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the chains and holds every clock gate open
   * - ``scan_in``
     - in
     - 128
     - first register of each chain
   * - ``scan_out``
     - out
     - 128
     - last register of each chain

With ``test_mode`` at 1 a test multiplexer at the root of each clock passes ``scan_clk`` in its place. There is one
for the top's core clock, one for the fabric clock, and in each partition one for the core clock and one behind the
receive multiplexer. ``scan_en`` drives the scan enable of every scan flop and the test enable of every clock gate.
In operation ``test_mode`` and ``scan_en`` must be held at 0. Neither is synchronized, and a change while the block
runs stops or swaps its clocks. Every timed mode holds both by case analysis, so neither is timed against a clock.

Chains
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains
     - Limit
     - Longest chain
     - Run
   * - 0 to 31
     - the top's own, 32 chains
     - 700 registers
     - 608 registers
     - O16 (T42)
   * - 32 + 24p to 55 + 24p
     - partition p's, 24 chains
     - 700 registers
     - 674 registers
     - O16 (P22)

The chains are stitched by location after global placement. The stitch gives each chain the registers of one clock
domain of its level, the core and fabric domains at the top and the core and receive domains in a partition. Each
domain gets at least one chain, and every further chain goes to the domain with the most registers a chain. The split
as first stitched is given in the Plan chapter under Test. The stitch writes each chain's domain, length and end
registers to the level's chain report among the flow's reports, and ``make check-scan-rsl_top`` and
``make check-scan-rsl_port`` trace every chain in the routed layout and give the chains and the longest chain of each
domain in their logs. On T42 the top's fabric chain holds 89 registers. In run O16 the simulated shift passed at both
levels.

ASAP7's scan flop has only an inverting output, and each link runs from one flop's inverting output to the next
flop's scan input, so a chain inverts its data once for each register. The order and polarity of every chain are read
from the routed netlist. A link longer than 20 um, and each scan port, has a buffer of its own. The reset
synchronizers and the receive multiplexers' enable registers are not on the chains, and no chain ends on the first
stage of a synchronizer. No test patterns are delivered.

The block has no lockup latch, because no chain crosses between clock domains or between levels. Each of the top's
32 chains stays in one domain (31 on the core clock, one on the fabric clock), and chains 32 to 127 run from the
top's ``scan_in`` ports straight through a partition to ``scan_out``, with no register of the top between. The scan
chain check below passes on the routed P22 and T42 (run O16).

The project's scan chain check fails any link that crosses between clock domains, or between a level and a
partition's scan pins, without a latch that is transparent while its clock is low and clocked by the launching
register's domain.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its pins are the top's M9 straps, where the chip's bumps
connect.

Supply grid
~~~~~~~~~~~

Each strap layer carries pairs of a ``VDD`` and a ``VSS`` strap at the pitch given.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Strap width
     - Pitch
     - Use
   * - top
     - M1, M2
     - 0.018 um
     - every row
     - rails
   * - top
     - M5
     - 0.12 um
     - 2.7 um
     -
   * - top
     - M6
     - 0.288 um
     - 5.4 um
     -
   * - top
     - M7
     - 0.544 um
     - 10.8 um
     - outside the partitions
   * - top
     - M7
     - 0.544 um
     - 2.16 um
     - over the partitions, joining their M6 supply pins
   * - top
     - M8
     - 1.6 um
     - 5.4 um
     -
   * - top
     - M9
     - 1.6 um
     - 21.6 um
     - supply pins, with a pair over each column of counter memories
   * - partition
     - M1, M2
     - 0.018 um
     - every row
     - rails
   * - partition
     - M5
     - 0.216 um
     - 5.4 um
     -
   * - partition
     - M6
     - 0.544 um
     - 10.8 um
     - supply pins

Over the memories each level adds straps of its own, because the core grid's straps stop at the memories' halo. In
the partition they are M5 straps of 0.12 um at 1.35 um over the memories' M4 supply bars. At the top the counter
memories have M5 straps of 0.12 um at 1.35 um and M6 and M7 straps at 2.16 um, joined up to M8.

IR drop
~~~~~~~

Static IR drop may reach 3% of each rail for the block, counted from ideal sources at the bump points on M9, and the
drop in the chip's bumps and package comes on top. The levels' drops add, so each level holds 1.5%, the top from the
bump points to the partitions' pins and the partition from its M6 supply pins (Plan, Power).

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - ``VDD``
     - ``VSS``
     - Run
   * - partition
     - P22
     - 0.870%
     - 0.827%
     - S45
   * - top
     - T42 on P22
     - 1.2313%
     - 1.347%
     - S52

The figures are the sign-off command's ir check, in run S45 for the partition and in run S52 for the top. The top's
worst drop on both rails is at clock buffers on the west edge, 8.62 mV on VDD at ``clkbuf_leaf_1__03173_`` and
9.43 mV on VSS at ``clkbuf_leaf_5__03173_``. In S52 each partition drew the power of its own run (72.81 mW, run
S45). T42 has the supply grid that the flow draws for the top, as the table under Supply grid gives it.

Memories
~~~~~~~~

The specification counts the memories at these figures, which the sign-off limits of each level carry.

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

The kit's abstract memories give more. Their Liberty reads 321.44 mW for the 44 at full load and 76.49 mW in the idle
window at TT with the activity of P18 and T30 (run O5), and the run record "Top: second pass on the sign-off misses"
gives 12.7 mA for each counter memory (run T16). Neither was read on P20 or T34. Which figure the sign-off command's
IR check takes for a memory is not recorded in the project. None of these is a figure of the chip's own memories. A
chip memory that draws more than the figure that the IR check used takes more of its level's 1.5%.

Standard cells
~~~~~~~~~~~~~~

Standard-cell power is taken on the routed netlists with their extracted wires and clock trees, with the activity of
the workload run, over a full-load window with all four ports at 4 KB stores and the idle window that follows. The
idle figure is limited to 15% of the full-load figure at TT (Plan, Power).

.. list-table::
   :header-rows: 1

   * - Corner
     - Full load
     - Idle
     - Idle over full load
     - Run
   * - TT
     - 301.77 mW
     - 38.86 mW
     - 12.9%
     - O16
   * - SS
     - 248.17 mW
     - 36.41 mW
     - 14.7%
     - O16
   * - FF
     - 388.23 mW
     - 49.66 mW
     - 12.8%
     - O16

O16 was taken on P22 and T42. These figures leave out glitches, the SRAMs, and the links and pads. In the idle window
all nine root gates are closed, the core root gates 18.6 to 21.5 ns after the last flit and the receive ones 1.6 ns
after it. The free core clock of the top keeps running the synchronizers, the acknowledgment inputs, the outstanding
FIFOs and the completion logic. The split of the idle figure by level was not taken on T42, and the run record "Idle
power by level, domain and class" gives it for P18 and T30. The sign-off command reads 72.81 mW for the partition
with the workload's activity at TT (run S45), and 436.9 mW for the top with its four partitions (run S52).

Hand-off views
--------------

``make views`` writes each level's views from its finished database into ``build/views/rsl_top`` and
``build/views/rsl_port``, building the levels and the partition's own views first where they are missing. It ends
with a listing of every file and what it holds. Run V3 wrote them for P22 and T42; the top's are not committed. The
partition's committed views are P22's, written by ``make committed-views``, and match the ones rebuilt from P22
(run S45).

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Contents
   * - GDS
     - ``rsl_top.gds``, ``rsl_port.gds``
     - the routed layout, the top's with the partition's merged in (its via cells renamed with the prefix
       ``rsl_port_``) and each memory as an empty cell
   * - LEF
     - ``rsl_top.lef``, ``rsl_port.lef``
     - the abstract, with signal and supply pins and every layer that the level uses obstructed over its outline
   * - Liberty
     - ``LEVEL_MODE_CORNER.lib``, and ``rsl_port_CORNER.lib``
     - a timing model for each mode and corner
   * - netlist
     - ``LEVEL.v``, ``LEVEL_physical.v``
     - the routed netlist with its scan chains, of logic cells alone, and with fill, taps, decaps and supply
       connections
   * - SPEF
     - ``LEVEL.spef``
     - the routed level's extracted wires
   * - SDC
     - ``rsl_top_MODE_CORNER.sdc``, ``rsl_port_MODE.sdc``
     - the constraints of each mode, written out plain

The modes are ``full``, ``half`` and ``shift``, and the corners ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT,
0.7 V, 25 C) and ``fast`` (FF, 0.77 V, 0 C). Setup is signed off at SS with 5% OCV, and hold at SS and FF.

Liberty
~~~~~~~

The top's Liberty is written in one session for each mode and corner, from the routed database and its extracted
wires, with every real clock propagated. It reads the kit's cells of the corner, the counter memories' Liberty and
the partition's Liberty of the same mode and corner. Its constraints leave out the input drivers, which the model
would otherwise count into every arc. The arcs therefore hold the block's clock insertion and inside delay, and a
chip that times the block through them meets those directly, without the port budgets.

A chip reads ``rsl_top_full_CORNER.lib`` for ports at full rate, ``rsl_top_half_CORNER.lib`` for ports at half rate
and ``rsl_top_shift_CORNER.lib`` in test. Where a mode's timing equals an earlier mode's at every corner, only the
earlier mode's files are kept, and ``liberty.txt`` names the mode that stands in. Each port's rate is chosen alone,
so a chip whose ports run at different rates times each rate's mode for the ports at that rate.

The partition's views hold one file for each mode and corner, and ``rsl_port_CORNER.lib``, which joins the arcs of
operation at both rates with the scan clock's arcs of shift mode. The top's layout and sign-off read the joined view
in every mode, because the sign-off configuration takes one Liberty a corner for a block. The views of each mode are
needed only to time the top's netlist with the partitions as macros.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

``LEVEL.v`` is the netlist for timing and ``LEVEL_physical.v`` the one for LVS and supply analysis. The partition's
netlist and SPEF serve each of its four copies, ``u_port0`` to ``u_port3``. Each level has one SPEF, from the kit's
one set of extraction rules, and it serves SS, TT and FF alike.

To time the block flat, each partition copy takes the partition's SPEF and the partition's own exceptions beside the
top's constraints, which hold none of them. These are the partition's crossings, the stop of the other rate at each
multiplexer's joining gate and the 10% derate of its memories. The project's flat timing does this, one corner a
session (run O16). On T42 flat setup at SS reads -20.4 ps into the partitions, on ``core_rst_n`` into ``u_port3``'s
receive reset synchronizer, where the partition's view reads +46.8 ps, and +8.4 ps out of them, on the line
broadcast into the channels' slot registers (+11.2 ps through the views). Hold in shift mode at FF reads -8.6 ps
flat and -8.8 ps through the views, at ``lnk1_credit_ready`` (see Known limitations).

Constraints
~~~~~~~~~~~

Each mode's constraints are written out plain from the project's constraints. Every selection is written as the
objects that it selected, and every budget that counts from a clock's mean arrival names as its reference pin the
register clock pin of the routed layout nearest that mean at every corner. Each exception is preceded by the comment
that gives its reason. The partition's constraints give one file a mode. The top's take the link clocks' arrival of
the corner (see Link clock arrival), so they are written one a corner.

.. list-table::
   :header-rows: 1

   * - Exception at the top
     - Modes
     - Reason
   * - ``test_mode`` and ``scan_en`` held at 0
     - full, half
     - operation
   * - ``test_mode`` and ``scan_en`` held at 1
     - shift
     - every register on the scan clock, with the chains shifting
   * - ``lnk{p}_clk_full`` and ``lnk{p}_clk_half``, with their virtual clocks, physically exclusive
     - full, half
     - the two rates of a port meet only behind the partition's glitch-free multiplexer, which passes one of them,
       and the partition's view cannot show which
   * - ``scan_clk`` physically exclusive with every other clock
     - full, half
     - the partition's views carry the scan clock's arcs of shift mode, and in operation the scan clock stops at the
       test multiplexers
   * - paths between ``scan_clk`` and ``core_clk`` or a link clock bounded to 10 ns, with no hold relation
     - shift
     - the partitions' test multiplexers put the scan clock in those clocks' place, which views written for operation
       cannot show
   * - paths between ``fab_clk`` and ``core_clk`` bounded to 677.97 ps, with no hold relation
     - every mode
     - the register access handshake passes synchronizers, and its address, data and read data are held stable while
       the synchronized request or acknowledgment is up, so the bound keeps the skew between bits below the core period
   * - paths from the resets and ``lnk{p}_rate_half`` bounded to 1,355.94 ps, with no hold relation
     - every mode
     - they enter through synchronizers, which need only a bounded skew between their destinations
   * - paths from ``scan_in`` and to ``scan_out`` bounded to 3 ns, with no hold relation
     - full, half
     - with ``scan_en`` at 0 they carry nothing that is used, and shift mode times them

Every mode derates delays by 5% either way for on-chip variation. The counter memories have a typical view only, and
their cell delays are derated by 10% either way. The partition's files add, in ``full`` and ``half``, the stop of the
other rate at the multiplexer's joining gate, and in ``shift`` a bound of one link period, with no hold relation, on
the paths from the multiplexer's enable registers to the synchronizers on the scan clock. Its crossings between the
core and receive clocks are bounded to the faster clock's period, with no hold relation. The constraints also hold a
layout mode, which times both rates at once and which the views leave out.

Memory views
~~~~~~~~~~~~

The SRAMs are the kit's abstract memories, with a LEF and a typical-only Liberty but no layout. The GDS holds each as
an empty cell of its name, to be replaced by the chip's memory of the same outline and pins. Every timing figure
through an SRAM is therefore an estimate.

Changes after hand-off
----------------------

A logic change after hand-off is made on the routed partition as a functional ECO, not by a new layout. The changed
module is synthesized as before, only the cells of the changed logic are placed, only the nets whose pins changed are
routed again, and the new netlist is proved equal to the changed RTL. The outline, pins and supply grid stay as they
are, so the partition's LEF does not change, but its GDS, netlists, parasitics and Liberty views must be taken again.
A change that adds or removes registers needs a new layout of the partition. The top has no functional ECO procedure
yet. Both levels end with a routed repair on extracted wires, and the top's flow ends with a timing ECO that takes
out hold cells which setup paths cannot afford, makes the shift-mode hold pass again on the routed SPEF, puts a
buffer half way on each branch of the test and scan enables longer than 70 um, and repairs again (Plan chapter,
Changes after routing). Its last patch swaps the scan trunk's wait buffer for a hold buffer and routes the buffer's two nets again (run record
"Shift-mode hold at the link inputs").

Known limitations
-----------------

The block is not signed off. The partition P22 passed the sign-off command's whole run (run S45, SIGNOFF PASS over
29 checks, setup +5.3 ps, hold +1.7 ps), and these items bear on the integration of the top.

- The top is not signed off, and release 1.0 waits for it. T42 fails the sign-off command's port skew on the core
  clock at TT and FF: 3 of the 10,300 registers on port paths lie up to 41.6 ps from the mean arrival, against
  33.9 ps, the worst ``u_cmpl.g_bank[1].u_bank.queue_row[8]`` (run S52). All other checks of the whole run pass.
- Flat timing of T42 (run O16) misses setup at SS by 20.4 ps on ``core_rst_n`` into ``u_port3``'s receive reset
  synchronizer, against the two core periods that the top's constraints give asynchronous inputs: 906 ps in the top
  and 496 ps in the partition, which gives the same two periods from its own pin. Sign-off, through the partition's
  view, times ``core_rst_n`` at the partition only against the core clock. Until the two levels' bounds are split,
  the chip should count on up to 1.4 ns at SS from ``core_rst_n`` to the last receive reset synchronizer.
- Flat timing of T42 reads shift-mode hold at FF of -8.6 ps at ``lnk1_credit_ready``, whose output delay counts from
  the scan clock's mean arrival. The project's script takes a reference register 47 ps later than the one that the
  sign-off command takes, which reads +38.3 ps (run S52).
- The partition's routing step makes its shift-mode hold pass on a fresh extraction that the timer does not read,
  so that pass times the scan clock's tree without wires. Only the top's timing ECO makes the pass again on the
  routed SPEF. Shift-mode hold on P22 is met at sign-off (run S45).
- The receive clock checks pass in every mode and corner on P22, and no phase during a rate switch is narrower than
  the steady phases or 400 ps at any of the 16 points at SS and FF (run O11). The steady phases' width against the
  Interface chapter's 400 ps was not read apart on P22, and the specification does not say where the 400 ps is
  measured or whether duty distortion counts.
- The crossings check does not read the partition view's test_mode condition, so the partitions' core-clock pins
  are listed in full and half mode as crossings taken on their reason.
- The link clocks' arrival in the top's constraints comes from the partition of run L2 (commit 562c3df), was not
  measured on P20, and leaves out the top's stretch from its link clock pins to the partition's (see Link clock
  arrival).
- Through the partition's views, the reset inputs' latency-free bound reads the partition's inner clock insertion
  as slack, so only flat timing shows its real margin (run record "Shift-mode hold at the partitions' boundary"); on
  T42 that margin is -20.4 ps at ``u_port3`` (above).
- The top's views of T42 (run V3) are not committed, so none is checked against a rebuilt copy.
- The memories are the kit's abstract ones, so every timing and power figure through them is an estimate.
