Top setup: hold cells on the channel inputs
============================================

Layout T23 (commit 1caebd5, on partition P17) is the first top built with the tree made without timing (``-no_timing``
with a 40 ps skew bound) and with hold repair kept off the trunks of ``ntf_ready``, ``wch*_ready`` and ``wch*_ack``.
The tree step's log shows the builder's command line as ``clock_tree_synthesis -buf_list ... -max_skew 40
-no_timing``, so the setting reached the builder. The flow's own routed report read -50.8 ps, and sign-off's slack
check on T23 (run S8) read -56.0 ps at SS over 129 endpoints in full and half mode, with hold at +10.5 ps.

Paths read
----------

Every failing endpoint of S8 was timed again from the run's own database, parasitics and constraints, one mode and
corner a session, and each worst path was split into hold cells, repeaters, logic and wire.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Worst path
   * - ``wch6_ready``, ``wch5_ready`` into the channels' read selects and occupancy
     - 57
     - -38.4
     - 2 to 4 hold cells (80 to 183 ps), 0 to 77 ps of repeaters, about 110 ps of logic
   * - ``ntf_ready`` into the counters' queue rows
     - 34
     - -32.5
     - no hold cell, 252 ps of logic
   * - the line broadcast (``u_port*/ln_data``, ``ln_be``, ``ln_req_bank``, ``ln_addr``) into far slot registers
     - 36
     - -18.8
     - no hold cell, 273 ps of repeaters, 79 ps of wire, 92 ps of logic
   * - the core reset synchronizer into ``u_wch6.ack_sampled``
     - 1
     - -56.0
     - 6 hold cells (162 ps) behind the AND gate that the reset shares with ``wch6_ack``, 339 ps of repeaters

Every failing endpoint held 26 to 70 ps of hold slack at FF in both modes that time it (full and shift), so the hold
cells on these paths were more than the routed design needs. They were placed at the clock tree step from placement
parasitics. The channel inputs' capture registers sit about 60 ps before the core clock's mean arrival at SS and
about 60 ps after it at FF (the mean being the reference of the ports' 305 ps budget), so their 0 ps hold budget
needs delay at FF that costs about twice as much at SS. Keeping the trunks free put the cells on the first shared
branch, which for ``ack_sampled`` is also the reset's path.

Fix
---

A routed timing ECO is now the top's last stage (``flow/eco.mk``, ``flow/common/hold_recovery.tcl``). On the finished
database, in mode all with extracted parasitics, each hold cell on a path under 0 ps of setup slack is taken out if
every hold path through it keeps 12 ps at both corners without it, and put back otherwise. The changed nets are routed
again and the router's own repair follows with 6 ps of setup margin. The ECO'd database replaces the finished one.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup at SS (ps)
     - Endpoints
     - Hold (ps)
   * - S8
     - T23
     - -56.0
     - 129
     - +10.5
   * - S9
     - T23 with the timing ECO, repair margin 2 ps
     - -0.2
     - 1 (``u_port1/ln_data[155]`` into ``u_wch7``)
     - +5.5
   * - S10
     - T23 with the timing ECO, repair margin 6 ps
     - +5.9
     - 0
     - +4.4

The ECO took out 668 of the 669 hold cells on failing paths and put one back. The paths that failed in the flow's
own session were not those of S8: the census of the removed cells (run record "Top: cells added by the layout")
finds 578 on ``cfg_rdata`` into ``u_cfg_bus.port_rdata``, 9 on ``cfg_done``, 76 on the channel requests
(``ln_req_bank``, ``ln_req_valid``) and 6 on ``wch5_ready``. The router's repair then added 244 cells and resized
153 (S9), or added 290 and resized 246 (S10), 179 hold cells going back onto ``cfg_rdata``. With the configuration
read paths out of its way, the repair's sizing met the channel inputs', ``ntf_ready``'s and the broadcast's paths,
which it had left failing in T23's own routing step (153 endpoints under 0 ps there). So the fix worked through the
router's repair more than through the removed cells on the S8 paths, and the ready and acknowledgment inputs still
carry their hold cells (189, see the census). The broadcast trunk's layers and repeater spacing were not changed,
and no register stage was added.

The flow's gate report on S10's layout still reads -5.0 ps at ``u_cmpl.g_bank[2].u_bank.queue_row[9]`` (from
``ntf_ready``), about 11 ps worse than sign-off, and stays a listed miss of the flow's gate.

Not checked here
----------------

The difference between the flow's extraction and sign-off's is read only at setup: the repair ended at +2.5 ps in
S9's ECO and sign-off read -0.2 ps. The ECO times shift-mode hold through mode all, which leaves the scan enable
free, and not in shift mode's own session.

The ECO's clocks on T24
-----------------------

Layout T24 (e299456, on partition P18) left the ECO with the flow's gate at -42.7 ps setup and -9.6 ps hold, so the
gate failed. The worst path, ``u_wch2.order[3]`` into ``u_wch2.g_slice[4].g_slot[1].data[38]``, carried six hold
cells (about 300 ps at SS) that the recovery had kept although the path held 114 ps of hold slack at FF. The ECO's
session was read again with the same commands: its own extraction gave the clock nets no wire delay, so the order
registers' clock arrived at 287 ps where the routed SPEF gives 565 ps, and the path read +60 ps of setup there. It
was therefore never a candidate. The recovery now reads the routed SPEF (da224f0).

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells on failing paths
     - Removed
     - Flow's gate setup (ps)
     - Flow's gate hold (ps)
     - Sign-off setup (ps)
   * - T24
     - 524
     - 523
     - -42.7
     - -9.6
     - not run
   * - T25
     - 220
     - 197 (20 put back)
     - -12.0
     - +3.1
     - -18.5 (run S16)

On T25 sign-off reads 6.5 ps worse than the flow's gate, where on T23 it read 11 ps better. The nine failing ends
are the line broadcast (``u_port3/ln_data[506]`` into ``u_wch0``'s slot registers) and ``ntf_ready`` into
``u_cmpl.g_bank[2]``'s queue rows. The broadcast's worst path has no hold cell left: 459 ps from the partition's
clock pin to its line output, 323 ps of repeaters, the slot multiplexer, and a capture clock that reaches the slot
registers behind their gates at 474 ps, about 90 ps before the channel's registers outside the slot gates (561 to 565 ps at SS).
The tree builder balances the branches behind gates by its own account, so why these branches end early was not
found, and the tree was not changed.

T26: ``ntf_ready`` against the mean arrival
-------------------------------------------

T26 (6142786) is T24's flow with the rows over the whole core, a different placement, and the ECO on the routed SPEF.
The ECO's own repair ended at +1.1 ps in its session, but the flow's gate read -46.0 ps setup and -0.9 ps hold,
and the whole run S17 read -30.3 ps setup at SS (48 endpoints, 625 ps in all, in full and half mode) and -5.6 ps
hold at FF (two endpoints, in full, half and shift mode). The worst paths of both are ``ntf_ready`` into the counter
banks' queue rows.

The port's 305 ps budget starts at the core clock's mean arrival, which the constraints take from the register
nearest that mean. On T26 that register is a slot register of ``u_wch7`` behind two clock gates, clocked at 640.5 ps
at SS and 345.2 ps at FF. The queue rows are clocked at about 563 ps at SS, 78 ps before the mean, and after the mean
at FF, where hold is lost. On T24 the slot registers were clocked about 90 ps before the channels' registers outside
the slot gates, and there the line broadcast failed instead. The tree's branches behind the channels' gates, which hold
most of the core clock's 18,853 sinks, land at different places relative to the rest from one placement to the
next, and the counters' branch scales less between the corners than the mean does. The tree builder's log on T24
gave a skew of 65.9 ps with 38.2 ps for routing and called that within its 40 ps bound. No tree change was made in
this session. The remaining ways are a tree whose gated branches are balanced against the counters at both corners,
or a registered ``ntf_ready`` (a skid buffer, which keeps the valid and ready rule), an RTL change that needs its
review.

The record "Top clock tree: the leaves' slew" reads T26 again and corrects the figures above: of the 78 ps between
the reference register and the queue rows at SS, about 60 ps are the 5% derates on both whole clock paths, for
which an input delay on a reference pin gets no reconvergence credit. Against the slot registers' mean the
counters' queue rows were clocked 10 ps late at SS and 15 ps late at FF, and the notification group 32 ps late at
both.
