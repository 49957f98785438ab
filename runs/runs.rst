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

Records: ``port-line-fence.rst`` (P1, P2), ``synthesis-crossings.rst``, ``bench-throughput.rst`` (B1 to B3),
``top-first-placement.rst`` (T1), ``mutants-first.rst`` (M1).
