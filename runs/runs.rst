Runs
====

Each row is a run that decided something. Layout slacks are at SS with the 5% derates and the stated uncertainties;
hold is at FF. Up to C2 the clocks are ideal and nothing is routed; from P4 on the clocks are propagated through the
built tree and the figures are the flow's own, on extracted wires after detailed routing. Overflow is global
routing's last count of tracks. Cell area is the synthesized netlist's, macros included.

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
   * - P4
     - b5124f7, before its 25 ps input floor
     - rsl_port
     - routed
     - +6.1
     - 0
     - -19.4
     - 5
     - 0
     - 10,510.6
   * - P5
     - b5124f7
     - rsl_port
     - routed
     - +5.6
     - 0
     - +5.9
     - 0
     - 0
     - 10,510.6
   * - P6
     - b5124f7, chains stitched
     - rsl_port
     - routed
     - +1.8
     - 0
     - +6.8
     - 0
     - 0
     - not read
   * - P9
     - 36da7e5, wider supply straps
     - rsl_port
     - routed
     - -0.1
     - -0.1
     - +8.9
     - 0
     - 0
     - not read
   * - P11
     - 36da7e5, routed repair, memory straps
     - rsl_port
     - routed
     - +2.8
     - 0
     - +8.5
     - 2
     - 0
     - not read
   * - T3
     - b5124f7
     - rsl_top
     - global route
     - -166
     - not read
     - -51 (link outputs)
     - 1,078
     - not routed
     - not read
   * - T8
     - 36da7e5 (repair buffers kept in regions)
     - rsl_top
     - global route
     - -180
     - -1,249
     - see record
     - 893
     - not routed
     - not read
   * - T10
     - 36da7e5, first detailed route
     - rsl_top
     - routed
     - -209.2
     - not read
     - +7.2
     - 1,929
     - 0
     - not read
   * - T14
     - 44bddc1 (channel order, counter bank)
     - rsl_top
     - routed
     - -7.8
     - -7.8
     - +4.1
     - 290
     - 0
     - not read
   * - T15
     - 6eebfdb (root gate enable registered)
     - rsl_top
     - routed
     - +2.5
     - 0
     - +9.6
     - 2,332
     - 0
     - not read
   * - T16
     - 7ebd6f0 (grid, partition vias renamed)
     - rsl_top
     - routed
     - +1.2
     - 0
     - +10.4
     - 3,204
     - 0
     - not read
   * - P13
     - 268c22a (shift-mode hold repair)
     - rsl_port
     - routed
     - not read (sign-off's timing check: every slack item passes)
     - not read
     - not read
     - not read
     - 0
     - not read
   * - T17
     - 268c22a (shift-mode hold, SLVT recovery)
     - rsl_top
     - routed
     - -1.6
     - -1.6
     - +2.4
     - not kept
     - 0
     - not read
   * - P14
     - f2bf3c3 (floorplan script of the port strip)
     - rsl_port
     - routed
     - +2.5
     - 0
     - +7.8
     - not read
     - 0
     - not read
   * - T18
     - f2bf3c3 (link port buffers)
     - rsl_top
     - routed
     - -24.4
     - not read
     - +3.1
     - 2,412
     - 0
     - not read
   * - T20
     - 12814d8 with the tree builder's skew target at 20 ps, on P14 (not kept)
     - rsl_top
     - routed
     - -42.7
     - not read
     - +7.7
     - not read
     - 0
     - not read
   * - T19
     - 12814d8 (scan clock trunk), on P14
     - rsl_top
     - routed
     - -42.7
     - not read
     - +7.7
     - 941
     - 0
     - not read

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
   * - B5
     - 44bddc1
     - twelve bench runs with the least-recently-granted channel order
     - 12 pass at both levels; counters 1,000 on every port; at seeds 3 to 30, 10 of 308 runs report a latency above 6
       that the specification counts as contention (see counters-two-groups)
   * - B6
     - 352c75f
     - the latency check rewritten from the specification's definition of contention
     - 12 pass at both levels (22.2 s); seeds 3 to 30, 308 runs: none fails (10 before); the bound at 5 fails the
       counters run
   * - M4
     - 44bddc1
     - mutants at the top
     - 28 of 30 and 20 of 20
   * - C2
     - 4ed784d
     - the CI target in a fresh clone, 32 minutes
     - passes with the misses of signoff/pending open: counters 928 at both levels, mutants not run; flow gate, early
       checks, floorplan, Vt, channel and multiplexer-enable checks pass

CI run C4, ``make test`` in a fresh clone at ff95981 with an empty HOME, took 64 minutes and passed: the flow's
gate with its one listed miss, equivalence of both routed netlists (6.1 s and 11.9 s), the Vt, channel, scan chain
and scan shift checks on the routed DEFs (91,376 bits through 128 chains), and every fault case. Its layouts equal
P14 and T19 (same cell counts and Vt shares).

CI run C3, ``make test`` in a fresh clone at 6ff23b5 with an empty HOME, took 55 minutes. Everything passed but the
top's early sign-off, whose constrained check found the shift-mode crossings between the scan clock and the
partitions' core and link clocks cut by clock groups; they are bounded to the scan period since commit 173b087,
and the top's early check then passes on its own. The flow's gate passed with the top's listed miss, the
routed netlists were proved equal to the RTL at both levels, and mutants and coverage passed at both levels.

Sign-off runs, each the command's whole run in every mode, on a saved copy of the results:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Result
   * - S1
     - partition P11
     - 23 checks pass (IR drop, DRC, LVS, equivalence, coverage, mutants 26 of 30 and 18 of 20, gate-level
       simulation among them); fails shift-mode hold (-2.1 ps), and sdc, constrained and crossings, which pass in the
       partition's early run after commit d632ea2; no recorded run yet
   * - S2
     - top T14 on P11
     - fails setup -5.3 ps at the root gate enable, shift-mode timing (constraints since changed), IR drop 8.58%,
       DRC markers on M4 in the counter region, one LVS short and the link ports' missing buffers; bench, coverage,
       mutants, equivalence, crossings and gate-level simulation pass
   * - S4
     - partition P14
     - 26 checks pass; crossings found a chain ending on a receive register (u_ingress.head_bits[44]) before
       scan_out, listed since (ff95981); record had no row yet
   * - S5
     - partition P14, recorded
     - 27 checks pass; record failed only on its own pending row (figures written to runs/signoff.csv); mutants
       survivors 0, 9, 16 and 28 of all, 103 of control; DRC on 40 of 200 windows
   * - S6
     - top T19 on P14, recorded
     - 21 checks pass (IR drop, LVS, electrical with every link port buffered, crossings, equivalence, bench,
       coverage, gate-level simulation, mutants 29 of 30 and 20 of 20); setup -43.6 ps over 325 endpoints (full and
       half, SS); hold passes in every mode, shift mode included; DRC 384 markers of M4.W.3 inside the partitions
       (293 of 1,462 windows); placement stops on the rows ('tool:'); levels finds no partition run to read; the
       timing audits behind sdc, exceptions, clocks and constrained did not end within 60 minutes and count as errors
       (patience raised to 6 since); 75 minutes at 8 jobs; 13 figures written to runs/signoff.csv
   * - S3
     - top T15 on P11, slack and clocks only
     - the root gate enable meets setup; full and half mode miss setup by 1.5 ps at one endpoint (wch7_ready into
       u_wch7.occupancy, a port budget whose path carries three hold buffers); shift-mode hold -11.2 ps (SS, scan_in[31]
       into the fabric chain) and -31.0 ps (FF, u_ahb.req into u_cfg_bus's synchronizer, 41 endpoints); clocks pass

Flat checks of the hierarchy (the project's scripts, one corner a session, F1 at 8b5c4fb, F2 at 12814d8):

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Result
   * - F1
     - T14 with P11, routed, extracted
     - setup -9.0 ps at the root gate enable (SS, full and half; the view run reads -7.8); hold +18.7 ps (SS) and
       +4.1 ps (FF) in operation; shift-mode hold -240.8 ps (SS) and -138.7 ps (FF) at the partitions' boundary, where
       the scan clock reaches the partitions' registers at 731 to 783 ps and the top's at 465 to 522 ps; flat and view
       runs agree within 1.2 ps in operation. Clock trees: core 579.9 ps and 57.0 ps, receive 254.7 and 256.3 ps with
       9.1 ps, both pass. Idle power 12.1% of full load at TT (35.63 mW of 294.20 mW, standard cells, clock trees
       included, glitches and memories left out), limit 15%
   * - F2
     - T19 with P14, routed, extracted
     - setup -36.4 ps at SS in full and half mode (the view run reads the same); hold +7.7 ps (FF) and +33.0 ps (SS)
       in operation; shift-mode hold -46.3 ps (SS) and -39.6 ps (FF) at the partitions' boundary, where the view runs
       read +32.3 and -2.7 ps. Clock trees: core 630.2 ps and 104.9 ps, receive 275.7 and 277.0 ps with 10.9 ps,
       both pass. Idle power 12.2% of full load at TT (37.09 mW of 303.55 mW)

Records: ``partition-first-route.rst`` (P4, P5), ``top-first-route.rst`` (T3 to T14), ``top-second-pass.rst`` (T15 to T20), ``port-line-fence.rst`` (P1, P2), ``synthesis-crossings.rst``, ``bench-throughput.rst`` (B1 to B3),
``top-first-placement.rst`` (T1), ``mutants-first.rst`` (M1), ``counters-two-groups.rst`` (B4), and
``mux-enable-timing.rst``. Run T2 is recorded in the commit that made it (a83d4c1): the acknowledgment loop became a
registered credit interface, the grant is registered at each channel, the counter RAM output is registered before the
add, and each channel's line slots are written by pointer.

CI run C5, ``.ci/run`` in a fresh clone at 4ee9847 with an empty HOME and ``LEAN_BUILD=1``, took 75 minutes and
passed; the build folder reached 3,173 MB at most (read every 30 s), against 8,842 MB for a full ``make test`` here
on the same commit's flow. It followed the project's CI failure on 816b405 (no space left on the device after
2,435 s, in the top's final report).

Trial P15 (not kept): the partition with M4 patches over the memory supply vias' pads, drawn after the supply grid
(3,151 patches), routed with 15,755 violations left by the router, so the flow's gate failed on it.

