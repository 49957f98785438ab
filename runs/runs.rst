Runs
====

Each row is a run that decided something. Layout slacks are at SS with the 5% derates and the stated uncertainties,
ideal clocks; hold is at FF. Cell area is the synthesized netlist's, macros included. Nothing has been routed yet, so
overflow and router DRC counts do not exist for any run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS core (ps)
     - TNS core (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - before 1703ec4
     - rsl_port, 12 entries
     - placement
     - -70.9
     - -254.6
     - not read
     - not routed
     - not routed
     - 9,711.5
   * - P2
     - 1703ec4
     - rsl_port, 12 entries
     - placement
     - +15.8
     - 0
     - -3.0
     - not routed
     - not routed
     - 9,711.5
   * - P3
     - c83c6ee
     - rsl_port, 14 entries
     - placement
     - +14.2
     - 0
     - +0.1
     - not routed
     - not routed
     - 10,500.2
   * - T1
     - c83c6ee
     - rsl_top
     - placement
     - -162.6
     - -14,078
     - +3.4
     - not routed
     - not routed
     - 58,981.3
   * - T2
     - a83d4c1
     - rsl_top
     - placement
     - +4.8
     - 0
     - +2.2
     - not routed
     - not routed
     - not read
   * - C2
     - 4ed784d
     - rsl_port, 14 entries
     - placement
     - +2.6
     - 0
     - +12.4
     - not routed
     - not routed
     - 10,510.6
   * - C2
     - 4ed784d
     - rsl_top
     - placement
     - +5.6
     - 0
     - +7.8
     - not routed
     - not routed
     - 59,428.4

Testbench and mutant runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - B1
     - 84426b5
     - twelve bench runs
     - 9 pass; workload 842 and scattered 717 flits per 1,000 receive cycles, fab_reset loses the first access
   * - B2
     - 85577eb
     - twelve bench runs, 14 entries
     - 11 pass; scattered 817
   * - B3
     - b505bad
     - twelve bench runs
     - 12 pass, rx_flits_per_kcycle 1000, 76 s
   * - M1
     - b505bad
     - mutants, 50 drawn
     - both bars met, 9 survivors (see mutants-first)
   * - M2
     - 8f52e4b
     - mutants at the partition level
     - 23 of 30 over all modules (bar 26), control bar met; 12 survivors
   * - B4
     - a83d4c1
     - twelve bench runs with the counterexample cases
     - 11 pass; counters 928 in the groups 5 and 13 phase (see counters-two-groups)
   * - C1
     - 41bc3a9
     - the CI target in a fresh clone
     - counters 999 at both levels, so mutants cannot run (they need every run passing unmutated); flow gate fails
       on the top's -162.6 ps (before a83d4c1); the rest passes
   * - M3
     - 91db81a plus the sharpened bench
     - mutants at both levels, in a copy whose groups 5 and 13 rate check alone is replaced by a wait of the same
       length (the project's bench keeps the check)
     - partition 27 of 30 and 17 of 20, top 27 of 30 and 20 of 20; survivors judged unreachable from the ports are
       listed in the commit that added the checks
   * - C2
     - 4ed784d
     - the CI target in a fresh clone, 32 minutes
     - passes with the misses of signoff/pending open: counters 928 at both levels, mutants not run; flow gate, early
       checks, floorplan, Vt, channel and multiplexer-enable checks pass

Records: ``port-line-fence.rst`` (P1, P2), ``synthesis-crossings.rst``, ``bench-throughput.rst`` (B1 to B3),
``top-first-placement.rst`` (T1), ``mutants-first.rst`` (M1), ``counters-two-groups.rst`` (B4), and
``mux-enable-timing.rst``. Run T2 is recorded in the commit that made it (a83d4c1): the acknowledgment loop became a
registered credit interface, the grant is registered at each channel, the counter RAM output is registered before the
add, and each channel's line slots are written by pointer.
