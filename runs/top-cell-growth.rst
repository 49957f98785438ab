Top: cells added by the layout
==============================

The top synthesizes to 64,153 cells besides its four partitions and eight memories, and T19 routed to 99,164. The
layout T23 with the timing ECO (run S10) finishes with 104,963: the layout added 41,435 cells and took out 625 of
the synthesized ones (457 buffers and inverters and 168 other gates). The figures below come
from ``make census-rsl_top`` and ``make census-rsl_port``. The layout before the ECO was counted from the copy that
the ECO stage keeps (``6_final_routed``), with the stage's log, whose removed cells the census classes in that copy.
Every output is in ``excerpts/census-T23.txt``.

Added cells
-----------

.. list-table::
   :header-rows: 1

   * - Purpose
     - Cells
     - RVT
     - LVT
     - SLVT
   * - Clock tree, scan clock trunk included
     - 1,417
     - 0
     - 1,417
     - 0
   * - Scan stitch buffers
     - 134
     - 53
     - 78
     - 3
   * - Link port buffers (the fixed strip)
     - 2,084
     - 2,076
     - 8
     - 0
   * - Other port buffers
     - 5,254
     - 261
     - 3,160
     - 1,833
   * - Repeaters from the design repair
     - 11,728
     - 2,247
     - 3,026
     - 6,455
   * - Rebuffers from setup repair
     - 13,005
     - 2,045
     - 3,148
     - 7,812
   * - Hold cells
     - 7,132
     - 7,037
     - 55
     - 40
   * - Logic rebuilt by setup repair
     - 236
     - 66
     - 121
     - 49
   * - Tie cells
     - 445
     - 445
     - 0
     - 0
   * - Fill, tap and decap (not counted among the cells)
     - 206,755
     -
     -
     -

No added cell fell outside these groups. The broadcast repeaters are most of the repair's buffers. Traced back
through buffers, 9,905 of the repeaters and 8,295 of the rebuffers carry a partition's line outputs (``ln_*``), and
418 repeaters and 1,237 rebuffers carry scan signals. Of the other port buffers, 5,063 sit on the top's functional
outputs and inputs. The added repeaters, rebuffers and port buffers hold 16,100 of the top's 27,477 SLVT cells.

Hold cells
----------

Each hold cell was followed forward through logic to the register, memory, partition and port pins that it reaches,
and back to where its paths start. A cell whose pins are all scan inputs (SI) or scan ports counts as shift mode.
The mode is therefore that of the path, not that of the repair step that placed the cell.

.. list-table::
   :header-rows: 1

   * - Path class
     - Mode
     - Cells
     - Cause
   * - Scan links between the top's flops (``u_wch*`` 2,501, ``u_cmpl`` 221, ``u_cfg_bus`` 19)
     - shift
     - 2,741
     - skew between the leaves of launch and capture, fixed at that cause
   * - ``scan_in`` ports into the chains (32 chains)
     - shift
     - 161
     - shift-mode input budget, fixed at that cause
   * - Partition scan outputs and ``u_ahb`` into the ``scan_out`` ports
     - shift
     - 101
     - shift-mode output budget, fixed at that cause
   * - Cells that reach SI and D pins both
     - both
     - 12
     - not classified
   * - Channel inputs' ready and acknowledgment (``wch*_ready`` 136, ``wch*_ack`` 26, ``ntf_ready`` 27)
     - operation
     - 189
     - skew between launch and capture trees, fixed at that cause
   * - Line broadcast, partitions' ``ln_*`` into the channels (``ln_data`` 1,500, ``ln_be`` 311, ``ln_addr``
       144, the requests 98, the rest 32)
     - operation
     - 2,085
     - between levels, stays
   * - Configuration read data, partitions' ``cfg_rdata`` and ``cfg_done`` into ``u_cfg_bus``
     - operation
     - 665
     - between levels, stays
   * - Register to register inside the top (``u_wch*`` 322, ``u_cfg_bus`` 170, ``u_ahb`` into ``u_cfg_bus`` 103,
       ``u_cmpl`` 60, the rest 15, the grant slot into the partitions among them)
     - operation
     - 670
     - stays
   * - Counter memories' inputs from ``u_cmpl``
     - operation
     - 260
     - the memories' hold times, stays
   * - Output ports (``ahb_hrdata`` 216, ``wch*_group`` 16, ``ahb_hresp`` and ``ahb_hreadyout`` 13)
     - operation
     - 245
     - output budgets, stay
   * - ``ahb_hwdata`` into ``u_ahb``
     - operation
     - 3
     - input budget, stays

Shift mode holds 3,003 of the 7,132 cells. The 2,741 on scan links sit on 1,858 links, and on every one of them the
launching and capturing flops hang from different leaf nets, on 1,606 of them under different clock gates. None of the
6,898 links whose two flops share a leaf needs a hold cell. These cells therefore stand for the skew between leaves in
shift mode, and the fix belongs to the chain order or to the scan tree rather than to more buffers. The partition P17
shows the same pattern: its 3,226 links with hold cells all join flops on different leaves.

.. list-table::
   :header-rows: 1

   * - Top's scan links
     - One leaf
     - One clock gate
     - Two clock gates
   * - With hold cells
     - 0
     - 252
     - 1,606
   * - Without
     - 6,898
     - 2,157
     - 7,975

The channel inputs' ready and acknowledgment paths carry 189 cells, spread over all eight channels (``wch5_ready``
and ``wch7_ready`` 24 each, ``wch0_ready`` 20, the others 7 to 18, each ``wch*_ack`` 1 to 6) and ``ntf_ready``
(27). The capture registers of these inputs sit about 60 ps after the clock's mean arrival at FF but ahead of it at
SS. The input's hold budget of 0 ps therefore needs hold delay at FF, which costs about twice as much delay at SS,
where these paths miss setup (run S8). The census reads no clock arrival and did not measure the 60 ps. The fix
belongs to those registers' clock, or to the reference from which the inputs' budgets count.

The other 3,928 cells of operation stay with their reasons. The cells at the memories' inputs answer the memories'
hold times, which are estimates, and those at the ports answer the ports' budgets. The line broadcast, the
configuration read data and the top's register-to-register paths were not split into skew and short paths. Paths
between levels start inside a partition whose clock arrival comes from its timing view, and telling skew from a short
path on any of these needs the arrival of both clocks, which a timing run gives and the netlist does not.

The timing ECO
--------------

The ECO log lists 669 hold cells removed and one put back, and the router's repair after it inserted 227 hold
buffers. The removed cells sat on configuration read data (578 into ``u_cfg_bus.port_rdata``, 9 on ``cfg_done``)
and on the partitions' channel requests (66 on ``ln_req_bank`` and 10 on ``ln_req_valid`` into the channels'
request registers). Only 6 were on a channel input, ``wch5_ready`` into ``u_wch5``'s occupancy and read select, and
the cell put back lies on the same paths. The repair then placed 179 cells on the configuration read data again, 18
on the requests and ``cfg_done``, 9 on scan links, and 20 on the ready paths and 1 on ``ntf_ready``. The ECO
therefore did not prune the class that tree skew causes, which grew from 173 to 189 cells, because hold had no room
there. Its net cut fell on the configuration read data and the channel requests.

.. list-table::
   :header-rows: 1

   * - Figure
     - T23
     - T23 with the timing ECO (run S10)
   * - Logic cells
     - 105,341
     - 104,963
   * - Hold cells
     - 7,573
     - 7,132
   * - Configuration read data into ``u_cfg_bus``
     - 1,070
     - 665
   * - Channel requests (``ln_req_bank``, ``ln_req_valid``)
     - 159
     - 98
   * - Channel inputs' ready and acknowledgment
     - 173
     - 189
   * - Scan links between the top's flops
     - 2,732
     - 2,741
   * - SLVT share of the logic cells
     - 26.00%
     - 26.18%

Threshold voltage
-----------------

Both levels stay under the 28% limit. The ECO took the top 0.18 points above the 26% to which the flow's recovery
brings it. About half of that comes from 378 fewer cells (441 hold cells out, nearly all RVT, and 63 rebuffers in),
and the rest from 89 more SLVT cells after its repair. The project's Vt check reads the same shares from the DEFs.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - RVT
     - LVT
     - SLVT
     - SLVT share
   * - rsl_top, T23 with the timing ECO (run S10)
     - 104,963
     - 52,065
     - 25,421
     - 27,477
     - 26.18%
   * - rsl_port, P17
     - 65,285
     - 58,308
     - 4,354
     - 2,623
     - 4.02%

Not classified
--------------

The cause of the hold cells on the line broadcast, the configuration read data and the top's register-to-register
paths (3,420 cells) is not known, and neither is the class of the 12 cells that reach both scan and data inputs. The
625 synthesized cells that the layout removed are counted by kind only. T19's netlist is not in the build, so
its 99,164 cells could not be broken down the same way, and the growth is measured against synthesis only. The
census is a report and no check runs it.
