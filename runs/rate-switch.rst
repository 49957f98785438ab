Rate switch on the routed partition (run G1)
============================================

Each port's rate can be switched live while the other three carry traffic, with no store lost or repeated and no
receive clock phase under 400 ps (Interface, Rate switch). The bench's rate switch run switches every port to half
rate and back in turn, then ports 1 and 3 together, under random traffic on all four. ``make rate-switch`` runs it on
the RTL and on the routed partition with the layout's delays, and times the receive clock multiplexers and trees.
Run G1 used the partition layout rebuilt at 4ca1f41 (DEF md5 ``a00c7f16``, the layout of run F3), with the scripts
of 082ef1b.

RTL
---

The RTL run, with the pulse checker bound to each port's receive clock unit, passed: 2 switches on ports 0 and 2
and 4 on ports 1 and 3, the longest 15.55 ns, 2,766 stores passed and none dropped, the bench's scoreboard found no
store lost or repeated, and the narrowest phase on every port was 0.400 ns over 12,044 to 12,085 phases.

Routed netlist with the layout's delays
---------------------------------------

The simulator takes SDF. Its annotation matched every cell of the partition (64,772 of 64,772), all 717,038 path
delays and 185,361 of 186,083 wire delays in each of the four copies. The SDF of each corner is written from the
routed database with its extracted parasitics and propagated clocks, under the layout's constraints, which hold no
arc of the multiplexer. The run uses the corner's late values at SS and its early values at FF. The top and the
bench stay at zero delay and launch at the ideal clock edges, while the partition's registers see each edge behind
their tree, so the partition's data inputs are delayed by the latest register clock arrival of their clock (SS:
352.7 ps for the core inputs, 257.5 ps for the flit inputs; FF: 211.9 and 149.2 ps). This stands in for the
launching side's own tree and keeps the boundary out of the result. The boundary's timing is covered by the flat
timing runs. Timing check violations were reported without unknowns. Past the power-up reset they lie only on the
synchronizers' first stages and, at the release of a reset, on the reset synchronizers and the multiplexer's
enable registers, all asynchronous by design.

Phases were counted at each copy's glitch-free multiplexer output (``u_rx_clk.u_gf.u_join/Y``), its test
multiplexer output (``u_rx_clk.u_test.u_mux/Y``), and the leaf with the latest arrival on the ungated receive branch
(``u_ingress.u_read_sync.q[5]``) and behind the root gate (``u_ingress.head_bits[40]``). A phase belongs to a switch
from the cycle in which the port's requested rate differs from the reported one until 5 ns after they agree again.

.. list-table::
   :header-rows: 1

   * - Point
     - SS steady high / low (ps)
     - SS during switches high / low (ps)
     - FF steady high / low (ps)
     - FF during switches high / low (ps)
   * - multiplexer output
     - 405 / 395
     - 405 / 395
     - 402 / 398
     - 402 / 398
   * - test multiplexer output
     - 402 / 394
     - 402 / 394
     - 402 / 396
     - 402 / 396
   * - ungated leaf
     - 412 / 384
     - 412 / 384
     - 405 / 393
     - 405 / 393
   * - gated leaf
     - 406 / 390
     - 410 / 390
     - 405 / 393
     - 407 / 393

The figures are the narrowest of each kind and are the same on all four copies. Both corners passed the bench
(2,757 stores, none dropped) and the verdict: no phase during a switch is narrower than the narrowest steady phase
at the same point. During a switch the multiplexer output stays low for 2.4 to 6.0 ns and never shows a short
pulse.

The steady full-rate clock itself falls below 400 ps at every point: the cells' unequal rise and fall delays take
5 ps from the low phase at the multiplexer output and 16 ps at the SS leaf, in every cycle and with no switch
under way. Read at gate level, the 400 ps rule is therefore missed by the tree's duty distortion, not by the switch.
The simulation judges the switch against the steady phases, and the timing checks below judge the pulse widths
against the cells' own limits.

Timing
------

``rx-clock-checks`` reads the routed partition with its extracted parasitics and the constraints of each mode, with
propagated clocks, at each corner. It reports the clock gating checks at the enables of both multiplexer gates
(the latches' library checks, setup and hold), the checks that the timer infers on plain gates, and the worst
pulse width check over the 698 pins of the receive tree (the multiplexer's gates, the test multiplexer's output
and every buffer, clock gate and leaf behind it; 637 of them carry a pulse width check). The four partition copies
share this layout.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Full gate setup / hold (ps)
     - Half gate setup / hold (ps)
     - Worst pulse width slack, low / high (ps)
   * - full
     - SS
     - +368.6 / +308.6
     - +1,136.8 / +314.2
     - +303.70 / +310.05
   * - full
     - TT
     - +493.0 / +218.7
     - +1,264.2 / +222.5
     - +336.82 / +339.25
   * - full
     - FF
     - +561.2 / +165.2
     - +1,333.6 / +168.7
     - +351.39 / +357.67
   * - half
     - SS
     - +368.6 / +308.6
     - +1,136.8 / +314.2
     - +357.50 / +370.44
   * - half
     - TT
     - +493.0 / +218.7
     - +1,264.2 / +222.5
     - +373.40 / +379.45
   * - half
     - FF
     - +561.2 / +165.2
     - +1,333.6 / +168.7
     - +380.76 / +384.27
   * - shift
     - SS
     - +368.6 / +308.6
     - +1,136.8 / +314.2
     - +357.50 / +370.44
   * - shift
     - TT
     - +493.0 / +218.7
     - +1,264.2 / +222.5
     - +373.40 / +379.45
   * - shift
     - FF
     - +561.2 / +165.2
     - +1,333.6 / +168.7
     - +380.76 / +384.27

The timer infers no other gating check: the joining gate has a clock on both inputs, and each mode disables one of
them. In full mode the worst pulse width is a low phase of 364.12 ps at ``u_ingress.u_read_sync.q[2]`` against
60.42 ps required (SS, with the 5% derates). In half and shift mode the worst is the full-rate clock at the full
gate's own clock pin, which runs in every mode (398.20 ps against 40.70 ps at SS). Every check passes.

Checks that must fail: the timing check failed when the pulse width limit of both link clocks was raised to 450 ps
(``a low phase of 364.12 ps ... needs 450.00 ps``), and the switch verdict failed on a hand-written run whose
multiplexer output shows a 211 ps low phase during a switch.

Not covered: the switch with a receive reset asserted in the middle, the TT corner in simulation, and the top's
own clock tree ahead of the partitions' clock pins, which the simulation replaces with the input delays above.
