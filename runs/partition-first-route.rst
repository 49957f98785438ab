Partition: first route
======================

Run P4 took the partition from placement through the clock tree, global and detailed routing to GDS for the first
time, with scan flops swapped in but not yet stitched. The router left no DRC violation and no unrouted net, and
core setup was met (+6.1 ps), but 84 endpoints missed hold at FF, all behind the grant, slot and configuration inputs:

.. code-block:: text

   ln_slot[0] -> u_alloc_port.slot_q[6]   (fast corner)
     clock network delay (propagated)   180.5   reference pin, behind a merge-buffer group gate
     ln_slot[0] (in) ... AND4x1          208.0   data arrival
     u_alloc_port.slot_q[6]/CLK          213.9
     library hold time                     5.5
     slack                               -19.4   (VIOLATED)

The same register's clock comes 21 ps before the reference pin at SS and 33 ps after it at FF, because the two
branches are balanced at one corner and are built of different cells (an extra gate level against two more buffer
levels). With the input budget at 480 ps and a minimum of 0 ps, the setup and hold windows of these ports did not
overlap by enough for a hold buffer at FF, which costs almost twice its delay at SS.

Each of these inputs leaves a register of the top, and a scan flop's clock-to-output delay is at least 34 ps at FF, so
the partition's constraints now give them a minimum delay of 25 ps outside (the plan, partition timing budget). The top
sees the partition's own hold requirement in its timing view either way.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup core (ps)
     - Hold (ps)
     - Router DRC
     - Unrouted nets
   * - P4, input minimum 0 ps
     - +6.1
     - -19.4 (84 endpoints)
     - 0
     - 0
   * - P5, input minimum 25 ps
     - +5.6
     - +5.9
     - 0
     - 0

Not yet done in these runs: scan stitching, and the sign-off command's whole run on the routed partition.
