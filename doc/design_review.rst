Design review
=============

Before any design work the plan was read against the requirements in three independent passes, each hunting one kind
of failure: ordinary operation, limits and errors with mode changes, and the budgets. Each pass worked concrete cases
through the plan, recomputed its budgets and kept only faults that it could show. The findings DR-1 to DR-12 came from
that reading. A second reading of the corrected plan found R2-1 to R2-3, which also failed for the plan as written.
A third reading, of a change to the partitions' choice of bank (the plan's partition-top interface and Throughput
sections), given only the requirements, the plan and the Interface chapter, found R3-1 to R3-7. A fourth reading, of
a change that lifted the single-entry rule of that choice unless a refusal had come in the last 31 cycles, found
R4-1 to R4-5 in the same way, with runs of a copy of the testbench, and a fifth, of the rule that replaced the
window, found R5-1 to R5-4. Every fix below is part of the plan and the Interface chapter.

The test names are the testbench's runs. The reference-model tests are the Python tests in ``model/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - All four ports stream 4 KB stores in one group. About 3.3 acknowledgments a cycle reach one counter bank,
       which retires one read-modify-write a cycle, so the outstanding FIFOs fill within about 110 cycles and each
       port drops to about 300 flits per 1,000 receive cycles. Groups 5 and 13, which share a bank, fail the same way.
     - Each channel hands one acknowledgment a cycle to its bank. The bank sums the pieces of all acknowledgments of
       one group in a cycle, keeps up to four pending (group, sum) entries and does one read-modify-write a cycle.
     - workload (all ports in one group, exact final counts), counters (groups 5 and 13: 1,000 flits per 1,000
       receive cycles on every port since the channels take the least recently served port, run B5), the completion
       bank's Murphi model
   * - DR-2
     - serious
     - An unaligned store (offset 0x20, length 100) is the last before an idle phase. Its tail line waited for the
       next head flit, which never comes, so the group stays one piece short and is never notified.
     - The tail line is emitted in the first cycle without a payload line, and the core root gate stays open while a
       residue is held.
     - gating (three line writes and one notification within a fixed bound with the gates allowed to close)
   * - DR-3
     - serious
     - Store X of group 3 fills line L and half of L+1. Store Y of group 4 writes the other half of L+1 and merges
       into X's entry, which carries one group. Group 3 counts 3 of 2 and can be notified before L is written, and
       group 4 is never notified.
     - Pieces merge only on equal line address and group, and entries of one line address leave in allocation
       order.
     - merge, reference-model tests
   * - DR-4
     - serious
     - 200 eight-byte stores to one word of one group, a hit every 2.4 core cycles. The entry never fills or idles
       out, the 7-bit piece count wraps at 128 and the group counts 72 of 200.
     - An entry closes at 127 pieces.
     - merge (one notification, count 200), reference-model tests
   * - DR-5
     - serious
     - After an idle phase the adapter holds 64 credits and sends a head flit at edge 1. The receive root gate's
       enable is registered on the ungated clock, so the first gated edge is edge 2 and the head is lost. Holding the
       gate open while the adapter holds credits would hold it open for ever.
     - Valid, head and the credit logic are captured on the ungated receive clock, the data bits behind byte-group
       gates enabled by ``lnk_flit_valid`` from the pin. The captured valid opens the ingress write gate a cycle before
       the write.
     - gating (a head in the first cycle after the gate closes, the store lands and all 64 credits return), the
       workload's idle window
   * - DR-6
     - serious
     - The bounds check sums ``offset + length`` in 40 bits. Offset 0xFF_FFFF_FFF0 with length 32 wraps to 0x10 and
       passes, the line below the segment is written and the drop counter stays.
     - The sum keeps its carry (41 bits), and offset bits 39 to 28 must be zero.
     - table (the store is dropped, the drop counter rises by one, nothing is written), reference-model tests
   * - DR-7
     - serious
     - A line presented together with its request takes launch 150, wire 190 to 250, arbitration 120, select fan-out
       150, 4:1 select 90, queue multiplexer 40 and setup 20 ps, 760 ps or more against 658 ps before OCV.
     - The request goes a cycle ahead of its line and is registered at every channel. The arbiter works from that
       register (530 ps) and the line path takes 550 ps, against 574 ps after OCV.
     - placed timing of the top at SS with OCV through the partition's timing view, and flat timing, on the paths
       from ``ln_req_*`` and ``ln_*`` to the channel queues
   * - DR-8
     - serious
     - With the channel selects in the south row, each of about 2,500 broadcast wires drops to all eight channels,
       20,000 wires or 47 a um against about 44 vertical tracks a um.
     - Each channel's arbiter and select sit in the broadcast band above its pin slot, and only its own 626 bits drop
       (12 a um).
     - global route of the placed top (overflow count)
   * - DR-9
     - serious
     - With RVT clock cells the receive chain takes glitch-free multiplexer 65, test multiplexer 65, root gate 75, two
       buffer levels 165 and byte-group gate 71 ps, 441 to 467 ps against 380 ps. The partition's core branch takes
       about 490 ps against 420 ps.
     - Clock multiplexers, gates and tree buffers are LVT (327 to 352 ps receive, about 365 ps core), and the receive
       budget is split 180 + 200 ps.
     - partition clock-tree run at SS, insertion and skew of the core clock and both link clocks in full, half and
       shift
   * - DR-10
     - serious
     - Scattered unaligned 128-byte stores on all ports need 0.847 lines a core cycle a port. Presenting to uniformly
       spread banks, the four ports take 3.31 of 8 channels a cycle, 0.83 a port, so each reaches about 97.6% of the
       flit rate with a growing backlog.
     - In cycle n partition p prefers the bank nearest (n + 2p) mod 8, oldest entry first within a bank.
     - scattered (128-byte unaligned stores, ``rx_flits_per_kcycle`` 1000)
   * - DR-11
     - minor
     - Scattered 8-byte stores hold an entry about 20 cycles, so about 8.5 entries are in use. Seven entries give 92%
       of the rate and three give 59%. This is harmless at 12 and serious if sizing lands at 7 or fewer.
     - ``WCB_ENTRIES`` is never set below 8.
     - scattered (8-byte stores at the synthesized ``WCB_ENTRIES``)
   * - DR-12
     - minor
     - A core reset with lines outstanding. Acknowledgments of lines written before the reset pop the FIFO entries of
       new lines, so a group can be notified before its data are written.
     - A core reset clears the outstanding FIFOs, and the banks' side of the channels must be reset with
       ``core_rst_n``. The Interface and Integration chapters state it.
     - core_reset (the bank model reset alongside, no early notification)
   * - R2-1
     - serious
     - Speculative requests write two entries of one line address in the wrong order. Entry E1 loses arbitration,
       entry E2 of the same line wins a cycle later, and E1 is written after E2.
     - An entry is requested only when no older entry of its line address is still held.
     - merge, the partition unit tests, reference-model tests
   * - R2-2
     - serious
     - A store merges into an older entry and is then overwritten by an earlier store. Stores A of group 1, B of group
       2 and C of group 1 write one byte, and C merges into A's entry, so B's value lands last. A merge into an entry
       that lost arbitration fails the same way.
     - A piece merges only into the youngest entry of its line address, and only if that entry has its group and is
       open. A closed entry never reopens.
     - merge, reference-model tests
   * - R2-3
     - serious
     - Every mode held both enables of the glitch-free multiplexer by case analysis, so no mode timed them, and a late
       enable could cut a clock pulse during a live switch.
     - Each mode selects its clock by stopping the other clock's propagation through the multiplexer, so the paths
       from the enables to the gating cells are timed in both modes. The enable registers sit on the raw input
       clocks. A bound checker fails any receive-clock phase under 400 ps in the rate-switch simulation.
     - ``make check-mux-enables`` (both modes time all four enable paths on the placed partition, and the check
       fails with the held enables), rate_switch with the pulse checker; the enables' place in the clock tree is read
       once the tree is built
   * - R3-1
     - serious
     - Ports 0 and 1 write lines of one bank at a 512-byte stride, ports 2 and 3 idle. Under the rule as first
       proposed, a partition whose eligible entries all lay in one bank requested it only at its own slot or at an
       odd distance, so the bank was open to the two ports together in six cycles of eight and each got three lines
       in eight cycles against 0.42 a cycle brought.
     - The rule applies only to a single eligible entry. A partition with two entries or more, in any banks, chooses
       from its slot on.
     - sustained, mix of two ports on one bank
   * - R3-2
     - minor
     - The plan did not say on which clock the slot counters run. Were they on the top's gated line clock, a single
       entry at another partition's slot would wait for a slot that never moves.
     - The plan states that the top's slot counters run on the free core clock from the core reset, their value after
       it, and that a partition's gated clock runs while it holds an entry.
     - gating (tails written after the clock gates have closed)
   * - R3-3
     - serious
     - An open 8-byte line write of group A holds line X when a complete 64-byte store of group B to X arrives. The
       complete line waits for the older one, which closes only by the idle rule, so it is offered about 33 core
       cycles after its last flit, against the 24-cycle bound that claimed to hold whenever no line write of the port
       waited for a channel. A chain of line writes to one address broke the 40-cycle bound of a piece the same way.
     - Both bounds hold when no older line write of the line's address is held.
     - none: a change of the bounds' condition (the merge run's complete lines, which have no such older line write,
       meet 24 cycles, and the gating run's tail meets 40)
   * - R3-4
     - minor
     - The rule's text let the partition choose the entry that it had just chosen again, from the state of the cycle
       before, and left open which cycle's slot it follows.
     - The plan names the choosing cycle, the state it reads, the slot copy, and excludes the entry chosen a cycle
       earlier.
     - the partition unit tests
   * - R3-5
     - minor
     - The rationale claimed that the rule never holds a port below its link's rate from one line a bank for every two
       flits and five open cycles of eight; both parts failed for R3-1's case.
     - The rationale rests on the single entry: it waits one cycle at most, and a partition that falls behind holds
       two entries and chooses freely.
     - sustained
   * - R3-6
     - note
     - Unaligned 4 KB stores bring 65 pieces for 65 flits, the Throughput section's worst case, which the 4 KB runs
       with line-aligned offsets do not cover. The plan said that unaligned 128-byte stores never fill a line, but
       the middle one of their three lines is complete.
     - The plan's sentence is corrected.
     - sustained, mix of unaligned 4 KB stores
   * - R3-7
     - note
     - The Interface uses "due" for lines of several ports on one channel without defining it, so the longest-ago
       order cannot be checked at the pins as written.
     - Open.
     - none
   * - R4-1
     - serious
     - A partition learns of a meeting at a channel only when it loses one. Four ports of 4 KB stores: a partition
       that has fallen behind requests its own slot's bank every cycle, and the channel takes the line of the port
       that it served longest ago, which is the partition that keeps up. That partition is not refused, stays
       outside the window and goes on taking the other partitions' slot banks. At 14 entries the adapters' fewest
       credits fell from 35 to 4, and at 10 to 13 entries 4 KB stores missed the rate (998 and 999 flits per 1,000
       receive cycles) where the single-entry rule had kept it.
     - The window is dropped. The rule is lifted instead while fewer than three entries of the buffer are free.
     - port-rate; sustained, lines and unaligned (fewest credits 41 and 38 at 14 entries)
   * - R4-2
     - serious
     - With four ports at once, 8 to 10 entries miss the rate with unaligned scattered 128-byte stores (860 to 866
       flits per 1,000 receive cycles at 8, 995 to 998 at 10) and with 4 KB stores from unaligned offsets, under
       the single-entry rule and the window alike. The plan's floor of 8 rests on one port's scattered 8-byte
       stores.
     - The plan states that four ports need 14 entries, the value that the design is built with (R5-2).
     - sustained, mixes scattered128 and scattered8 (at 14 entries)
   * - R4-3
     - serious
     - Unaligned 4 KB stores, seed 38: an acknowledgment of group 108 on channel 6, with no other acknowledgment of
       its bank within 40 edges, no other notification and no AHB access, is notified 7 cycles after it. Channel
       6's acknowledgment before it, of bank 0 at s - 1, came after a stretch of one bank-0 acknowledgment an edge
       with two at s - 6 and none at s - 5, which the Interface's "more than k in k edges" test does not count as
       contention. Seen under the single-entry rule and the window alike, so not caused by the change. Probes on
       seeds 35 and 38 showed an acknowledgment held one cycle on its channel behind another bank's wait, which
       moved the later offers on that channel and crowded bank 0 at s and s + 1, with the counters' pending tables
       empty.
     - The Interface's paragraph on when an acknowledgment can wait is restated by the edges at which the
       acknowledgments are offered to their banks; the design is unchanged. The testbench still judges waiting by
       sample edges and fails these two seeds; a model by offer edges was tried and not kept, since the Interface
       leaves a bank's choice among offered groups open and the model's uncertainty grew without bound.
     - sustained, unaligned seeds 35 and 38 (listed misses)
   * - R4-4
     - minor
     - The sustained run covered four ports only with 4 KB stores and two ports on one channel. Four ports of
       scattered 128-byte and 8-byte stores ran only for 1,600 ns in the scattered test.
     - Two four-port mixes of 30,000 receive cycles, scattered 128-byte and scattered 8-byte stores.
     - sustained
   * - R4-5
     - minor
     - The window was stated twice, from two different starting cycles, and a refusal was not defined.
     - Withdrawn with the window. The rule is stated once, in the partition-top interface.
     - none
   * - R5-1
     - serious
     - Ports that carry different kinds of store at 14 entries: ports 0 and 1 unaligned scattered 128-byte stores,
       ports 2 and 3 4 KB stores from unaligned offsets, seed 50. Port 0 takes 29,977 flits in 30,000 receive cycles,
       23 cycles without a credit. Its own slot's bank is lost mostly to partitions that choose freely at distances
       2, 4 and 6 (1,448 of 1,615 losses), not to lone entries. 1 of 83 such runs misses, and 1 of 68 under the
       single-entry rule before c4ef2cf, so the change neither causes nor cures it.
     - Open.
     - none in the project's runs; the review's copy of the testbench sets the kind of store port by port
   * - R5-2
     - minor
     - The plan said that fewer than 11 entries miss the rate with four ports, and gave the floor of 8 twice. With
       ports of mixed kinds 11 entries missed in 8 of 8 runs (979 to 988 flits per 1,000 receive cycles), 12 in 8 of 8
       and 13 in 4 of 16.
     - The floor is given once, in the Throughput section: four ports need 14.
     - none in the project's runs
   * - R5-3
     - serious
     - Ports of mixed kinds at 14 entries: six notifications were launched at s + 7 and one at s + 9 where the
       scoreboard, by the Interface's sample-edge rule, found no contention (about 5 of 288 runs). An earlier
       acknowledgment on the same channel was still uncounted at s + 2.
     - Open. The traces match R4-3's mechanism in outline but were not probed inside the design.
     - none in the project's runs
   * - R5-4
     - note
     - The plan said that a buffer with fewer than three entries free has fallen behind. A port of unaligned
       scattered 128-byte stores that takes every flit is short of room in most cycles (32,602 of 35,400), so for it
       the rule is lifted almost always, at no measured cost to the other ports.
     - The plan says so.
     - none
