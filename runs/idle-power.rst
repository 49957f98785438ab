Idle power by level, domain and class (run O5)
==============================================

Idle standard-cell power is limited to 15% of full load (Plan, Power). ``make idle-power`` takes the figure on the
routed netlists of both levels, each partition copy with the partition's own netlist and extracted parasitics, the
built clock trees propagated, in full mode. Run O5 took it on 2026-12-23 in a worktree at b80917d, on the partition
P18 (DEF md5 ``85f7f039``) and the top T30 (DEF md5 ``244a082c``), which the release run had rebuilt from an empty
build folder at the same commit.

Method
------

The workload run of the bench is simulated on the two netlists without delays. Its full-load window holds all four
ports at 4 KB stores and lasts 2,000 receive cycles (1,252 to 2,852 ns). The bench measured 1,000 flits per 1,000
receive cycles on every port in it, and the power script fails the run when a port takes fewer. The idle window
follows at once and lasts as long (2,852 to 4,452 ns). It holds the tail of the stores in flight, whose last flits
are taken at 2,888.0 to 2,888.6 ns, and the draining of their lines. Each window is simulated again with the
simulator's activity output from the window's start to its close, and the router reads both activities at TT, SS
and FF, one session a corner. The limit is judged at TT. The other corners are reported.

Each leaf cell is grouped by level, by class and by clock domain. A cell whose every output lies on a clock network
is clock tree (the clock gates are among these), other sequential cells are registers, memories are the SRAM
macros, and the rest is logic. The four class sums must match the power report's own groups in each window, and
agreed with them to the five digits that the report prints at every corner. A clock tree cell takes the domain of
the clock that it carries, and any other cell the clock that launches the data at its outputs. The receive domain
of port p holds both of its link clocks and its virtual port clocks. Monitors in the simulation record each flit
taken at the ports and every stop and restart of the nine root gates.

Left out: glitches, because the activity comes from a simulation without delays; the SRAMs, which stand outside the
figure and are given in the class table only; and the power of the links and pads.

Glitches
--------

Leaving glitches out does not favour the figure. Glitches are extra logic transitions while the data paths
switch, and in the idle window logic draws 5.21 mW of 39.16 mW at TT against 144.09 mW of 305.58 mW at full load.
For glitch power that grows with each window's logic power, the idle figure gains 3.6% of what the full-load figure
gains, far below the 12.8% ratio, so any such glitch power lowers the ratio. The same holds at SS (7.3% against
14.6%) and at FF (3.3% against 12.7%). The clock trees and the registers' clock pins, which carry most of the idle
power (33.96 mW of the 39.16 mW in those two classes at TT), have no glitches. The measured 12.8% is therefore an
upper bound in this respect.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Full load (mW)
     - Idle (mW)
     - Idle over full
     - SRAMs, full (mW)
     - SRAMs, idle (mW)
   * - TT
     - 305.58
     - 39.16
     - 12.8% (limit 15%, passes)
     - 321.44
     - 76.49
   * - SS
     - 251.62
     - 36.73
     - 14.6%
     - 321.42
     - 76.49
   * - FF
     - 393.09
     - 50.07
     - 12.7%
     - 321.48
     - 76.49

Standard cells by level, in mW:

.. list-table::
   :header-rows: 1

   * - Level
     - TT full
     - TT idle
     - SS full
     - SS idle
     - FF full
     - FF idle
   * - top
     - 124.35
     - 31.11
     - 105.14
     - 28.32
     - 158.95
     - 39.78
   * - u_port0
     - 45.39
     - 2.02
     - 36.68
     - 2.11
     - 58.64
     - 2.58
   * - u_port1
     - 45.04
     - 1.96
     - 36.40
     - 2.06
     - 58.19
     - 2.51
   * - u_port2
     - 45.50
     - 2.07
     - 36.78
     - 2.15
     - 58.78
     - 2.65
   * - u_port3
     - 45.30
     - 2.00
     - 36.61
     - 2.09
     - 58.53
     - 2.56

Standard cells by clock domain, in mW. Cells whose outputs carry no clocked data (ties, unused outputs) are under
none, and cells whose outputs carry data of two domains under several. The four receive domains differ by at most
6 uW at full load and 1 uW idle:

.. list-table::
   :header-rows: 1

   * - Domain
     - TT full
     - TT idle
     - SS full
     - SS idle
     - FF full
     - FF idle
   * - core
     - 284.27
     - 37.34
     - 234.59
     - 35.19
     - 365.99
     - 47.68
   * - receive, each port
     - 5.27 to 5.28
     - 0.40 to 0.41
     - 4.21
     - 0.34
     - 6.71
     - 0.53
   * - fabric
     - 0.17
     - 0.17
     - 0.14
     - 0.14
     - 0.22
     - 0.22
   * - scan
     - 0.03
     - 0.03
     - 0.03
     - 0.03
     - 0.04
     - 0.04
   * - none and several
     - 0.00
     - 0.00
     - 0.02
     - 0.02
     - 0.00
     - 0.00

By class, in mW. The SRAMs are outside the figure:

.. list-table::
   :header-rows: 1

   * - Class
     - TT full
     - TT idle
     - SS full
     - SS idle
     - FF full
     - FF idle
   * - clock tree
     - 49.69
     - 13.98
     - 39.90
     - 11.60
     - 65.57
     - 18.50
   * - registers
     - 111.80
     - 19.98
     - 88.68
     - 16.10
     - 143.45
     - 25.44
   * - logic
     - 144.09
     - 5.21
     - 123.05
     - 9.03
     - 184.07
     - 6.13
   * - SRAMs
     - 321.44
     - 76.49
     - 321.42
     - 76.49
     - 321.48
     - 76.49

The top holds 31.11 mW of the 39.16 mW idle at TT. Its free core clock keeps running the synchronizers, the
acknowledgment inputs, the outstanding FIFOs and the completion logic, which no root gate cuts. Each partition
idles at 1.96 to 2.07 mW, 4.4% to 4.5% of its own full load. SS has the highest ratio, 14.6%, 0.4 points under
the limit, which is judged at TT only.

Against F3
----------

F3 measured the layouts rebuilt at 4ca1f41 (DEF md5 ``a00c7f16`` for the partition and ``46b268df`` for the top)
with the scripts of bd53598. T30 has a new clock tree on the top, whose leaves aim at a 25 ps slew (Top clock tree:
the leaves' slew, section T27).

.. list-table::
   :header-rows: 1

   * - Corner
     - Full load, F3 / O5 (mW)
     - Idle, F3 / O5 (mW)
     - Idle over full, F3 / O5
   * - TT
     - 303.55 / 305.58
     - 37.09 / 39.16
     - 12.2% / 12.8%
   * - SS
     - 249.44 / 251.62
     - 34.73 / 36.73
     - 13.9% / 14.6%
   * - FF
     - 390.34 / 393.09
     - 47.27 / 50.07
     - 12.1% / 12.7%

At TT the idle figure rose by 2.07 mW, of which 1.90 mW is in the clock tree class, and the full-load figure by
2.03 mW, where the clock tree class gained 3.50 mW and logic lost 2.27 mW. By level, the top gained 4.66 mW at full
load and 2.14 mW idle, and each partition lost 0.61 to 0.72 mW at full load and at most 0.02 mW idle. The ratio
rose at every corner, and the margin at SS fell from 1.1 to 0.4 points.

Root gates
----------

Every one of the nine root gates is closed by 2,908.15 ns, 56 ns into the idle window, and stays closed until after
the window's end at 4,452 ns. The closing time is the first edge of its free clock that the gate stops, counted from
the last flit of its port (for the top's line gate, the last flit of any port). The last flits and the closing times
are those of F3.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Last flit (ns)
     - Closes (ns)
     - After the last flit
     - Closed share of the idle window
   * - u_port0 receive
     - 2,888.04
     - 2,889.64
     - 1.60 ns, 2 receive cycles
     - 97.6%
   * - u_port1 receive
     - 2,888.22
     - 2,889.82
     - 1.60 ns, 2 receive cycles
     - 97.6%
   * - u_port2 receive
     - 2,888.40
     - 2,890.00
     - 1.60 ns, 2 receive cycles
     - 97.6%
   * - u_port3 receive
     - 2,888.58
     - 2,890.18
     - 1.60 ns, 2 receive cycles
     - 97.6%
   * - u_port0 core
     - 2,888.04
     - 2,907.48
     - 19.44 ns, 29 core cycles
     - 96.5%
   * - u_port1 core
     - 2,888.22
     - 2,902.05
     - 13.83 ns, 20 core cycles
     - 96.9%
   * - u_port2 core
     - 2,888.40
     - 2,908.15
     - 19.75 ns, 29 core cycles
     - 96.5%
   * - u_port3 core
     - 2,888.58
     - 2,904.09
     - 15.51 ns, 23 core cycles
     - 96.7%
   * - top line
     - 2,888.58
     - 2,907.48
     - 18.90 ns, 28 core cycles
     - 96.5%

The byte-group gates and the channels' slot gates were not timed. The idle window's first 56 ns, until the last
gate closes, are in the idle figure, so a longer idle period would read somewhat lower.

Checks
------

``make idle-power`` passed in O5:

.. code-block:: text

   CHECK PASS idle_power typical: idle 39.160 mW over full 305.580 mW is 12.8%, at most 15.0%
   CHECK PASS power_report: every port takes 1000 flits per 1000 receive cycles at full load, 9 of 9 root gates closed at the idle window's end

The check takes its figures from the power report's groups (total less macros), which differ from the sums in the
tables above by less than 10 uW. ``hierarchy-faults`` ran to the end, and each of its seven cases failed for its
planted reason. The three power cases are activity of another design (0 pins annotated), an idle window that repeats
the full-load window (100.0%) and port 2 at 987 flits per 1,000 receive cycles. In the same run flat timing failed in
shift mode (``CHECK FAIL flat_timing shift: hold at fast misses by -0.9 ps``), so the run as a whole ended with an
error. That check is not part of the power figure.
