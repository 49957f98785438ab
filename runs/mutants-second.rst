Mutants: second pass on the survivors
=====================================

Runs M5 and M6 repeated the mutant check (``--only bench,mutants``, two jobs) at 4ca1f41. The partition kept the five
survivors of S5 (0, 9, 16 and 28 of all, 103 of control) and the top the one of S6 (19), six in all. Partition 9 and
top 19 are the same fault in the receive reset synchronizer, drawn at each level.

Partition 16 and 103 act on entry 11, and 28 on entries 2 and 7, which are taken only while the port is short of
entries. The specification let a line write leave early in that state, so the merge run could only print how many
probe lines took their second piece. The Interface chapter's section on line writes now gives the closing rules that
the RTL follows: a piece merges into the open line write last opened for its line and group, the room rule closes the
oldest open line write one a core cycle, and a complete line is offered within 24 core cycles of its last flit. The
reference model carries the rules, and the merge run now fails when a probe line under room pressure loses its second
piece. The check was seen to fail on mutants 16 and 103 before the runs (4 errors each, one a port, in the round with
11 lines held):

::

   ERROR port 0 line 0x001142c68 left with enables 00000000ffffffff: closed for room before 11 older lines held
   probe line behind 11 older lines held: completed by a merge on 0 of 4 ports

Runs M7 (partition) and M8 (top) are at 24b2d5d.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All modules (bar 85% of 30)
     - Control (bar 70% of 20)
     - Survivors
     - Time (bench, mutants)
   * - partition
     - M5, before
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - 0, 9, 16, 28; 103
     - 298 s, 1,097 s
   * - partition
     - M7, after
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 0, 9, 28
     - 335 s, 875 s
   * - top
     - M6, before
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 19
     - 492 s, 1,880 s
   * - top
     - M8, after
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 19
     - 304 s, 1,472 s

Run M6 was started after the first form of the merge run's new check was in the worktree, so its bench is not that of
4ca1f41. Its figures equal those of S6, which ran the bench of the commit.

Partition 0 (the allocator's ``ln_valid`` held at 0) and 9 with top 19 (the receive reset released an edge early) are
argued equivalent at the ports in the mutants' README. The argument for 0 rests on ``ln_valid`` being unconnected in
the top and covered by the buffer's busy term, and the one for 9 and 19 on the reset length and the ingress flush;
neither was proved. Partition 28 lets entry 7 close for room in the same cycle as entry 2, one cycle early, and only a
piece that arrives in that one core cycle shows it, which no test from the asynchronous link can aim at. It stays a
miss. The merge run's round with the probe 8th of twelve open lines was written for 28 against its hand copy, which
changes every row and is caught by the merge run already; it catches none of the drawn survivors and is kept as a
check of the order rule.

The top's twelve bench runs took 43 s together in M6, over the 40 s that the command advises, and 26.8 s in M8. The
new rounds lengthen the merge run from 7 to 8 us of simulated time; the partition's runs took 29.9 s together in M7
(33.4 s in M5). The machine carried other work throughout, so these times vary from run to run.

``make unit`` passes at 24b2d5d, and the model's 45 test cases pass under pytest in a virtual environment outside the
project (the system's Python has no pytest). Nothing here was proved: the equivalence arguments are reasoned from the
RTL and the specification, and the whole sign-off runs were not repeated.
