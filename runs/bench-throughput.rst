Testbench: throughput of the partitions
=======================================

Run B1 (the bench's first run on the whole RTL) took 842 flits per 1,000 receive cycles on the lowest port with 4 KB
stores, and 717 with scattered unaligned 128-byte stores, against 1,000. The ports lacked credits in 288 to 550
cycles of 1,000: the core side did not drain the ingress buffer. Probes showed the channels and counters were not the
limit (at most 13 lines outstanding, about 3% of presentations stalled); the partitions requested in only 68% of
cycles on scattered stores.

The write-combining buffer and allocator were reworked in their unit tests and the partition went to 14 entries (the
largest accepted, since it synthesized well under its planned size). Run B2 reached 1,000 on 4 KB stores but 817 on
scattered stores. There an entry closed only when a piece already waited for room, and a closed entry then took about
six cycles to be granted and freed while the stores allocated almost one entry a cycle. Run B3 keeps three entries free
by closing the oldest open entry early, one a cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - workload (4 KB)
     - scattered 128 B
     - scattered 8 B
     - runs passing
   * - B1
     - 842
     - 717
     - 1000
     - 9 of 12
   * - B2
     - 1000
     - 817
     - 1000
     - 11 of 12
   * - B3
     - 1000
     - 1000
     - 1000
     - 12 of 12

B1's fab_reset failure (the first access after a fabric reset lost) was fixed in ``rsl_ahb`` before B2.
