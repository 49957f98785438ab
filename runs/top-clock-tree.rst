Top clock tree: the leaves' slew
================================

The top's core clock tree of T26 (6142786) clocked the counters' registers late against the rest of the core clock's
registers at both corners, and its insertion reached 671.8 ps at SS against the 640 ps target (run O1). This record
reads again the ``ntf_ready`` misses of S17, measures the tree by register group, and compares trees built on T26's
placement with other slew and clustering settings before the flow was run again as T27.

Reading of ``ntf_ready`` on T26
-------------------------------

The worst path of S17, timed again on T26's routed netlist and SPEF with the partition's timing views (full mode,
SS), is ``ntf_ready`` into ``u_cmpl.g_bank[4].u_bank.queue_row[7]``. Its input delay of 305 ps starts at the clock
pin of the register nearest the mean arrival, a slot register of ``u_wch7`` behind two clock gates, whose late
arrival is 636.5 ps. The capture register's early arrival is 562.7 ps. The two clock paths share the root, the clock
multiplexer and four buffers (327.6 ps late, 289.4 ps early), but the timer gives an input delay on a reference pin
no reconvergence credit, so the 5% late and early derates on both whole clock paths cost about 60 ps. The rest of
the 74 ps between the two pins is the tree's skew.

.. code-block:: text

    636.5 ^ u_wch7.g_slice[6].g_slot[1].data[3]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
    305.0  941.5 v input external delay
     27.6 1034.1 v hold67323/Y (HB1xp67_ASAP7_75t_SL)
     25.7 1059.8 v hold6732473962/Y (BUFx2_ASAP7_75t_SL)
          1237.5   data arrival time
   1240.7 ^ u_cmpl.g_bank[4].u_bank.queue_row[7]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0 1220.4   clock reconvergence pessimism
           -42.0   slack (VIOLATED)

The path's 296 ps of data delay hold 53 ps of hold cells on the trunk that every path from the port shares. They
were put there because at FF the counters are clocked late: ``u_cmpl.g_bank[3].u_bank.queue_row[6]`` reads hold
-1.6 ps with its capture at 425.4 ps late against a reference of 344.5 ps early. At pin ``u_cmpl._24126_/A`` the
same wire carries setup -27.1 ps at SS and hold -1.6 ps at FF, so no placement of hold cells resolves both while
the counters' branch stays late.

Arrival by register group
-------------------------

Late arrivals at the core clock's register pins of the top (partitions' inner registers aside), T26's routed
netlist and SPEF with the partition's timing views, full mode.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - SS mean / max (ps)
     - FF mean / max (ps)
   * - channels' slot registers
     - 10,000
     - 635.5 / 656.5
     - 392.7 / 408.9
   * - channels' other registers
     - 4,944
     - 627.9 / 664.5
     - 386.0 / 404.3
   * - counters' queue rows and valids
     - 120
     - 645.2 / 671.5
     - 407.3 / 425.9
   * - counters' notification group
     - 8
     - 667.6 / 671.8
     - 424.1 / 426.5
   * - counters' other registers
     - 3,379
     - 636.9 / 671.8
     - 399.0 / 428.4

The notification group is the group of the port-skew miss of S17 (38.4 ps of 33.9 ps), and the counters hold the
latest register of the core clock. The tree builder's log on T26 gave a skew of 76.0 ps with 37.0 ps for routing
and called it within ``-max_skew 40``. Its leaves aimed at a slew of 37.5 ps, the libraries' pace, and drove up to 64
pins. The counters' branch ends in a chain of six buffers behind the line gate's branch point, with leaves of 30
and 32 sinks, that balance the ungated registers against the gated ones.

Trees on T26's placement
------------------------

Each trial built the tree on T26's placed database with the flow's tree settings and one change, legalized it and
timed it with the placement's estimated parasitics (clock nets priced by the layers they are routed on) and the
partition's views, full mode. The figures are means of the groups above relative to the slot registers' mean.
Trial CT0 is T26's own setting. Against T26's routed netlist its estimate puts the counters about 18 ps later and
the whole tree about 35 ps earlier, so the trials rank settings and do not stand in for a routed result.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Tree cells
     - Latest SS / FF (ps)
     - Queue rows SS / FF (ps)
     - Notification group SS / FF (ps)
   * - CT0
     - T26 (``-max_skew 40``)
     - 825
     - 652.0 / 424.2
     - +28.4 / +32.8
     - +51.4 / +51.0
   * - CT1
     - ``-max_skew 20``
     - 1,660
     - 639.0 / 412.8
     - -15.8 / +7.6
     - -12.3 / +11.8
   * - CT2
     - sink clusters of 24, at most 30 um
     - 1,583
     - 635.8 / 398.0
     - -11.6 / +3.7
     - -8.9 / +7.4
   * - CT3
     - leaves' slew 25 ps (``-max_slew 25``)
     - 1,852
     - 548.3 / 345.4
     - -12.5 / -2.4
     - -2.9 / +6.7
   * - CT4
     - slew aim scaled by half (load ratio 0.3)
     - 2,515
     - 696.1 / 437.7
     - +11.4 / +15.4
     - +6.1 / +12.0
   * - CT5
     - CT3 with ``-max_skew 20``
     - 1,852
     - the same as CT3
     - the same as CT3
     - the same as CT3
   * - CT6
     - CT3 with CT2's clusters
     - 2,073
     - 586.5 / 374.6
     - -10.7 / +3.3
     - -8.7 / +9.6
   * - CT7
     - leaves' slew 20 ps
     - 1,830
     - 619.4 / 404.8
     - +12.6 / +23.9
     - +17.2 / +30.7

CT1 shows that the skew bound reaches the tree builder: a 20 ps bound took the builder's own skew from 76.0 to 47.0
ps. CT3 alone took about 100 ps off the insertion at both corners and left every group within 13 ps of the slot
registers at SS and FF. The shorter insertion also shrinks what the derates take from every port path. The sharper
leaves cost 1,027 more tree buffers. CT3's setting went into the flow (``-max_slew 25``) and was built as T27.

T27
---

T27 (5b40517's flow, built first in a worktree with the same content) is the top rebuilt on P18 with the 25 ps leaves.
The builder logged a skew of 52.5 ps with 35.3 ps for routing, as in trial CT3. The flow's gate, after the timing
ECO, read setup -1.9 ps at a single end, the line broadcast ``u_port0/ln_data[30]`` into
``u_wch7.g_slice[0].g_slot[0].data[30]``, and hold met. On T26 it read -46.0 and -0.9 ps.

.. list-table::
   :header-rows: 1

   * - Group (T27, routed)
     - SS mean / max (ps)
     - FF mean / max (ps)
   * - channels' slot registers
     - 534.6 / 557.1
     - 324.2 / 343.0
   * - channels' other registers
     - 530.4 / 563.7
     - 323.8 / 344.7
   * - counters' queue rows and valids
     - 517.3 / 543.0
     - 317.0 / 339.9
   * - counters' notification group
     - 526.4 / 536.0
     - 325.1 / 330.2
   * - counters' other registers
     - 518.2 / 545.0
     - 315.6 / 341.4

The project's clock tree check, flat across both levels at SS, read the core clock's insertion at 563.7 ps (640 ps
allowed) and its skew at 67.2 ps (120 ps allowed), where T26 read 671.8 and 116.1 ps. The receive clocks read
259.8 to 260.9 ps and 5.5 ps at both rates. Flat timing met hold at FF in full and half mode and missed setup at SS
by 1.6 ps at the broadcast end above. In shift mode it missed hold at FF by 2.2 ps at ``lnk2_flit_data[102]``
into ``u_port2``'s receive registers, where T26 held +10.1 ps or more. The partition's views read the same.

The routing step's shift-mode hold pass times the design after a fresh extraction that the timer does not see until
it is written and read back, so it timed the scan clock's tree without wires. On T27's routed database a fresh
extraction clocks the reference register of that end at 178.9 ps and reads its hold at -1.1 ps, where the routed
SPEF gives 287.8 ps and -12.0 ps. The timing ECO now makes the shift-mode pass again on the routed SPEF (T28).

T28 to T31: shift-mode hold at the link ports and the broadcast's margin
------------------------------------------------------------------------

T28 (a trial state of the timing ECO, not in the history) gave sign-off setup -2.2 ps at SS over three broadcast ends (``u_port3/ln_data[449]`` into
``u_wch0``'s slot registers), which the ECO's routed repair had read at +3.6 ps, and shift-mode hold -0.3 ps at
``lnk2_flit_data[102]`` (run S20). The ECO's shift-mode pass left that end alone: the link ports' buffers and
their nets are never touched, so the pass holds them, and flat timing read -0.8 ps there (run O3).

T30, T28 with the ECO's repair keeping 12 ps of setup in hand and the shift-mode pass's setup floor at 60 ps, built
in the worktree, met slack at sign-off in every mode and corner (setup +1.0 ps, hold +0.2 ps, run S21), with nothing
left under the slack row of the pending list.

The link flit inputs' shift-mode hold belongs to the scan trunk: the top's own scan registers wait behind a
chain of buffers for the partitions' trees, and the sharper leaves brought the top's side about 12 ps earlier
at FF. T31 (a trial state, not in the history) had the top's branch wait a third buffer and carried the ECO changes of T30. Its group
means of clock arrival lie within 1.1 ps of T27's, but its routed broadcast came out of the routing step's repair with slow
repeaters (BUFx2 stages at 75 to 106 ps of slew) and read -92.3 ps there and -93.2 ps after the ECO, at
``u_port0/ln_data[321]`` into ``u_wch7.g_slice[5].g_slot[1]``. T31 was not kept and its trunk change was reverted
(298e429 holds T30's flow). Why one more buffer at the scan port moves the broadcast's repair this far was not found.

T30's flow is that of 298e429: the worktree differed from it only in comments and in holding the tree options in
the top's configuration rather than the tools' include. T30's files were copied into the main build folder for the
whole run S22. The same flow, run from an empty top build folder, rebuilt T30 to the same DEF and netlist (run RB2).
