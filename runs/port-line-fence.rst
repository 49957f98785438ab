Partition: line-output registers fenced to the south edge
=========================================================

Run P1 placed the partition at 12 entries and missed by -70.9 ps (TNS -254.6 ps) on core_clk, all on ``ln_*`` outputs.
The worst was ``ln_data[489]``: its output register sat at y = 129 um, far from its pin on the south edge, and the
partition's budget leaves only 157 ps inside the block after the 500 ps output delay.

The plan puts the line register bank at the south edge. Run P2 fenced the 630 registers that drive ``ln_*`` into a
6.21 um band along the south edge (``flow/common/port_registers.tcl``, registers found by the nets they drive).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS core (ps)
     - TNS core (ps)
     - Worst path
   * - P1
     - -70.9
     - -254.6
     - line register to ``ln_data[489]``
   * - P2
     - +15.8
     - 0
     - to ``ln_req_valid``

Hold at P2 was -3.0 ps on an ingress RAM's ``wdata_in``, left for the clock-tree stage's repair.
