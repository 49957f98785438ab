Sustained rate with 4 KB stores at random offsets
=================================================

Runs B7 to B11. Every run here is of the RTL in simulation: the testbench's sustained run (``+test=sustained``,
``make sustained``) and the sign-off bench's twelve runs (``signoff run --only design,bench``).

The sustained run streams 4,096-byte stores on all four ports at full rate, each to a random segment of eight, a random
line-aligned offset and a random group, with every group armed beforehand, every channel ready and acknowledgments 1
to 16 core cycles after transfer. It measures 30,000 receive cycles from 400 after the first flit and fails when a port
takes fewer flits than receive cycles. Mixes one_bank (ports 0 and 1 on channel 0 alone, a line per two flits each)
and unaligned (the 4 KB stores moved off the line, 65 pieces a store) came with the design review R3.

Fault
-----

B7, the allocation of 66129ca: the sustained run fails on seeds 1, 2 and 3 of 1 to 4 (29,997, 29,952 and 29,977 flits
on the lowest port) and, run on seeds 1 to 96 side by side, on 69 of 96. No store is lost or wrong, and the end checks
pass.

A partition chose, in each cycle, the bank nearest its slot among the banks with an eligible entry. A partition that
kept up with its link often held a single eligible entry, requested its bank whatever the slot, and so took the slot's
bank from a partition that had fallen behind and had a choice; the lost line came back five cycles later at the
earliest. Grants only just covered the lines that the ports bring, and a stretch of extra losses filled a port's 14
entries, stalled its rotate stage and emptied its credits.

Candidate rules
---------------

The candidates were first screened with a cycle model of the allocation in Python, written for this and not kept in
the project (it did not model the write-combining buffer's close rules exactly, and its verdict on unaligned 128-byte
stores proved wrong in B8). Then each went through the sign-off bench and the sustained run.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - Sign-off bench
     - Sustained run
   * - B8
     - every request only to the partition's own slot or to a bank at an odd distance (trial, not committed)
     - scattered fails: unaligned 128-byte stores 954 to 968 flits per 1,000 on the lowest port at seeds 1 to 6
     - not run
   * - B9
     - as B8, and any bank when no such bank holds an eligible entry (trial, not committed)
     - scattered fails: 959 to 976 on the lowest port at seeds 1 to 6
     - not run
   * - B10
     - 7729fa8: B8's restriction only when every eligible entry lies in one bank
     - 12 pass; scattered 1,000 at seeds 1 to 6
     - lines: no port short at seeds 1 to 96; one_bank: 885 on both ports at seed 1 (design review R3-1)
   * - B11
     - 58c4c12: B8's restriction only for a single eligible entry
     - 12 pass, every rate 1,000
     - lines: no port short at seeds 1 to 96; lines, one_bank and unaligned: 1,000 on every carrying port at seeds 1
       to 8

B8 and B9 crowded the choosing partitions onto the four banks at odd distances, which all four share. The unaligned
128-byte stores keep the buffer near full under the room rule and leave few eligible entries at random banks, so the
crowding cost them rate.

Notification latency in the sustained run
-----------------------------------------

The sustained run also reported "no notification of group G within 6 core cycles" on some seeds: 18 of 96 in B7, 23 of
96 in B10 and 16 of 96 in B11, and 4 of the 24 mix runs of B11. Probes on seeds 13 to 17 of B10 (records of every
acknowledgment, counter issue and notification) showed in every case an earlier acknowledgment on the same channel, of
a bank with a backlog, counted at s + 2 or later: the Interface's second kind of contention, which the scoreboard's
model of the counters missed because it served a bank's backlog in arrival order where the design picks among the
channels' heads. The design met the bound in every case examined. Since 4d30440 the scoreboard judges contention by
the Interface's own waiting rule; on it the sustained run passes at seeds 1 to 40 (lines) and every mix at seeds 1 to
4 (run B12).
