Idle power by level, domain and class (run F3)
==============================================

Idle standard-cell power is limited to 15% of full load (Plan, Power). ``make idle-power`` takes the figure on the
routed netlists of both levels, each partition copy with the partition's own netlist and extracted parasitics, the
built clock trees propagated, in full mode. Run F3 used the layouts rebuilt at 4ca1f41 (DEF md5 ``a00c7f16`` for the
partition and ``46b268df`` for the top), with the scripts of bd53598. Its TT figures equal those of F2 to 10 uW.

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
macros, and the rest is logic. The four class sums must match the power report's own groups in each window, and did
to 1 uW. A clock tree cell takes the domain of the clock that it carries, and any other cell the clock that launches
the data at its outputs. The receive domain of port p holds both of its link clocks and its virtual port clocks.
Monitors in the simulation record each flit taken at the ports and every stop and restart of the nine root gates.

Left out: glitches, because the activity comes from a simulation without delays; the SRAMs, which stand outside the
figure and are given in the class table only; and the power of the links and pads.

Glitches
--------

Leaving glitches out does not favour the figure. Glitches are extra logic transitions while the data paths
switch, and in the idle window logic draws 5.19 mW of 37.09 mW at TT against 146.36 mW of 303.55 mW at full load.
For glitch power that grows with each window's logic power, the idle figure gains 3.5% of what the full-load figure
gains, far below the 12.2% ratio, so any such glitch power lowers the ratio. The clock trees and the registers' clock
pins, which carry most of the idle power, have no glitches. The measured 12.2% is therefore an upper bound in this
respect.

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
     - 303.55
     - 37.09
     - 12.2% (limit 15%, passes)
     - 321.46
     - 76.49
   * - SS
     - 249.44
     - 34.73
     - 13.9%
     - 321.44
     - 76.49
   * - FF
     - 390.34
     - 47.27
     - 12.1%
     - 321.50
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
     - 119.69
     - 28.97
     - 100.92
     - 26.15
     - 152.48
     - 36.90
   * - u_port0
     - 46.08
     - 2.04
     - 37.22
     - 2.15
     - 59.61
     - 2.61
   * - u_port1
     - 45.76
     - 1.98
     - 36.97
     - 2.10
     - 59.20
     - 2.53
   * - u_port2
     - 46.11
     - 2.09
     - 37.25
     - 2.19
     - 59.65
     - 2.66
   * - u_port3
     - 45.91
     - 2.02
     - 37.08
     - 2.14
     - 59.40
     - 2.58

Standard cells by clock domain, in mW. Cells whose outputs carry no clocked data (ties, unused outputs) are under
none, and cells whose outputs carry data of two domains under several:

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
     - 281.45
     - 35.31
     - 231.79
     - 33.22
     - 362.21
     - 44.94
   * - receive, each port
     - 5.47
     - 0.39
     - 4.36
     - 0.33
     - 6.96
     - 0.51
   * - fabric
     - 0.19
     - 0.19
     - 0.15
     - 0.15
     - 0.25
     - 0.25
   * - scan
     - 0.03
     - 0.03
     - 0.02
     - 0.02
     - 0.03
     - 0.03
   * - none and several
     - 0.00
     - 0.00
     - 0.02
     - 0.02
     - 0.01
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
     - 46.19
     - 12.08
     - 37.07
     - 9.98
     - 60.82
     - 15.87
   * - registers
     - 111.00
     - 19.82
     - 88.02
     - 15.98
     - 142.48
     - 25.26
   * - logic
     - 146.36
     - 5.19
     - 124.34
     - 8.77
     - 187.03
     - 6.14
   * - SRAMs
     - 321.46
     - 76.49
     - 321.44
     - 76.49
     - 321.50
     - 76.49

The top holds 28.97 mW of the 37.09 mW idle at TT. Its free core clock keeps running the synchronizers, the
acknowledgment inputs, the outstanding FIFOs and the completion logic, which no root gate cuts. Each partition
idles at about 2 mW, 4.4% of its own full load. SS has the highest ratio, 13.9%, with 1.1 points of margin.

Root gates
----------

Every one of the nine root gates is closed at the end of the idle window and stays closed from its closing on. The
closing time is the first edge of its free clock that the gate stops, counted from the last flit of its port (for
the top's line gate, the last flit of any port).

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

``make idle-power`` passed (``CHECK PASS idle_power typical: idle 37.090 mW over full 303.550 mW is 12.2%, at most
15.0%`` and ``CHECK PASS power_report``). The new check that every port takes a flit in every receive cycle of the
full-load window failed on its hand-written bad input (port 2 at 987), as ``hierarchy-faults`` expects. The other
fault cases of ``hierarchy-faults`` were not run again to the end with these scripts: the placed netlists that they
read had never been made by the target itself (fixed in 5244602), and the session on the doubled full-load
activity ran for over 50 minutes of CPU in the breakdown on a loaded machine before it was stopped, after which the
fault sessions leave the breakdown out (0eada07).
