Plan
====

Akeley-RSL is hardened in two levels. Four copies of the port partition ``rsl_port`` stand in a row along the north
edge of the top ``rsl_top``, one for each link port. Each partition turns the flits of its link into checked, rotated
and merged 64-byte lines. The top below them takes at most one line a core cycle on each of the eight write channels,
counts the acknowledged pieces of every synchronization group and holds the AHB-Lite slave. What is seen at the ports
and registers is given in the Interface chapter. This chapter gives the structure behind it with its clocking,
floorplan and budgets. Setup is timed at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF.

Levels and memories
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Own cells (first synthesis)
     - Macros
   * - top
     - ``rsl_top``
     - 1
     - 65,394 (planned 35,000)
     - 8 ``fakeregfile_32x46``, two-port (counter banks)
   * - partition
     - ``rsl_port`` (``u_port0`` to ``u_port3``)
     - 4
     - 52,964 (planned 70,000)
     - 8 ``fakeregfile_64x64``, two-clock (ingress), and 1 ``fakeram_256x64`` (segment table)

The block holds 44 macros and about 315,000 placed cells. The partition is hardened once and placed four times. Macros
are used only through ``rsl_ram_64x64_2c``, ``rsl_ram_256x64`` and ``rsl_ram_32x46_2p``, and clock gates, clock
multiplexers and synchronizers only through ``rsl_clkgate``, ``rsl_clkmux_gf``, ``rsl_clkmux_test``, ``rsl_sync2`` and
``rsl_rst_sync``. Every macro read is registered, with the address taken at one edge and the data valid after it. The
segment table's clock-to-output is 218 ps, an estimate from a typical-only model.

The partition parameter ``WCB_ENTRIES`` sets the number of write-combining entries and with them most of the
partition's size. It accepts 3 to 14, and the top never overrides it. The first synthesis at 12 entries gave 48,240
cells, well under the planned 70,000, and it is set to 14, the largest accepted value and the one that the rate of
four ports needs (see Throughput), which gives 52,964 cells. The top's own logic came to 65,394 cells against a plan of 35,000: each channel's two
625-bit line slots with their gates, its 4:1 select and its 32-entry outstanding FIFO, which is built from flip-flops
because memories come only from the three wrappers, take about 5,700 cells a channel, and about 9,700 cells of the
top are inverters beside the only scan flip-flop, whose output is inverted. These figures replace the planned sizes;
nothing was added or removed to reach a size.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name and port)
     - Source
     - Period
     - Relation
     - Setup / hold uncertainty
   * - ``core_clk``
     - chip PLL
     - 677.97 ps
     - reference
     - 20.34 / 8 ps
   * - ``fab_clk``
     - fabric
     - 1250 ps
     - asynchronous
     - 37.5 / 8 ps
   * - ``lnk{p}_clk_full``
     - link adapter p
     - 800 ps
     - asynchronous to every other clock
     - 24 / 8 ps
   * - ``lnk{p}_clk_half``
     - the same PHY source
     - 1600 ps
     - exclusive with ``lnk{p}_clk_full`` behind port p's multiplexer
     - 48 / 8 ps
   * - ``scan_clk``
     - tester
     - 10 ns
     - shift mode only
     - 300 / 8 ps

No clock is divided inside the block. A generated clock takes its master's name with a suffix (``lnk0_clk_full_rx``).
The modes are ``full``, ``half`` and ``shift``, and one layout and one clock tree serve all three.

Receive clock
~~~~~~~~~~~~~

Both link clocks enter a partition in the middle of its north edge and meet in the glitch-free multiplexer
(``rsl_clkmux_gf``). It synchronizes ``lnk_rate_half`` into each input domain, and its cross-coupled enables stop one
input low before the other starts. The enable registers are clocked by the raw input clocks and reset by the raw
``lnk_rst_n``. The test multiplexer (``rsl_clkmux_test``) follows and passes ``scan_clk`` while ``test_mode`` is 1. Its
output is the ungated receive clock ``rx_clk``. A root gate on ``rx_clk`` gives ``rx_gclk``, which clocks the write
side of the ingress buffer.

The capture of valid and head, the credit logic, the read-pointer synchronizer and the root-gate enable run on
``rx_clk``. The 512 captured data bits sit behind byte-group gates on ``rx_clk``, enabled by ``lnk_flit_valid``
straight from the pin, so a flit in the first cycle after a long idle is captured. The captured valid opens the root
gate for the edge that writes the ingress buffer.

Core clock
~~~~~~~~~~

``core_clk`` enters a partition on its lower west edge and passes the partition's test multiplexer to become
``core_clk_free``. A root gate gives ``core_gclk``, which clocks everything else. Only the reset synchronizer, the
ingress write-pointer synchronizer, the root-gate enable register and the capture of ``cfg_valid`` and its fields use
``core_clk_free``. The root-gate enable is forced on while the domain is in reset, because the synchronous resets need
edges.

At the top, ``core_clk`` passes the top's test multiplexer to a free clock for the synchronizers, the acknowledgment
inputs, the outstanding FIFOs and the completion logic. A root gate feeds the channels' line datapath (request
registers, arbitration, line capture and queues). It is enabled while any request is registered or any queue holds a
line, and forced on in reset. ``fab_clk`` passes its own test multiplexer to the AHB-Lite side.

Modes
~~~~~

Case analysis holds ``test_mode`` and ``scan_en`` at 0 in ``full`` and ``half`` and at 1 in ``shift``. In ``full``
the half-rate clock is stopped from propagating at the output of each glitch-free multiplexer, and in ``half`` the
full-rate clock is stopped there. The multiplexer's enables are left free, so the paths from its enable registers to
its gating cells are timed in both modes. The switch between rates is not a timed mode and is covered by simulation
(see Hazards).

At the top, the receive registers of the link ports lie inside the partitions, which the top sees only through the
partition's timing view. The top's constraints therefore time the link ports against a virtual clock for each port and
rate (``lnk{p}_clk_full_io``, ``lnk{p}_clk_half_io``). Its source latency is the mean receive-clock arrival in the
routed partition, which a script writes to a file from the partition's run.

The partition's timing views are written for each mode and corner, each in a session of its own. The top reads one
view a corner in every mode, because its sign-off configuration takes a single Liberty a corner for a block. That
view holds the arcs of operation (both receive rates) and, on the scan clock pin, the arcs of shift mode, in which the
scan clock passes the test multiplexers and its arcs carry the partition's inner tree. In operation the top keeps the
scan clock apart from the functional clocks, and in shift mode the functional clocks' arcs keep only the bound of the
scan period, so each mode times the arcs of its own clocks. The one view cannot tell the receive rates apart, and the
top keeps them apart by clock groups as before.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion delay is counted at SS from the clock port of the block to the clock pins of the registers, with the
multiplexers and gates on the way. Clock multiplexers, gates and tree buffers are LVT cells, because with RVT cells the
receive chain alone takes 440 to 470 ps. Clock wires run on M5 and above with a non-default rule.

.. list-table::
   :header-rows: 1

   * - Clock path
     - Budget
     - LVT estimate
     - Contents
   * - core, top trunk
     - 220 ps
     -
     - port to the partition pins, buffered along the partition row and balanced over the four pins (about 320 um to
       ``u_port3``)
   * - core, partition
     - 420 ps
     - about 365 ps
     - test multiplexer, root gate, tree, byte-group gates
   * - core, in all
     - 640 ps
     -
     -
   * - receive, front
     - 180 ps
     -
     - glitch-free multiplexer, test multiplexer, root gate
   * - receive, tree
     - 200 ps
     -
     - two buffer levels and the byte-group gates
   * - receive, in all
     - 380 ps
     - 327 to 352 ps
     -

The top's own core registers are delayed to the partitions' mean arrival, so a path between the levels sees only the
spread of the arrivals. The 120 ps of core skew are shared between the trunk's spread over the four partition pins and
the top's branch (up to 60 ps) and the spread inside one partition's core tree (up to 60 ps). The receive tree has 60
ps of skew. It is the same tree at both rates because the multiplexer lies ahead of the root gate.

Units and pipeline
------------------

Partition
~~~~~~~~~

Data flow from north to south. Every interface between core-domain units is valid/ready, and a beat moves at a rising
edge where both are 1.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Stages
     - Function
   * - ``rsl_rx_clk``
     - receive
     - \-
     - receive clock chain
   * - ``rsl_rx_capture``
     - ``rx_clk``
     - 1
     - captures ``lnk_flit_*``, returns credits, drives ``lnk_credit_ready`` and ``lnk_credit_half``, enables the
       receive root gate
   * - ``rsl_ingress``
     - ``rx_gclk`` write, ``core_gclk`` read
     - 2
     - 64 x 513 two-clock buffer, with the data in eight 64x64 macros addressed by the buffer pointers, the head bits
       in 64 registers, and Gray pointers crossing through ``rsl_sync2``
   * - ``rsl_parse``
     - core
     - 3
     - decodes the head, reads the segment table, checks bounds and permission, forms the line address, drops a failed
       store with its payload and pulses the drop count
   * - ``rsl_rotate``
     - core
     - 2
     - rotates payload bytes into line pieces with byte enables and carries the residue to the next line
   * - ``rsl_wcb``
     - core
     - 2
     - ``WCB_ENTRIES`` entries of 34 address, 8 group, 512 data, 64 enable and 7 piece-count bits, with per-bank queues
       by address bits 2 to 0
   * - ``rsl_alloc_port``
     - core
     - 2
     - requests one closed entry a cycle, sends its line a cycle later, frees it on its grant
   * - ``rsl_port_cfg``
     - core
     - \-
     - segment-table access from ``cfg_*`` and the drop counter

The bounds check keeps the carry of ``offset + length`` (41 bits), requires offset bits 39 to 28 to be zero, and then
compares with the size. The line address is ``base + offset[39:6]``. A table access from ``cfg_*`` waits for a cycle
without a lookup. After a core reset ``rsl_parse`` clears the 256 entries, one a cycle.

The tail line of an unaligned store is emitted in the first cycle without a payload line, which is either a head
beat's slot or an idle cycle. ``rsl_rotate`` reports ``busy`` while it holds a residue, which keeps the core root gate
open, so the last line of a store never waits for the next store.

``rsl_wcb`` compares each piece's line address and group in stage 1 with every entry and with the piece in stage 2,
and registers a one-hot match. Stage 2 merges through per-byte enables, with the match register replicated per byte
group to bound its fan-out, and byte-group clock gates on the entries' data. A piece merges only into the youngest
held entry of its line address, and only if that entry has the piece's group and is open. Otherwise it takes a free
entry, and with none free the oldest open entry is closed to make one. An entry closes when all 64 bytes are enabled,
at 127 pieces, after 16 core cycles without a merge, or when a free entry is needed, and a closed entry never reopens.
Each entry records at allocation which held entries share its line address, so that entries of one line address are
requested in allocation order.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``rsl_wch`` (``u_wch0`` to ``u_wch7``)
     - core
     - channel c: registers the four requests for bank c, picks from that register the port whose line it took
       longest ago, captures its line into a two-entry queue whose head drives ``wch{c}_*``, keeps a 32-deep FIFO of
       (group, pieces) for the unacknowledged lines and pops it on each acknowledgment
   * - ``rsl_cmpl``
     - core
     - 256 groups in 8 banks by group bits 2 to 0, one ``rsl_ram_32x46_2p`` row a group (count, target, armed, spare)
   * - ``rsl_ahb``
     - fab
     - AHB-Lite slave, single transfers carried to the core side by a four-phase request/acknowledge handshake
   * - ``rsl_cfg_bus``
     - core
     - decodes the register map, holds the SEG_LO staging register, drives the partitions' ``cfg_*`` and the
       counters' access port

Each channel sends its acknowledged (group, pieces) entries to ``rsl_cmpl`` one a cycle from a register, against
credits for a four-entry buffer that the counters keep for each channel; the credits come back registered. No
combinational path spans the 370 um between the channels and the counters. A bank of ``rsl_cmpl`` picks a leader round
robin among the channel buffers that hold an entry for it, takes every buffered entry of the leader's group and sums
their pieces in carry-save form. The sum joins a pending table of up to four (group, sum) entries or adds to the entry
of its group. Each cycle the bank starts one read of its RAM, for an AHB access first and otherwise for the oldest
pending entry, or for the leader's row straight away when the table is empty. In a cycle in which an entry issues the
bank takes no acknowledgment, and the buffered ones are offered again in the next cycle. Taken into the table, they
would return as an entry three cycles later and push the takes of that cycle into the table in turn, which can keep a
busy group three cycles late long after the access that first filled the table. The RAM output is registered through one
multiplexer before the add, and results are forwarded to reads up to two operations behind. An armed group whose count
reaches its target is disarmed in the written row and queued for notification in a three-entry queue a bank, one slot
for each write in flight. An output register picks among the banks round robin. From the acknowledgment pin to
``ntf_valid`` the path is the input register, the FIFO pop, the counters' buffer, arbitration with the RAM read, the
read register with the pieces sum, the add and compare into the notification queue, and the output register: six core
cycles without contention, with none to spare.

The partition-top interface
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction at the partition
     - Width
     - Meaning
   * - ``ln_req_valid``, ``ln_req_bank``
     - out
     - 1, 3
     - request in cycle n for a line of this bank
   * - ``ln_valid``, ``ln_addr``, ``ln_group``, ``ln_data``, ``ln_be``, ``ln_pieces``
     - out
     - 1, 34, 8, 512, 64, 7
     - the requested line, in cycle n+1
   * - ``ln_grant``
     - in
     - 1
     - a channel took this partition's line in the cycle before
   * - ``ln_slot``
     - in
     - 3
     - the partition's slot, (n + 2p) mod 8 in cycle n
   * - ``cfg_valid``, ``cfg_write``, ``cfg_drop``, ``cfg_index``, ``cfg_wdata``
     - in
     - 1, 1, 1, 8, 64
     - one table or drop-counter access, ``cfg_valid`` a one-cycle pulse
   * - ``cfg_done``, ``cfg_rdata``
     - out
     - 1, 64
     - end of the access, read data valid with the pulse

All of these are on the core clock and registered on both sides, and no combinational path crosses the boundary.
Every output comes from a register bank at the partition's south edge, and ``ln_slot`` and ``ln_grant`` come from
registers at the top.

``cfg_wdata`` and ``cfg_rdata`` carry SEG_HI in bits 63:32 and SEG_LO in bits 31:0. With ``cfg_drop``,
``cfg_rdata[31:0]`` holds the drop counter, and a write clears it whatever ``cfg_wdata`` holds.

Each channel registers the four requests for its bank at the end of cycle n, arbitrates in n+1 from that local
register and captures the winner's line at the end of n+1 if its queue has a free slot. Each channel registers its
own grant bits at the end of n+1, the top ORs the eight channels' registered bits on the way to each partition, and the
partition registers the result again, so the outcome of request n is known at the start of n+3. The partition goes on
requesting other entries meanwhile. It never requests an entry whose outcome is pending, frees an entry only on its
grant, and requests a lost entry again in cycle n+5 at the earliest. An entry may be requested only when no older entry
of the same line address is still held.

The partition chooses the request of cycle n in cycle n-1, by that cycle's slot k, among the entries that were eligible
in cycle n-2, less the entry it chose then. It requests the bank nearest k upwards (k, k+1 and so on, modulo 8) that
holds one of them, and within that bank its oldest eligible entry. When they are one entry, no bank held two
eligible entries in cycle n-2 and at least three entries of the buffer were free in cycle n-2, it requests that
entry's bank only if the bank is k or lies at an odd distance from k; k+2, k+4 and k+6 are the other partitions'
slots. The top's slot counters run on the free core clock from the core
reset, at 2p in the first cycle after it, and each partition keeps a copy loaded with ``ln_slot`` plus one, so that the
copy equals ``ln_slot`` in every cycle. The partition's gated core clock runs while it holds an entry.

Timing budget
~~~~~~~~~~~~~

The partition's own port budgets follow from the top's. The link inputs and credit outputs get the top's budgets plus
40 ps for the top's wiring (400 and 360 ps at full rate, 760 and 680 ps at half rate). The line outputs leave 500 ps
outside the partition, for the top's wire, select and queue. The grant, slot and configuration inputs arrive up to
480 ps after the clock, since the grant's OR and the configuration registers sit across the top, and each is
registered at once inside the partition. They arrive no earlier than 25 ps after the clock, because each leaves a
register of the top and a scan flop's clock-to-output delay alone is 34 ps at FF. Without that floor, the capture
registers of these inputs, whose clock at FF comes up to 33 ps after the partition's mean arrival while at SS it
comes before it, left a hold window that no buffer could fill without breaking setup (run P4). The configuration
outputs leave 400 ps outside.

In shift mode the credit outputs must hold until 20 ps after the partition's mean arrival of the scan clock. Their
registers take the scan clock through the receive tree, ahead of the core registers, and the top times these
outputs against its own registers, which came up to 19 ps later than the partition's mean at SS (run L1).

The launch and capture clock paths of a path between the levels are each 640 ps long and share only the port and the
first trunk stage, about 90 ps, so about 1,100 ps of clock path are not common. The time left to a path's nominal
delay is then

   (677.97 - 20.34 - 0.05 x 1,100) / 1.05 = 574 ps

after the setup uncertainty, the clock paths' OCV and the 5% late derate of the data path. The two paths of cycle n+1
fit within it.

.. list-table::
   :header-rows: 1

   * - Path
     - Launch
     - Wire
     - Arbitration
     - Select fan-out
     - 4:1 select
     - Queue multiplexer
     - Setup
     - Total
     - Slack
   * - channel request register to queue
     - 110
     - \-
     - 120
     - 150
     - 90
     - 40
     - 20
     - 530 ps
     - 44 ps
   * - partition line register to queue
     - 150
     - 250
     - \-
     - \-
     - 90
     - 40
     - 20
     - 550 ps
     - 24 ps

The line path's wire is the longest run from a partition's south edge to a channel's select, about 463 um from
``u_port0`` to channel 7, taken at 250 ps on M4 to M6 with buffers. The request itself and the grant cross in cycles
of their own and take at most 150 + 250 + 20 = 420 ps.

Throughput
----------

A port receives at most one flit a receive cycle, 1.25 G flits/s, and the core side reads at most one flit a core
cycle, 1.475 G flits/s, so the core side has 1.475 / 1.25 - 1 = 18% headroom. A store of k flits yields at most k
pieces, so a port never needs more than 1.25 / 1.475 = 0.847 lines a core cycle.

Lost arbitrations eat into the headroom. If four ports each present one line a cycle to uniformly spread banks, a
channel sees no request with probability (7/8)^4 = 0.586, so 8 x 0.414 = 3.31 channels take a line a cycle, 0.83 a
port, which is less than 0.847. Each partition therefore prefers the bank nearest its slot upwards (see The
partition-top interface). The four partitions' first choices differ in every cycle, so ports with lines queued for
several banks do not collide.

A partition that keeps up with its link often holds a single eligible entry and has no choice. If it requested that
entry's bank whatever the slot, it would take the slot's bank from a partition that has fallen behind and has a
choice, just when that partition needs every line. With four ports of 4 KB stores at random line-aligned offsets the
grants then only just match the lines that the ports bring, and a stretch of extra losses fills a port's 14 entries
and stops its credits (run B7). A single entry therefore keeps off the other partitions' slots (see The
partition-top interface). The distance's parity changes every cycle, so such a line waits one cycle at most, and a
partition that falls behind holds two entries or more and chooses freely again. The rule is lifted while fewer than
three entries of the buffer are free, where a cycle of waiting would stall the port. Unaligned scattered 128-byte
stores, which bring 0.847 lines a core cycle and keep few entries eligible, hold the buffer at that threshold most of
the time, so for them a lone entry is mostly requested at once. With 8 entries the waits alone filled the buffer, and
one port missed the rate even with every request granted (run B13). Applying it to every entry of one bank instead held two ports that write to one bank to three lines in
eight cycles each, below the 0.42 a cycle that such a port brings (design review R3-1), and reserving the slots
against every request, choices included, crowded the choosing partitions onto the four banks at odd distances, so
that unaligned 128-byte stores lost rate (runs B8 and B9).

The lost contests that remain must also fall evenly on the ports, because a port that loses more than its share runs
its ingress buffer dry. A channel therefore takes the line of the port whose last line it took longest ago, so two
ports that meet on it take turns. With round robin from the last winner, the port after a third port's grant won every
meeting that followed that grant, and with two groups in one counter bank port 3 fell to 928 flits per 1,000 receive
cycles (run B4).

With scattered 8-byte stores, each a head and one payload flit, a port opens 0.625 / 1.475 = 0.42 entries a core
cycle. An entry is held about 20 cycles, 16 without a merge before it closes and then its request and grant, so about
8.5 entries are in use. With 7 or fewer one port alone loses rate (Design review, DR-11). Four ports at once need
14: with fewer, four ports of unaligned scattered 128-byte stores or of 4 KB stores from unaligned offsets, or ports
that mix these with line-aligned 4 KB stores, miss the rate (Design review, R4-2 and R5-2).

Unaligned scattered 128-byte stores open almost one entry a core cycle, and of the three lines that each touches,
two are never filled. If an entry closed only when a piece already waited for room, each would then spend about six
cycles in its request and grant while the port stalled. The buffer therefore closes its oldest open entry, one a cycle, whenever fewer than three entries are free.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a tall rectangle, about twice as high as it is wide. Its core area is (cell area + macro area +
taps) / 0.63. The nine macros take 2,575 um2 (eight of 8.36 x 28.0 um and one of 16.72 x 42.0 um). The cells are
estimated at 9,800 um2, about 14,700 scan registers at 0.36 um2 (see Test) and 55,000 other cells at about 0.08 um2,
and the taps at about 1% of the core. That gives about 20,000 um2, so the first outline is 100 x 200 um. The outline
is set again from the first synthesis.

The link pins and the two receive clocks lie in the middle of the north edge on M5, with the capture registers in a
band below them. The eight ingress macros stand in two columns of four along the west and east edges below that band,
with their pins facing the centre (the west column mirrored), each flush with the edge or at most 10 um from it. A
column of four is 112 um high. The segment table stands against the west edge below the west column. Parse, rotate
and the write-combining buffer fill the centre downwards. The ``ln_*`` and ``ln_grant`` pins are spread over the width
of the south edge on M3 and M5. The configuration, scan, ``core_clk`` and reset pins lie on the lower west edge. The
partition routes up to M6 and has its supply pins on M6.

Top
~~~

The four partitions stand in a row along the north edge, in R0 orientation and 5 um apart, so the die is 4 x 100 + 3 x
5 um wide plus edge margins, about 425 um. The top region below them is sized by the line broadcast. Every channel can
take a line from every partition, so the four partitions' 626 line wires each, about 2,500 in all, cross the middle
of the die horizontally on M4 and M6. These layers have 20.8 and 15.6 tracks a um, of which about 23 a um are left
after the power straps and the router's layer adjustment, so the broadcast takes about 110 um. With the row of channel
queues the top region is first taken as 130 um, and the die as about 425 x 330 um.

Each channel's arbiter and 4:1 select sit in the broadcast band above the channel's pin slot, so only the channel's
own 626 bits drop to the south, 8 x 626 wires over 425 um or 12 a um. Selecting in the south row would drop every
broadcast wire to every channel, 20,000 wires or 47 a um, against about 44 usable vertical tracks a um (of 64) on M3, M5
and M7.

The channel queues form a row along the south edge, c = 0 to 7 from west to east, and each channel's pins lie together
in its slot on M3, M5 and M7. ``rsl_cmpl`` and its eight RAMs lie in the south-west, ``rsl_ahb`` in the west, and the
core trunk runs along the partition row. The top routes up to M7. Its grid joins the partitions' M6 straps from M7 and
runs up to M9 for the bump sources.

Each link port reaches its partition's pin through one buffer, in a strip of six rows between the partitions and the
north edge. The strip starts on the first row above the partitions' 1.08 um halo. A link's 521 buffers take 140.9 um
of row under the 50.5 um span of its pins, so six rows hold them at about half density, and the die grows by
2.688 um to 332.544 um. The strip is an exclusive region, and its buffers are fixed and kept with their nets.

The rows run over the whole core and are cut at the 1.08 um halos of the partitions and the memories, so that every
row height of the core has a row. Beside the partitions only the pieces at the core's west edge stay, with their
taps and end caps, and a hard placement blockage covers the rest of them. The gaps between the partitions carry wires
only and have no rows. With rows in the gaps, or at both edges, repair found about seven times as many long wires on
the same placement, blocked or not, and the placement grew by about 3,800 buffers.

The partitions' scan clock pins are driven by a trunk of four fixed buffers of their own, because the partitions'
timing views give the tree builder no insertion delay behind those pins. The top's own scan branch waits two buffers,
so that in shift mode both the link ports' flit inputs and the credit outputs hold at the partitions' receive
registers, which take the scan clock through the trunk and the partitions' own trees (run L3).

Power
-----

Idle standard-cell power must stay at or below 15% of the full-load figure. Root gates cut each partition's core and
receive branches near the root, with their enables registered on the ungated clock and a wake-up within the credit
loop. The core root gate stays open while the ingress buffer holds a flit, a residue or an entry is held, a request is
pending, a configuration access or table clearing is under way, or the domain is in reset. The top's channel datapath
has its own root gate, and byte-group gates sit on the wide registers (capture, entries, queues). The figure is
taken by the project's own script on the final netlist, over a full-load window and a following idle window of the
workload run.

Static IR drop may reach 3% of each rail for the block. The drops of the levels add, so each level holds 1.5%, the
partition from its M6 supply pins and the top from the bump sources to the partitions' pins. The SRAMs are counted at
the figures in the Integration chapter.

SLVT cells make up at most 28% of the cells. Registers are RVT, logic and clock cells LVT, and SLVT is used only
where repair needs it. The project's own script counts them.

Test
----

Registers are swapped to scan flops after the floorplan and stitched by location after global placement. A chain holds
at most 700 registers and lies in one level and one clock domain. The partitions' chains run from the top's scan ports
straight to the partitions' pins and back, with no register of the top between, so no chain crosses between levels or
clock trees and none needs a lockup latch. The project's scan chain check fails any link that crosses between clock
domains or into a partition without one. ASAP7's scan flops have no asynchronous reset, which is why the design's
registers reset synchronously. The reset synchronizers and the clock multiplexers' control registers reset
asynchronously and stay off the chains. No chain ends on the first stage of a synchronizer. ``scan_en`` drives the
test enable of every clock gate.

.. list-table::
   :header-rows: 1

   * - Level
     - Domain
     - Registers (as stitched, run P9)
     - Chains
     - Registers a chain
   * - partition
     - receive
     - 624
     - 1
     - 624
   * - partition
     - core
     - 15,482
     - 23
     - 673 to 674
   * - top
     - core
     - 18,958
     - 31
     - 611 to 612
   * - top
     - fab
     - 89
     - 1
     - 89

The stitch gives each domain at least one chain and every further chain to the domain with the most registers a
chain, so the partition's receive domain, first planned at two chains, has one, because 22 core chains would hold
704 registers each. A link longer than 20 um and every scan port get a buffer.

The partition's core registers are mostly the write-combining entries, about 635 bits each, and the pipeline's
512-bit stages. The top's are mostly the channel queues (two lines each) and outstanding FIFOs (32 x 15 bits each).
The block has 32 + 4 x 24 = 128 chains.

Changes after routing
---------------------

Each level's detailed routing ends with the routed repair, a scripted stage of the flow that works on the routed
database. It repairs the setup and hold misses that remain on extracted wires, in operation with 2 ps in hand, and
routes its own changes incrementally. Hold in shift mode is then repaired with 6 ps in hand, on nets with enough
setup slack in operation. That repair checks setup only in shift mode, so at the top its new cells on paths left with
under 15 ps of setup slack in operation are taken out again, at this and at every earlier shift-mode pass. Cells that were placed before stay locked while the new ones are legalized, and only the
nets of new, moved or resized cells are routed again. Last, where a level sets an SLVT share, SLVT cells with setup
slack to spare take their LVT twins, which changes no wire. The repair runs whenever the level is routed
(``make route-LEVEL``).

A functional ECO changes the logic of a finished level without laying it out again. ``make eco-rsl_port`` takes a
patch to one RTL module (``rsl_port_ECO_PATCH``, by default the test case under ``tests/cases/eco``) and runs these
steps as one stage:

#. The patched RTL is synthesized with the flow's script, constraints and libraries.
#. The changed netlist takes the routed design's scan flops and chains, register by register, so that registers
   pair by name. An unchanged netlist then gives an empty patch. A change that adds or removes a register is
   refused, because the chains could not follow it.
#. The netlist update of the router compares the changed netlist with the finished database. Registers, memories
   and ports pair by name, gate and net names are ignored, cells whose signals are proved in the changed netlist
   stay, the changed registers' fan-in cones come in as new cells, and cells that drive nothing any more go.
#. New and resized cells are legalized while every other cell stays locked.
#. Every net whose pins changed loses its wires. An incremental global route and a detailed route wire them again.
#. The routed repair of operation (not that of shift mode) mends what the patch has slowed, fillers go back into
   the rows and the router's rule check reads the whole layout.
#. The finishing steps write the database, DEF, GDS, netlist and parasitics of a flow variant of their own, copied
   to ``build/rsl_port/eco/final``.

The new netlist must be proved equal to the changed RTL by the same check as the flow's own netlists, and found not
equal to the original RTL. The flow's gate report and the scan chain check are read on the new layout, and its
slack is compared with that of the base layout. The stage exists for the partition only. The partition's timing
views, the flat timing of the hierarchy and the sign-off command still read the base layout, so they must be run
again on the new one before it replaces the old.

Resets
------

Each domain's reset is asserted asynchronously and released through ``rsl_rst_sync`` on its own clock, at each level.
A port's receive domain is held in reset while either ``lnk_rst_n`` or ``core_rst_n`` is asserted, so a core reset
holds every receive domain. The link reset is also synchronized into the port's core domain. While it is asserted and
for 16 core cycles after, the port's core side is flushed. The ingress read pointer is reset, and parse and rotate
drop the store in progress. Lines already in the write-combining buffer are kept.

``lnk_credit_ready`` rises only when the receive side is out of reset and a core-side ready flag, synchronized into
``rx_clk``, is 1 and has been seen at 0 since the receive reset began, so that a stale 1 from before a reset is never
used. The core-side flag is 0 during a core reset, during the flush and while the segment table is cleared.

After a core reset, the partitions clear their segment tables and ``rsl_cmpl`` clears the 32 rows of each bank, and
``rsl_cfg_bus`` answers every access with ERROR until that is done. A core reset also clears the outstanding FIFOs,
so the banks' side of the channels must be reset with ``core_rst_n``. After a fabric reset ``rsl_ahb`` waits until the
synchronized acknowledge is 0 before it starts a request, and the core side serves a request only after it has seen
the request at 0 since its own reset. The Interface chapter gives what each reset does at the ports.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Hazard
     - Answer
   * - Idle gates add to the clock insertion.
     - The root gates are counted in the insertion budgets, and the clock cells are LVT.
   * - The allocator's request-grant loop crosses the partition boundary.
     - The request goes a cycle ahead of its line and is registered at every channel, and the grant is registered on
       both sides. Requests are speculative, and ordering holds through the rules of the partition-top interface.
   * - Each piece's match against every entry drives a 512-bit merge.
     - Match and merge take one stage each, with the registered one-hot match replicated per byte group.
   * - Back-to-back increments of one group meet in the counter RAM.
     - The read-modify-write forwards its result to the next read of the same row, and acknowledgments of one group
       from several channels are summed into one increment, so all four ports can run in one group.
   * - The rate switches live while other ports carry traffic.
     - The adapter stops sending, the receiver stops returning credits, switches the multiplexer and reports the new
       rate on ``lnk_credit_half`` from the new clock, and the ingress pointers keep their state. Both rates are timed
       with the enables free. The testbench checks that no store is lost or repeated, and a bound checker fails any
       phase of the receive clock shorter than the Interface chapter allows.
   * - Requests meet on one address or resource.
     - The Interface chapter gives each outcome under Requests that meet.

Verification
------------

The line protocol between partitions and channels, with presentation, grant, presentation again after a lost
arbitration, acceptance, in-order acknowledgment and the completion count, is the block's ordering rule. It is
model-checked in Murphi before ``rsl_alloc_port``, ``rsl_wch`` and ``rsl_cmpl`` are written. The first model holds the
messages at 2 partitions, 2 channels, 2 groups and 2 entries a partition, and treats a message that a state does not
expect as an error. The second is one completion bank's read-modify-write pipeline cycle by cycle, with its forwarding
and an AHB target write meeting increments, at 2 groups in one bank. Both check ownership, data, order and deadlock,
and each counterexample becomes a testbench case. ``make model`` runs them outside CI.

The Python reference model in ``model/`` follows the Interface chapter. It checks each line write for merge legality
and order, keeps the counts and notifications, and gives the legal final values of every byte. The self-checking
testbench is written from the Interface chapter, not from the RTL, and its sustained workload run gives the throughput
figure and the activity for power.
