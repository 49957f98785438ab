Top: clock tree, global route and first detailed route
======================================================

The top was taken through its clock tree, global routing and detailed routing for the first time on the
partition's views from the finished partition (runs T3 to T10). Every run is judged at global route first.

Clock tree
----------

The tree builder takes the partitions' inner insertion delay from their timing views and balances the top's own
registers to it: in T3 the partition pins are reached at 151 to 193 ps and the top's registers at 513 to 576 ps (SS,
late), where the partitions' registers lie at about 330 ps behind their pins. The top's tree is therefore about
550 ps deep, and 5% OCV on it costs each port path of the top about 60 ps at SS, with no common path to credit
between the port's reference register and the capturing register. An input with a minimum delay of 0 then needs
about 60 ps of hold delay at FF. From T5 on the tree's skew is bounded (-max_skew 40, skew 45 ps reported).

Congestion
----------

The first global route (T3) ended with 1,078 tracks of overflow after 30 rounds, almost all horizontal, in the
narrow free rows between the channels' select regions (x near 140, 230, 325 and 375 um, y 50 to 80 um). Those rows
held every buffer that repair added after placement, since legalizing pushes a cell of no region out of the regions.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Result
   * - T3
     - first route: select and queue regions, 2.16 um between channels, broadcast on M4 to M7
     - 1,078
     - setup -166 ps after repair
   * - T4
     - queues fenced alone
     - 5,833
     - the selects crowded into the middle of the die; not kept
   * - T5
     - regions back, 6.48 um between channels, tree skew bounded
     - 4,379
     - not kept
   * - T6
     - broadcast allowed on M2 as well
     - 1,794
     - M6 relieved
   * - T7
     - broadcast band 40 um taller
     - 4,919
     - no gain for 12% more die; not kept
   * - T8
     - buffers of the repairs after placement join the region they stand in (the clock tree's and a global-route
       repair of the top's own), broadcast unrestricted
     - 893
     - setup -180 ps at one clock gate's enable
   * - T9
     - link clocks' arrival of the fast corner in the flow
     - 752
     - the link ports' hold misses gone
   * - T10
     - partition with wider supply straps and buffered scan inputs
     - 1,929
     - detailed routing: 0 violations in 52 s

   * - T11
     - the routed design's last misses repaired from extracted wires after detailed routing (both levels)
     - (as T10)
     - the partition closes (P10); at the top 277 ends still miss, worst -69 ps, on the paths below
   * - T12
     - 20 rows between the partitions and the north edge for buffers of the link ports, which go straight to the
       partitions' pins and so have none (the sign-off's electrical check fails 2,076 ports for it)
     - 11,782, global routing failed
     - the placer filled the new rows with 12,000 cells of the top's own logic, whose wires then ran down the 5 um
       margins beside the partitions; not kept, the ports stay unbuffered (listed)

Run-to-run variation at global route is large (T8 to T10 differ by a factor of two with the same settings), so only
the changes that removed a cause were kept. Detailed routing cleared every run's global overflow.

Timing of T10 and T14
---------------------

In T10 hold was met at both corners (+7.2 ps core, +13.4 ps at the link inputs, +31.8 ps at the credit outputs),
and setup at SS missed on 178 endpoints, all of three kinds:

.. code-block:: text

   u_port*/ln_req_valid -> u_line_gate.u_icg/ENA              -209.2 ps   1 endpoint
   ntf_ready -> u_cmpl.g_bank[*].u_bank.queue_row[*]          -168.3 ps   120
   ntf_ready -> u_cmpl.g_bank[*].u_bank.queue_valid[*]        -135.2 ps   24
   ntf_ready -> u_cmpl.ntf_group[*], last_bank[*], ntf_valid  -100.5 ps   12
   u_port*/ln_data[*] -> u_wch*.g_slice[*].g_slot[*].data[*]   -43.2 ps   21

The channels' root gate is clocked at about 260 ps while the registers that enable it are clocked at about
650 ps, so its enable, an OR over every channel, has about a third of the cycle. ntf_ready reached the counter
banks' notification queues through nine levels of logic and, since it is a top input with a minimum delay of 0,
about 110 ps of hold buffers at SS.

T14 adds the repair on extracted wires after detailed routing (T11) and the RTL of commit 44bddc1. Global routing
ended at 290 tracks of overflow, detailed routing with no violation, and the flow's timing then missed only the
root gate enable, by 7.8 ps; hold was +4.1 ps. The sign-off run on it (S2) gives -5.3 ps over 8 endpoints at
that enable. An enable registered a cycle ahead is the fix, listed in signoff/pending.
