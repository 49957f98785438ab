Rate switch on the routed partition (run G2)
============================================

Each port's rate can be switched live while the other three carry traffic, with no store lost or repeated and no
receive clock phase under 400 ps (Interface, Rate switch). The bench's rate switch run switches every port to half
rate and back in turn, then ports 1 and 3 together, under random traffic on all four. ``make rate-switch`` runs it on
the RTL and on the routed partition with the layout's delays, and times the receive clock multiplexers and trees.
Run G2 used the signed-off partition P18 (the content of e299456, whose whole sign-off run S15 passed) as built for
the top T26 at 6142786 (DEF md5 ``85f7f039``). The scripts of the run are those of 6142786, which HEAD keeps
unchanged. The whole target took 8 minutes 40 seconds.

G1 was the earlier run on the layout of run F3. Every figure of G1 is replaced by G2's below.

RTL
---

The RTL run, with the pulse checker bound to each port's receive clock unit, passed. Ports 0 and 2 switched twice
and ports 1 and 3 four times, the longest switch took 15.55 ns, and 2,766 stores passed with none dropped. The
bench's scoreboard found no store lost or repeated, and the narrowest phase on every port was 0.400 ns over 12,044
to 12,085 phases. These figures equal G1's, as the RTL has not changed.

Routed netlist with the layout's delays
---------------------------------------

The simulator takes SDF. In each of the four copies its annotation matched every cell of the partition (63,796 of
63,796) and the 9 memory shells, and applied every path delay (716,156 at SS, 717,090 at FF), 184,386 of 185,108
wire delays with none unresolved, and all 684,083 timing checks. The SDF of each corner is written from the routed
database with its extracted parasitics and propagated clocks, under the layout's constraints, which hold no arc of
the multiplexer. The writer leaves out 350 cell delays that start at a pin that is not an input, and writes 259
path delays of arcs that the timer does not time (240 from set or reset, 19 from constants), most of them as 0. The
run uses the corner's late values at SS and its early values at FF.

The top and the bench stay at zero delay and launch at the ideal clock edges, while the partition's registers see
each edge behind their tree. The partition's data inputs are therefore delayed by the latest register clock arrival
of their clock.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Clock
     - SS (ps)
     - FF (ps)
   * - ``ln_grant``, ``ln_slot``, ``cfg_*`` (79 wires)
     - ``core_clk``
     - 347.3
     - 213.7
   * - ``lnk_flit_*`` (514 wires)
     - ``lnk_clk_full``
     - 248.1
     - 142.1

This stands in for the launching side's own tree and keeps the boundary out of the result. The boundary's timing
is covered by the flat timing runs.

Timing check violations are reported without unknowns, 8,835 on 7,246 instances at SS and 7,189 on 6,101 at FF.
All but 1,605 (SS) and 1,141 (FF) fall in the first 2.6 ns of the power-up reset. The rest lie on the
synchronizers' first stages (``u_ingress.u_write_sync`` and ``u_ingress.u_read_sync``, 1,601 at SS and 1,129 at
FF) and, at the release of the resets at 30.2 ns, on the multiplexer's enable registers (4 hold checks on port 2
at SS) and on the link reset synchronizers into the core clock (12 hold checks at FF). All of them are
asynchronous by design.

Phases were counted at each copy's glitch-free multiplexer output (``u_rx_clk.u_gf.u_join/Y``), its test
multiplexer output (``u_rx_clk.u_test.u_mux/Y``), and the leaf with the latest arrival on the ungated receive branch
and behind the root gate. The ungated leaf is ``u_rx_capture.credit_ptr[3]`` at SS (238.7 ps) and
``u_rx_capture.lnk_credit`` at FF (137.7 ps). The gated leaf at both corners is the write clock of a memory
(``u_ingress.g_ram[1].u_ram.u_mem/wclk``, 245.1 and 141.6 ps). A phase belongs to a switch from the cycle in which
the port's requested rate differs from the reported one until 5 ns after they agree again.

.. list-table::
   :header-rows: 1

   * - Point
     - SS steady high / low (ps)
     - SS during switches high / low (ps)
     - FF steady high / low (ps)
     - FF during switches high / low (ps)
   * - multiplexer output
     - 403 / 397
     - 403 / 397
     - 400 / 400
     - 400 / 400
   * - test multiplexer output
     - 401 / 395
     - 401 / 395
     - 399 / 398
     - 399 / 398
   * - ungated leaf
     - 413 / 383
     - 413 / 383
     - 401 / 396
     - 401 / 396
   * - gated leaf
     - 403 / 393
     - 403 / 393
     - 402 / 395
     - 405 / 395

The figures are the narrowest of each kind and are the same on all four copies. Every point saw phases during
switches, 13 to 105 at SS and 16 to 99 at FF. The switches took at most 14.75 ns at SS and 13.95 ns at FF. Both
corners passed the bench (2,765 stores at SS and 2,757 at FF, none dropped) and the verdict, which fails any phase
during a switch narrower than 400 ps or, where the steady phases at the same point are already narrower, than the
narrowest of them.

.. code-block:: text

   CHECK PASS rate_switch_slow: 16 points, no phase during a switch narrower than its point's steady phases or 400 ps
   CHECK PASS rate_switch_fast: 16 points, no phase during a switch narrower than its point's steady phases or 400 ps

During a switch the multiplexer output stays low for 2.4 to 6.0 ns and never shows a short pulse. The gated leaf
shows longer low phases during switches (13.6 to 31.6 ns), where the root gate held the write clock off.

The steady full-rate clock itself falls below 400 ps at every point but the FF multiplexer output. The cells'
unequal rise and fall delays take 3 ps from the low phase at the SS multiplexer output and 17 ps at the SS ungated
leaf, in every cycle and with no switch under way. Read at gate level, the 400 ps rule is therefore missed by the
tree's duty distortion, not by the switch. The simulation judges the switch against the steady phases, and the
timing checks below judge the pulse widths against the cells' own limits.

Timing
------

``rx-clock-checks`` reads the routed partition with its extracted parasitics and the constraints of each mode, with
propagated clocks, at each corner. It reports the clock gating checks at the enables of both multiplexer gates
(the latches' library checks, setup and hold), the checks that the timer infers on plain gates, and the worst
pulse width check over the 696 pins of the receive tree (the multiplexer's gates, the test multiplexer's output
and every buffer, clock gate and leaf behind it). 637 of these pins carry a pulse width check. The four partition
copies share this layout.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Full gate setup / hold (ps)
     - Half gate setup / hold (ps)
     - Worst pulse width slack, low / high (ps)
     - Worst pin, low / high
   * - full
     - SS
     - +375.3 / +301.6
     - +1,148.6 / +302.6
     - +311.27 / +290.46
     - ``lnk_credit`` / ``slice_data[53]``
   * - full
     - TT
     - +497.9 / +213.7
     - +1,272.7 / +214.0
     - +345.09 / +328.23
     - ``lnk_credit`` / ``slice_data[53]``
   * - full
     - FF
     - +564.4 / +161.6
     - +1,339.6 / +163.0
     - +359.13 / +349.93
     - root gate / ``slice_data[53]``
   * - half
     - SS
     - +375.3 / +301.6
     - +1,148.6 / +302.6
     - +356.48 / +368.24
     - full gate / full gate
   * - half
     - TT
     - +497.9 / +213.7
     - +1,272.7 / +214.0
     - +372.27 / +377.73
     - full gate / full gate
   * - half
     - FF
     - +564.4 / +161.6
     - +1,339.6 / +163.0
     - +380.03 / +382.73
     - full gate / full gate
   * - shift
     - SS
     - +375.3 / +301.6
     - +1,148.6 / +302.6
     - +356.48 / +368.24
     - full gate / full gate
   * - shift
     - TT
     - +497.9 / +213.7
     - +1,272.7 / +214.0
     - +372.27 / +377.73
     - full gate / full gate
   * - shift
     - FF
     - +564.4 / +161.6
     - +1,339.6 / +163.0
     - +380.03 / +382.73
     - full gate / full gate

The checks that the timer infers on plain gates report no miss in any mode or corner. The joining gate has a clock
on both inputs, and each mode disables one of them.

In full mode at SS (with the 5% derates) the worst pulse width is a high phase of 383.25 ps at
``u_rx_capture.g_slice[7].slice_data[53]$_DFF_P_/CLK`` against 92.79 ps required, and the worst low phase is
362.47 ps at ``u_rx_capture.lnk_credit$_SDFF_PP0_/CLK`` against 51.20 ps. At FF the worst low phase is at the root
gate's clock pin (``u_rx_clk.u_root.u_icg/CLK``, 391.15 ps against 32.02 ps). In half and shift mode the worst is
the full-rate clock at the full gate's own clock pin (``u_rx_clk.u_gf.u_gate_full/CLK``), which runs in every mode
(398.40 ps low and 395.74 ps high against 41.92 and 27.50 ps at SS). Every check passes.

Checks that must fail
---------------------

The only failures in the run's log are the two planted faults, and both failed as they must. The timing check was
run in full mode at SS with the pulse width limit of both link clocks raised to 450 ps, above the full-rate half
period (``tests/cases/rx_clock_checks/wide_pulse.tcl``). With the limit set on the clocks, 645 pins carry a check.
The switch verdict was run on a hand-written log whose multiplexer output on port 1 shows a 211 ps low phase during
a switch (``tests/cases/rate_switch/narrow_switch.log``), under that point's narrowest steady phase of 395 ps.

.. code-block:: text

   CHECK FAIL rx_clock_checks full SS: a low phase of 362.47 ps at u_rx_capture.lnk_credit$_SDFF_PP0_/CLK needs
   450.00 ps; a high phase of 383.25 ps at u_rx_capture.g_slice[7].slice_data[53]$_DFF_P_/CLK needs 450.00 ps
   CHECK FAIL pulse_fault: u_port1_mux: a low phase of 211 ps during a switch, under 395 ps

Not covered
-----------

The run does not check the switch with a receive reset asserted in the middle, the TT corner in simulation, or the
top's own clock tree ahead of the partitions' clock pins, which the simulation replaces with the input delays above.
Which 722 wire delays of the SDF go unapplied was not examined. The simulator found no delayed signal that meets
both limits of 15,392 timing check pairs with negative limits at SS (15,446 at FF). These checks only report, and
their effect on the violations above was not examined either.
