Shift-mode hold at the partitions' boundary
===========================================

In shift mode every register runs on ``scan_clk``. The top's registers take it through ``scan_trunk_root`` and the top
branch into the test multiplexers and the core and fabric trees. The partitions take it through the trunk of fixed
buffers into their ``scan_clk`` pins and then through their own trees, the receive registers behind the receive test
multiplexer and the receive tree. The top's port budgets count from its own registers' mean arrival. Flat timing of
run F2 (T19 with P14) read shift-mode hold of -46.3 ps at SS and -39.6 ps at FF at the partitions' boundary.

Cause
-----

No scan chain crosses between the levels or between clock trees, so a lockup latch has no place to go. The stitch puts
each of the top's 32 chains in one domain (31 core, 1 fabric), and chains 32 to 127 run from the top's ``scan_in``
ports straight to the partitions' pins and back to ``scan_out``, with no register of the top between. The scan chain
check on the routed top of run L1 found no crossing, and hold from ``scan_in`` into the partitions' first registers
was +302.4 ps at FF. No latch was inserted, and the sign-off configuration lists none.

.. code-block:: text

   FIGURE chain_crossings 0                 (check-scan-rsl_top, L1 and L3)
   FIGURE lockup_latches 0
   SCANIN 302.4 scan_in[110] -> u_port3/u_ingress.g_skid[2].slice[62]$_DFF_P_/SI      (flat, shift, FF, L1)

The misses of L1 (-10.3 ps at SS, -12.5 ps at FF) were the credit outputs of ports 0 and 1, from the receive registers
to the top's ``lnk{p}_credit``, ``lnk{p}_credit_ready`` and ``lnk{p}_credit_half`` ports. The receive registers took
the scan clock at 270 ps at FF, and the top's reference register at 338 ps:

.. code-block:: text

   270.5 ^ u_port1/u_rx_capture.lnk_credit_ready$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
   331.1 v lnk1_credit_ready (out)                       data arrival
   338.4 ^ u_cmpl.g_bank[6].u_bank.entry_sum[75]$_SDFFE_PP0P_/CLK       reference, + 8.0 uncertainty, - 2.8 CRPR
   -12.5   slack (VIOLATED)

The partition alone missed the same outputs in shift mode (-5.2 ps at FF), and its flow never repaired them. In the
layout mode both receive rates are live, and the partition's bound between the rates (800 ps) met the half rate's 680
ps output delay on a path launched at full rate. That left the credit outputs 15.9 ps of setup, under the 30 ps floor
of the shift-mode hold repair, which therefore held their nets (``shift hold: 3 ends behind held nets alone left as
they are`` in the partition's route log). At the top the port buffers and their nets are fixed, so the top's repair
could not reach them either.

The views carry the scan clock's shift arcs (3079fed), and in L1 to L3 they read the boundary's shift-mode hold
within 0.3 ps of flat timing (1.2 ps in trial L4).

Fix
---

The partition's layout mode cuts the crossing between the rates at the link outputs, where the port runs at one rate
at a time, so the credit outputs keep their own budgets (302.8 ps of setup at SS on L1's partition). In shift mode
they must hold until 20 ps after the partition's mean arrival, which covers the 19.3 ps by which the top's capture
came later at SS in L1 (top -10.3 against the partition's +9.0). The partition was rebuilt (L2, 562c3df) with no end
left held and the credit outputs at +24.6 ps at FF and +98.7 ps at SS against that budget. Its receive trees came out
11.3 ps shorter at SS than the committed figures, and the top's link clocks follow (5e2e1bd).

The top on that partition (L2) then missed hold at the flit inputs of port 3 by 11.3 ps at FF, the other face of the
same registers. The partitions' scan clock came later against the top's registers than in L1, through a slower trunk
(128 ps at ``u_port3/scan_clk`` against 93 ps at FF) and a top tree that reached its reference register 10.6 ps
earlier (286.7 against 297.3 ps, early arrival at FF):

.. code-block:: text

   286.7   u_wch2.fifo[148]$_DFFE_PP_/CLK, reference of lnk3_flit_data[102]
   350.0 v u_port3/u_rx_capture.g_slice[1].slice_data[38]$_DFF_P_/D      after input641, hold7842, hold7843
   347.8 ^ u_port3/u_rx_capture.g_slice[1].slice_data[38]$_DFF_P_/CLK, + 8.0 uncertainty, + 5.5 hold
   -11.3   slack (VIOLATED)

The top's scan branch now waits two buffers (a360b39), which moves its registers later, and L3 is L2's placement with
that trunk.

Results
-------

Flat timing of the hierarchy (``make flat-timing``, one corner a session); the views' reading follows each figure
after the slash.

.. list-table::
   :header-rows: 1

   * - Figure
     - F2 (T19, P14)
     - L1
     - L2
     - L3
   * - shift hold, SS (ps)
     - -46.3
     - -10.3 / -10.6
     - +29.9 / +32.9
     - +29.9 / +31.6
   * - shift hold, FF (ps)
     - -39.6
     - -12.5 / -12.6
     - -11.3 / -11.2
     - +2.7 / +2.7
   * - shift hold into the partitions, FF (ps)
     - not read
     - +16.5 / +16.6
     - -11.3 / -11.2
     - +3.5 / +3.5
   * - shift hold out of the partitions, FF (ps)
     - not read
     - -12.5 / -12.6
     - +47.9 / +47.8
     - +39.7 / +39.6
   * - shift hold into / out of the partitions, SS (ps)
     - not read
     - +80.4 / -10.3
     - +38.8 / +90.6
     - +62.2 / +68.9
   * - full setup, SS (ps)
     - -36.4
     - -50.8 / -50.8
     - -37.5 / -37.5
     - -38.3 / -38.3
   * - full hold, FF (ps)
     - +7.7
     - +10.4 / +10.4
     - +10.2 / +10.2
     - +9.6 / +9.6

Half mode reads as full in every run. In L3 the worst shift-mode hold at FF is inside the top (``u_ahb.req_wdata[9]``
into ``u_cfg_bus.wdata[9]``, +2.7 ps), and at SS on a scan link inside a partition (+29.9 ps). Full-mode hold at SS
reads 29.9 flat and 35.1 through the view, because the flat figure is a path inside a partition. At the boundary the
two agree within 0.9 ps in every mode of L3 and within 1.8 ps in L1 and L2, shift-mode setup aside.

The views do not agree in shift-mode setup at the boundary: 101.7 ps flat against 395.2 ps at SS in L3, and 748.1
against 923.7 at FF. The path at SS is ``core_rst_n`` into ``u_port3/u_rx_rst``, bounded with ``set_max_delay
-ignore_clock_latency``. A view's recovery arc folds the partition's inner clock insertion into its value, so a bound
that ignores clock latency reads that insertion as slack. The same path in full mode read 69.6 ps flat against 258.5
through the view at SS (L2). It is positive in every run, but only flat timing shows its real margin.

Sign-off's slack check on L3 (``--only slack``, through the views) passed 61 of 63 items. Shift-mode hold reads +31.1
ps at SS, +19.6 ps at TT and +4.7 ps at FF, the last at ``lnk3_flit_data[102]`` into ``u_port3``, and shift-mode
output hold +48.5 ps at FF. The two misses are the listed setup of full and half mode at SS, -35.0 ps over 175
endpoints (1.795 ns in all), where S6 read -43.6 ps over 325 on T19.

On L3 the scan chain check passes (128 chains, no crossing, no latch) and the scan shift flushes every chain (91,376
bits through 128 chains, and 16,654 through the partition's 24 alone). The same shift passed on L1.

Trial L4 (not kept) let the top's branch wait three buffers, on L2's placement. It centered the boundary at FF (flit
inputs +17.8 ps, credit and other partition outputs +23.0 ps; +89.1 and +44.9 ps at SS), but flat shift-mode hold at
FF read -1.9 ps inside the top, on the same path from ``u_ahb.req_wdata[9]`` into ``u_cfg_bus.wdata[9]`` that held by
2.7 ps in L3. That path runs from the fabric tree to the core tree, which the branch delays alike, so its sign follows
the routing rather than the trunk. The committed trunk is that of L3.

Unchecked
---------

The flit inputs hold by 3.5 ps at FF in L3. Their window and that of the credit outputs move with the trunk's wires
and the top's tree from run to run (the partitions' receive registers moved by about 25 ps against the top's registers
between L1 and L2), and a fixed trunk does not follow them. The path from ``u_ahb.req_wdata`` into ``u_cfg_bus.wdata``
held by 2.7 ps in shift mode at FF in L3 and missed by 1.9 ps in L4, and no repair reaches it. On L2's partition
sign-off's ``sdc`` and ``slack`` checks passed (32 and 63 items; the credit outputs' shift budget is within the port
limits, and shift-mode output hold reads +38.2 ps at FF), but its whole run was not made, nor the top's. The fault
cases of ``check-faults`` were run for the scan check alone, by hand.
