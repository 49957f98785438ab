Interface
=========

Akeley-RSL takes remote stores from four link ports, checks each store against its port's segment table, merges the
stores into 64-byte lines and writes the lines onto eight bank write channels. It counts the acknowledged line writes of
each of 256 synchronization groups and sends a notification when an armed group reaches its target. Tables and targets
are loaded over AHB-Lite. This chapter gives what is seen at the ports and in the registers. The plan chapter gives the
internal structure.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``core_clk``
     - 1.475 GHz (677.97 ps)
     - store processing, write channels, counters, notifications
   * - ``fab_clk``
     - 800 MHz, asynchronous
     - AHB-Lite
   * - ``lnk{p}_clk_full``
     - 1.25 GHz, asynchronous to all others
     - link port p at full rate
   * - ``lnk{p}_clk_half``
     - 625 MHz, from the same source as ``lnk{p}_clk_full``
     - link port p at half rate
   * - ``scan_clk``
     - 100 MHz
     - scan shift

Both link clocks of a port run at all times. The port's receive logic runs on one of them, chosen by
``lnk{p}_rate_half``. Every other input and output is sampled or launched on the rising edge of the clock named in the
port tables below.

``core_rst_n``, ``fab_rst_n`` and ``lnk{p}_rst_n`` are active low and asynchronous. Each is asserted at once and
released inside the block in step with its own clock. A reset must last at least four cycles of the slowest clock that
it resets.

Ports
-----

Link port p (p = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lnk{p}_clk_full``, ``lnk{p}_clk_half``
     - in
     - 1
     - \-
     - receive clocks
   * - ``lnk{p}_rst_n``
     - in
     - 1
     - async
     - receive reset of port p
   * - ``lnk{p}_rate_half``
     - in
     - 1
     - async
     - 1 selects the half-rate clock
   * - ``lnk{p}_flit_valid``
     - in
     - 1
     - receive
     - a flit is present
   * - ``lnk{p}_flit_head``
     - in
     - 1
     - receive
     - the flit is a head flit
   * - ``lnk{p}_flit_data``
     - in
     - 512
     - receive
     - flit data
   * - ``lnk{p}_credit``
     - out
     - 1
     - receive
     - one credit returned in this cycle
   * - ``lnk{p}_credit_ready``
     - out
     - 1
     - receive
     - the port can take flits
   * - ``lnk{p}_credit_half``
     - out
     - 1
     - receive
     - the rate at which the port now receives (1 = half)

"Receive" means the rising edge of the link clock that the port runs on, which ``lnk{p}_credit_half`` reports.

Write channel c (c = 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``wch{c}_valid``
     - out
     - 1
     - a line is offered
   * - ``wch{c}_addr``
     - out
     - 34
     - line address (byte address bits 39 to 6); bits 2 to 0 always equal c
   * - ``wch{c}_group``
     - out
     - 8
     - synchronization group of the line
   * - ``wch{c}_data``
     - out
     - 512
     - line data, byte k in bits 8k+7 to 8k
   * - ``wch{c}_be``
     - out
     - 64
     - byte enables, bit k for byte k
   * - ``wch{c}_ready``
     - in
     - 1
     - the bank takes the line
   * - ``wch{c}_ack``
     - in
     - 1
     - one earlier line of this channel is written

All write-channel ports are on ``core_clk``.

Notifications
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ntf_valid``
     - out
     - 1
     - a notification is offered
   * - ``ntf_group``
     - out
     - 8
     - the group that reached its target
   * - ``ntf_ready``
     - in
     - 1
     - the notification is taken

All notification ports are on ``core_clk``.

AHB-Lite
~~~~~~~~

The block is a 32-bit AHB-Lite slave on ``fab_clk`` with the usual ports: ``ahb_hsel``, ``ahb_haddr[31:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hready`` and
``ahb_hwdata[31:0]`` in, and ``ahb_hrdata[31:0]``, ``ahb_hreadyout`` and ``ahb_hresp`` out.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and reset
   * - ``fab_clk``, ``fab_rst_n``
     - in
     - 1
     - fabric clock and reset
   * - ``scan_clk``
     - in
     - 1
     - shift clock
   * - ``test_mode``
     - in
     - 1
     - 1 clocks every register from ``scan_clk``; 0 in operation
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains; 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 128
     - scan chain ends (32 of the top, 24 of each partition)

In operation ``test_mode`` and ``scan_en`` are held at 0.

Link protocol
-------------

Flits and stores
~~~~~~~~~~~~~~~~

A store is a head flit followed by its payload flits. The head flit carries:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - segment
   * - 47:8
     - byte offset in the segment
   * - 60:48
     - length in bytes, 1 to 4096
   * - 68:61
     - group
   * - 511:69
     - not used

A store of length L has ceil(L / 64) payload flits. Byte i of the store is in byte i mod 64 of payload flit i / 64, and
the bytes after the last in the final flit are not used. ``lnk{p}_flit_head`` is 1 on the head flit and 0 on every
payload flit. A payload flit that arrives with no store in progress is discarded. A head flit that arrives while payload
flits are still due is a protocol error: the outcome for that port is not specified until its next receive reset, and
the other ports are not affected.

Credits
~~~~~~~

The adapter may send a flit only while ``lnk{p}_credit_ready`` is 1 and it holds a credit, and every flit takes one
credit. When ``lnk{p}_credit_ready`` rises, the adapter holds no credits, and the port then returns 64 credits, starting
in the cycle after the rise, one in each cycle in which ``lnk{p}_credit`` is 1. From then on, each flit that leaves the
64-flit ingress buffer returns one credit. A flit is taken at a receive edge at which ``lnk{p}_flit_valid`` and
``lnk{p}_credit_ready`` are both 1, and a flit sent while ``lnk{p}_credit_ready`` is 0 is ignored. A credit is returned
in a receive cycle in which ``lnk{p}_credit`` is 1, counted on the clock that ``lnk{p}_credit_half`` reports in that
cycle. When ``lnk{p}_credit_ready`` falls, the adapter drops its credits.

Rate switch
~~~~~~~~~~~

The rate can be changed while the other ports carry traffic, without a reset:

1. The adapter stops sending flits. It may change ``lnk{p}_rate_half`` in the cycle after its last flit.
2. The port stops returning credits as soon as it sees ``lnk{p}_rate_half`` differ from ``lnk{p}_credit_half``, switches
   its receive clock, and sets ``lnk{p}_credit_half`` to the new rate on the new clock. Then it resumes returning
   credits.
3. The adapter resumes sending when ``lnk{p}_credit_half`` equals ``lnk{p}_rate_half``.

Credits held by the adapter stay valid across the switch, and no flit or store is lost or repeated. The receive clock
has no high or low phase shorter than 400 ps during the switch. The assertion of ``lnk{p}_rst_n`` returns the port
to the full-rate clock at once, and the receive clock may then have one shorter phase while the port is in reset. ``lnk{p}_rate_half`` must not change again until
``lnk{p}_credit_half`` has followed. After a receive reset the port runs at the rate that ``lnk{p}_rate_half`` selects,
and ``lnk{p}_credit_half`` reports it before ``lnk{p}_credit_ready`` rises.

Store processing
----------------

Segment check
~~~~~~~~~~~~~

Each port has its own table of 256 segments. Entry s holds a base line address (34 bits), a size in bytes (28 bits), a
write permission bit and a valid bit. A store to segment s with offset o and length L passes if the entry is valid, has
write permission, o is below 2^28 (bits 39 to 28 of o are zero), and o + L, computed without overflow, is at most the
size. A store that fails is dropped whole: none of its bytes are written, its group is not counted, and the port's drop
counter rises by one. A length of 0 or above 4096 also drops the store, together with ceil(L / 64) payload flits, without a table lookup.

Byte i of a store that passes is written to line address base + ((o + i) >> 6) (modulo 2^34), at byte (o + i) mod 64 of
that line.

Pieces and counts
~~~~~~~~~~~~~~~~~

The part of a store that falls in one line is a piece. A store of length L at offset o has
((o + L - 1) >> 6) - (o >> 6) + 1 pieces. When all the line writes that carry a store's pieces are acknowledged, its
group's count has risen by its number of pieces. Software arms a group with the total number of pieces that it expects.

Line writes
~~~~~~~~~~~

The pieces of one port are merged before they are written. A line write carries one line address, one group, the
union of the byte enables of its pieces and, for each enabled byte, the value of the latest store to that byte. Pieces
are merged only if they come from the same port and have the same line address and the same group, and at most 127
pieces make one line write.

Order:

* Line writes to one line address from one port leave in store order, on the channel of that address. A store's value
  for a byte therefore reaches the bank after that of every earlier store of the same port to that byte.
* Between ports the order is free. Two ports that write one byte leave either value.
* Writes to different line addresses may leave in any order.

A line write is open from its first piece until it is closed, and then leaves. A piece merges into the line write last
opened by its port for its line address if that one is still open and has the piece's group. Otherwise it opens a new
line write, so a piece never merges into a line write of its line address that an older store of another group has
already followed. A line write is closed by the first of these rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - The line write closes
   * - Complete
     - with the piece that completes its line (all 64 bytes enabled) or brings it to 127 pieces
   * - Idle
     - after 16 core cycles without a merge into it
   * - Room
     - while fewer than three of the port's ``WCB_ENTRIES`` (14) write-combining entries are free, when it is the
       oldest open line write of the port and no piece merges into it in that cycle

Under the idle rule, counted between the receive edges that take the pieces' last flits and with a free entry for
every piece, pieces up to 16 core cycles apart merge and pieces 18 or more apart do not.

Each line write holds one entry from its first piece until it has been transferred. The room rule closes at most one
line write of a port in each core cycle, always the one opened first, starting two core cycles after the one in which
the port's entry ``WCB_ENTRIES`` - 2 (the twelfth) is taken. Line writes are therefore closed for room in the order in
which they were opened. When that entry is taken with n line writes open, the one opened last stays open for at least n
core cycles more, so a piece of its line and group whose last flit is taken within n - 3 core cycles after the last flit
of the piece that opened it merges into it. The margin allows for the crossing from the receive clock.

A complete line write is offered on its channel within 24 core cycles after the last flit of the piece that completed it
is taken, counted to the edge that launches ``wch{c}_valid``, when its channel is ready, no other line write of the port
waits for a channel, no older line write of its line address is held and no other port's line is due on that channel.
A piece therefore reaches its channel within 40 core cycles after the last flit of its store is taken, when the
channels are ready, no older line write of its line address is held, no other port's line is due on its channel and
the link is then idle. This also holds for the last line of a store that ends in the middle of a line.

Write channels
~~~~~~~~~~~~~~

Channel c carries the lines whose address bits 2 to 0 equal c. A line is transferred at a rising edge of ``core_clk`` at
which ``wch{c}_valid`` and ``wch{c}_ready`` are both 1. Once ``wch{c}_valid`` is 1, it stays 1 and the line stays the
same until the transfer. ``wch{c}_ready`` may be 1 or 0 at any time.

A channel takes at most one line a core cycle. When lines of several ports are due on one channel in the same cycle,
the channel takes the line of the port whose last line on that channel it took longest ago, and the other ports offer
theirs again. After a core reset the order is port 0, 1, 2, 3. Two ports that keep meeting on a channel therefore take
turns there, whatever the other ports do.

For each line transferred, the bank returns exactly one acknowledgment, a cycle in which ``wch{c}_ack`` is 1, in the
order of transfer and at least one cycle after the transfer, so the earliest acknowledgment of a line is sampled at the
edge after the edge that transferred it. Acknowledgments may come in consecutive cycles and in the
cycle of another transfer. At most 32 lines of a channel may be unacknowledged: with 32 outstanding, ``wch{c}_valid``
stays 0. An acknowledgment with no line outstanding is not allowed.

Completion counters and notifications
-------------------------------------

Each group g has a 22-bit count, a 22-bit target and an armed bit. Each acknowledgment adds the line write's piece
count to its group's count, modulo 2^22. When a group is armed and its count is at least its target, the block disarms
the group and offers one notification for it. A notification is offered on ``ntf_valid`` with ``ntf_group`` and stays
unchanged until a rising edge at which ``ntf_ready`` is 1. Notifications of different groups leave in any order.

Without contention, ``ntf_valid`` is launched at one of the 6 rising edges after the edge s that samples the
acknowledgment that brings the count to its target, so it is sampled high at s + 7 at the latest. The groups form 8
banks by group bits 2 to 0. A bank reads its rows once a core cycle, so it counts the acknowledgments of one group in
each cycle, and the counters take the acknowledgments of each channel in the order of that channel. Contention is any of
the following:

* another acknowledgment of the same bank sampled at s or at one of the 6 edges after it,
* an acknowledgment sampled before s, of the same bank or of any bank on the same channel, that is not yet counted at
  edge s + 2,
* another notification offered, or ``ntf_ready`` low, in any cycle from s - 4 to s + 6,
* an AHB access to the group rows in progress in any cycle from s - 4 to s + 6.

Cycle k is the cycle that begins at edge k. The last two reach back before s because acknowledgments that arrive while a
bank's memory is busy with an access or its notifications are held wait in a table and are counted a few cycles later,
ahead of newer ones.

An acknowledgment sampled before s is still waiting at s + 2 only if it met contention itself. An acknowledgment is
offered to its bank at the second edge after the edge that samples it, or at the edge after the one that counts the
acknowledgment before it on its channel, if that is later. While its table is empty and it has no access and no held
notification, a bank counts one group at every edge at which it has an offered acknowledgment not yet counted, and takes
every offered acknowledgment of that group. An acknowledgment of the bank can therefore be waiting at s + 2 only if, for
some k of 1 or more, the k edges before s + 2 offered more than k acknowledgments of that bank, where the
acknowledgments of one group offered at one edge count once. The shortest case is two acknowledgments of the bank with
different groups sampled at s - 1. The second of them is counted at s + 2, so an acknowledgment of that bank sampled at
s, or one that follows it on its channel, is counted a cycle late.

An acknowledgment that waits for its bank also holds back the later acknowledgments on its channel, whatever their
bank, and so moves their offers later. A wait in one bank can therefore make another bank wait although no k edges
sampled more than k of its acknowledgments, because the moved offers leave an edge without one and crowd the edges
after it, or split the acknowledgments of one group sampled at one edge over two edges.

Acknowledgments of one group that arrive in one cycle on several channels are summed into one increment, so counts
stay exact at any rate.

Registers
---------

The block decodes ``ahb_haddr[13:0]``. Only 32-bit accesses (``ahb_hsize`` = 2) at word addresses are allowed.
``ahb_hburst`` and ``ahb_hprot`` are ignored, and each transfer of a burst is handled as a single transfer. Every access
to a register inserts wait states while it is carried to the core clock and back, at most 32 ``fab_clk`` cycles. A
write of GROUP_COUNT or GROUP_TARGET also waits while its bank's notification queue is full, that is, while three
notifications of groups with the same bits 2 to 0 wait behind ``ntf_valid``, counting those that the bank's operations
in flight may add. Its wait is therefore unbounded while the notification sink stalls.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000 + 0x800 p + 8 s
     - SEG_LO(p, s)
     - RW
     - base line address bits 31:0
   * - 0x0004 + 0x800 p + 8 s
     - SEG_HI(p, s)
     - RW
     - [1:0] base bits 33:32, [29:2] size in bytes, [30] write permission, [31] valid
   * - 0x2000 + 8 g
     - GROUP_COUNT(g)
     - RW
     - [21:0] count
   * - 0x2004 + 8 g
     - GROUP_TARGET(g)
     - RW
     - [21:0] target, [31] armed
   * - 0x3000 + 4 p
     - DROP_COUNT(p)
     - RW
     - [31:0] stores dropped by port p; any write clears it

Here p is 0 to 3, s is 0 to 255 and g is 0 to 255. Unused bits read 0 and are ignored on a write.

A write to SEG_LO of any entry is held in one staging register and does not change a table. A write to SEG_HI(p, s)
writes the whole entry s of port p from the written word and the staging register. Software writes SEG_LO and then
SEG_HI of the same entry. A read of SEG_LO or SEG_HI returns that half of the entry as stored.

A write to GROUP_TARGET sets the target and the armed bit, and a write to GROUP_COUNT sets the count. A write of either
that leaves an armed group with its count at or above its target is followed by the group's notification, which is
offered before the write's response unless other notifications are offered or held. The drop counters stop at 2^32 - 1.

An access ends with an ERROR response and has no effect if its address is not in the table, its size is not 32 bits,
its address is not a word address, or the core is in reset or still clearing its tables (see below). ERROR takes the
usual two cycles. IDLE and BUSY transfers get a zero-wait OKAY response.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A piece for a line address and group whose line write is already closed or on its way to a channel
     - The piece starts a new line write, which leaves after the earlier one.
   * - A piece for a line address whose latest line write has another group
     - The piece starts a new line write, which leaves after every earlier one of that address.
   * - An acknowledgment and an AHB write of GROUP_COUNT of the same group
     - An acknowledgment sampled after the write's response is added to the written count. One sampled before the
       write's address phase is overwritten, unless it waited for its bank. Between the two, either can happen.
   * - An acknowledgment and an AHB write of GROUP_TARGET of the same group
     - The acknowledgment is counted, whether it is sampled before, during or after the write.
   * - An AHB read of a group while its acknowledgments arrive
     - The read returns the row as it stood at one core cycle during the access.
   * - Acknowledgments of one group on several channels in one cycle
     - Their pieces are added together. The count is exact.
   * - An AHB access to a segment table and a lookup of the same port in one core cycle
     - The lookup goes first and sees the entry as it was. The AHB access follows in the next cycle.
   * - Lines of several ports for one channel in one cycle
     - The channel takes one each core cycle, of the port whose last line on that channel it took longest ago. The
       others are offered again.
   * - Two ports writing the same byte
     - Either value may reach the bank last.
   * - Notifications of several groups in one cycle
     - They leave one per cycle, in any order.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears every line in the block and every outstanding count, holds ``wch{c}_valid`` and ``ntf_valid`` at 0, and
       holds every receive port in reset (``lnk{p}_credit_ready`` 0). After the release, the block clears all four
       segment tables (every field of every entry 0) and all group rows (count 0, target 0, disarmed) in at most 300
       core cycles, and ``lnk{p}_credit_ready`` stays 0 until at most 64 receive cycles after that. AHB accesses end
       with ERROR until at most 310 core cycles after ``core_rst_n`` rises. The drop counters are cleared. Lines
       transferred before the reset are forgotten, so the banks' side of every channel must be reset with
       ``core_rst_n`` and must not acknowledge them afterwards.
   * - ``fab_rst_n``
     - Resets the AHB-Lite slave. An access in progress is abandoned. A write whose transfer to the core clock had
       started may or may not take effect. Nothing else changes. The first access after the release is handled
       normally.
   * - ``lnk{p}_rst_n``
     - Holds port p in reset: ``lnk{p}_credit_ready`` is 0 and flits are ignored. The flits in the port's ingress buffer
       and the rest of any store in progress are discarded. Lines that the port had already formed are written and
       counted, so a store cut by the reset may be written in part, with correct data and a count that reaches only its
       written pieces. The pieces that are written are the port's earliest, in store order, and each is written whole.
       Only the pieces of the last 96 flits taken before the reset can be discarded, and a head among them that would
       have been dropped may go uncounted. The segment table and drop counter keep their contents. The other ports, the
       channels and the counters are not affected. ``lnk{p}_credit_ready`` rises again within 64 receive cycles after
       ``lnk{p}_rst_n`` rises. A flit in the cycle in which the reset is asserted is lost. When a core reset and a
       receive reset overlap, the later of their two bounds holds.

After any reset, the first flit in the first cycle in which ``lnk{p}_credit_ready`` is 1 and the adapter holds a credit,
and the first AHB access after the release, are handled normally.

Throughput
----------

With every channel ready, acknowledgments returned within 16 core cycles and ``ntf_ready`` high, every port takes one
flit in every receive cycle at full rate, all four ports at once. This holds for stores of 4 KB, for unaligned
scattered stores of 128 bytes, and for scattered stores of 8 bytes, whether the groups are spread or all stores are in
one group.

Test mode
---------

With ``test_mode`` at 1, every register is clocked from ``scan_clk``, and with ``scan_en`` at 1 the chains shift from
``scan_in`` to ``scan_out``. Each chain lies in one level and in one clock domain of operation, and holds at most 700
registers. The reset synchronizers and the receive clock multiplexers' control registers are not on the chains.
