Partition at 8 entries with unaligned 128-byte stores
=====================================================

Runs B13 and B14. Both are of the RTL in simulation: the port-rate run (``make port-rate``), one partition alone
with every line request granted, as a channel grants when no other partition requests its bank. The adapter sends a
flit in every receive cycle in which it holds a credit, and the run measures 3,000 receive cycles from 400 after the
first flit. Mix unaligned128 sends 128-byte stores at a random line and byte offset 1 to 63 (three lines a store, the
middle one complete), mix lines 4 KB stores at random line-aligned offsets, and mix scattered8 8-byte stores at
random 8-byte offsets, each to a random segment of four and a random group.

Fault
-----

B13, the allocation of 750a0b0: with ``WCB_ENTRIES`` 8 and mix unaligned128 the port fell short on 8 of 8 seeds.

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Flits in 3,000 receive cycles
     - 2,999
     - 2,991
     - 2,990
     - 2,988
     - 2,985
     - 2,990
     - 2,993
     - 2,990

In the other cycles the adapter held no credit. At 8 entries mixes lines and scattered8 kept the rate (seeds 1 to
4), and at 14 entries all three mixes did. No line write was wrong in any run.

A partition with one eligible entry requested its bank only at its own slot or at an odd distance from it, and
waited a cycle otherwise, whether or not another partition was at its banks. The partition makes at most one request
a core cycle, and unaligned 128-byte stores bring 0.847 lines a core cycle, so each cycle of waiting was a request
that the port needed. At 8 entries the buffer could not absorb them, filled, stalled the rotate stage and emptied
the ingress buffer's credits.

Fix
---

The first fix, 291641e (run B14), applied the rule only in the 31 cycles after a refusal of the partition's own
request became known. It passed every port-rate run, but the plan's review (design review R4-1) showed that a
partition learns of a meeting at a channel only when it loses one: the partition that wins, which the channel's
longest-ago rule favours when a partition has fallen behind and requests its own slot every cycle, stays outside the
window and goes on taking the other partitions' slot banks. With four ports the adapters' fewest credits fell from
35 to 4 at 14 entries, and 4 KB stores missed the rate at 10 to 13 entries.

c4ef2cf (run B15) lifts the rule instead while fewer than three entries of the buffer are free, the flag by which the
buffer already closes its oldest open entry early. A partition short of room has fallen behind, and each cycle that it
waited would stall it.

.. list-table::
   :header-rows: 1

   * - Run
     - Allocation
     - port-rate (one partition, every request granted)
     - Sustained run (four ports)
   * - B13
     - 750a0b0
     - entries 8, unaligned128: 2,985 to 2,999 flits at seeds 1 to 8; the other mixes and 14 entries 3,000
     - lines, one_bank and unaligned pass at seeds 1 to 4 (B12)
   * - B14
     - 291641e, the refusal window (superseded)
     - 168 of 168 pass: entries 8 to 14, three mixes, seeds 1 to 8
     - at 14 entries every mix passes, fewest credits 5 (lines, 60 seeds) and 4 (unaligned, 44 seeds); at 12 entries
       lines fail 4 of 12 seeds (998 and 999 flits per 1,000 receive cycles)
   * - B15
     - c4ef2cf, the rule lifted when short of room
     - 168 of 168 pass: entries 8 to 14, three mixes, seeds 1 to 8
     - at 14 entries lines and unaligned pass 12 seeds each, fewest credits 41 and 38; at 12 and 13 entries every
       mix tried passes

The four-port runs at entries other than 14 and the credit counts come from a copy of the testbench made for the
plan's review, which sets ``WCB_ENTRIES`` in all four partitions, adds four-port mixes of scattered 128-byte and 8-byte
stores and counts the adapters' fewest credits. The copy is not part of the project. On it, flits per 1,000 receive
cycles on the lowest port, by rule:

.. list-table::
   :header-rows: 1

   * - Entries and mix
     - 750a0b0
     - 291641e
     - c4ef2cf
   * - 14, lines
     - 1,000 at 32 seeds, fewest credits 35
     - 1,000 at 60 seeds, fewest credits 5
     - 1,000 at 12 seeds, fewest credits 41
   * - 14, unaligned
     - 1,000 at 24 seeds, fewest credits 35
     - 1,000 at 44 seeds, fewest credits 4
     - 1,000 at 12 seeds, fewest credits 38
   * - 12, lines
     - 1,000 at 8 seeds
     - 998 to 1,000, 4 of 12 seeds short
     - 1,000 at 12 seeds
   * - 11, lines
     - 1,000 at 4 seeds
     - 999 to 1,000, 2 of 4 short
     - 1,000 at 4 seeds
   * - 10, lines
     - 1,000 at 4 seeds
     - 998 to 1,000, 3 of 4 short
     - 1,000 at 4 seeds
   * - 10, unaligned
     - 998 to 999, 4 of 4 short
     - 998 to 1,000, 3 of 4 short
     - 999 to 1,000, 1 of 4 short
   * - 10, scattered 128-byte
     - 995 to 997, 3 of 3 short
     - 998, 3 of 3 short
     - 996 to 997, 4 of 4 short
   * - 8, scattered 128-byte
     - 860 to 863
     - 865 to 866
     - not run

Below 11 entries four ports miss the rate under every rule tried (design review R4-2), which the port-rate run, with
every request granted, cannot show. The design is built with 14.

Unmet and unchecked
-------------------

- Unaligned seeds 35 and 38 of the sustained run report a notification 7 core cycles after its acknowledgment,
  against the 6-cycle bound, with the allocation of 750a0b0 and of c4ef2cf alike (design review R4-3).
- Neither window length nor room threshold was tuned: 31 cycles and the buffer's existing three-entry flag were the
  first values run.

Layout
------

P22 is the partition's layout of c4ef2cf. The routing step read +4.5 ps of setup and +0.6 ps of hold, but sign-off
read hold -2.7 ps at SS from ``ln_slot[0]`` into ``u_alloc_port.slot_q[0]`` (S41):

.. code-block:: text

   u_wcb.g_entry[8].g_group[1].word[21]$_DFFE_PP_/CLK   0.2809   input delay's reference register
   input external delay                                  0.3059
   u_alloc_port.slot_q[0]$_SDFF_PP0_/D                   0.3497   data arrival time
   u_alloc_port.slot_q[0]$_SDFF_PP0_/CLK                 0.3346
                                                         0.3524   data required time
                                                        -0.0027   slack (VIOLATED)

The register's clock leaf comes 54 ps after the reference register's, and the routing step's repair, which read
+1.1 ps there, added nothing. The partition now has a timing ECO of its own (ab23f63), which puts a buffer in front
of each register input under 5 ps of hold on the routed SPEF that has at least 20 ps of setup, here
``slot_q[0]`` alone.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Setup at SS
     - Hold at SS
   * - S41
     - none
     - passes
     - -2.7 ps, ``slot_q[0]``
   * - S42
     - regular BUFx2, then the routed repair
     - -1.7 ps, ``ln_grant`` into ``grant_q``, whose input buffer the repair made a hold buffer
     - +5.8 ps
   * - S43
     - regular BUFx2, no repair
     - -0.4 ps, ``slot_q[0]``
     - +1.7 ps
   * - S44
     - low-threshold BUFx2, no repair
     - +5.3 ps
     - +1.7 ps

The inputs from the top (``ln_slot``, ``ln_grant``, configuration) arrive between 25 and 480 ps after the reference
register's clock, and sign-off derates both that clock and the register's, so these ends keep only a few
picoseconds each way: at S44 ``slot_q[5]`` has +1.7 ps of hold in shift mode and +2.7 ps in full mode, and
``slot_q[7]`` +5.3 ps of setup.
