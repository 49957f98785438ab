Runs
====

Each row is a run that decided something. Layout slacks are at SS with the 5% derates and the stated uncertainties;
hold is at FF. Up to C2 the clocks are ideal and nothing is routed; from P4 on the clocks are propagated through the
built tree and the figures are the flow's own, on extracted wires after detailed routing. Overflow is global
routing's last count of tracks. Cell area is the synthesized netlist's, macros included.

Some commits that the records name are not in this history: the work of a few sessions was recovered into new
commits after their checkouts were lost, and CI runs C6 to C8 ran on a branch of their own. Such a commit names the
state that the run used, which can no longer be checked out.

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
   * - P16
     - 931592a (memory supply vias with 24 nm M4 pads)
     - rsl_port
     - routed
     - +2.5
     - 0
     - +7.8
     - not read
     - 0
     - not read
   * - P17
     - 1caebd5 (P16's supply vias; the merged views and hooks change nothing inside the partition)
     - rsl_port
     - routed
     - +2.5
     - 0
     - +7.8
     - not read
     - 0
     - not read
   * - T23
     - 1caebd5 (tree built without timing, hold kept off the channel inputs' trunks, per-mode partition views), on P17
     - rsl_top
     - routed
     - -50.8
     - not read
     - -31.8 (the slow corner's link inputs, which the flow times with the fast corner's arrival)
     - not read
     - 0
     - not read
   * - L1
     - 1caebd5 (on the partition of 1caebd5)
     - rsl_top
     - routed
     - -50.8
     - not read
     - +10.4 (flat)
     - not read
     - 0
     - 62,406.8
   * - L2
     - 562c3df (credit outputs' shift hold budget)
     - rsl_port
     - routed
     - +0.7
     - 0
     - +6.1
     - not read
     - 0
     - 10,510.6
   * - L2
     - 5e2e1bd (receive clock arrival of the partition of L2)
     - rsl_top
     - routed
     - -39.4
     - not read
     - +10.2 (flat)
     - not read
     - 0
     - 62,211.7
   * - L3
     - a360b39 (top's scan branch waits two buffers), placement of L2
     - rsl_top
     - routed
     - -37.7
     - not read
     - +9.6 (flat)
     - not read
     - 0
     - 62,211.7
   * - I1
     - 6883fec (the partitions' own M7 straps at 2.16 um, offset 0.3 um), on P17, with the timing ECO
     - rsl_top
     - routed
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
   * - I2
     - 33e082d (the same straps at an offset of 1.68 um, clear of the pins' ends), on P17, with the timing ECO
     - rsl_top
     - routed
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
   * - P18
     - e299456 (credit outputs' shift budget, input trunks held during hold repair)
     - rsl_port
     - routed
     - +3.4
     - 0
     - +11.0
     - not read
     - 0
     - 10,254 (cell area at sign-off, S15)
   * - T24
     - e299456 (partitions' own M7 straps, top scan branch two buffers), on P18, with the timing ECO of e299456
     - rsl_top
     - routed
     - -42.7
     - not read
     - -9.6 (u_port0/cfg_rdata into u_cfg_bus.port_rdata, fails the flow's gate)
     - 685 (first route)
     - 0
     - not read
   * - T25
     - da224f0: T24's routed database with the timing ECO timed on the routed SPEF
     - rsl_top
     - routed
     - -12.0
     - not read
     - +3.1
     - 685 (first route)
     - 0
     - not read
   * - T26
     - 6142786 (rows over the whole core, R3's floorplan, and the timing ECO on the routed SPEF), on P18
     - rsl_top
     - routed
     - -46.0 (``ntf_ready`` into the counters' queue rows; the line broadcast -34.6)
     - not read
     - -0.9 (``ntf_ready`` into ``u_cmpl.g_bank[3]``, listed)
     - not read
     - 0
     - not read
   * - T27
     - 5b40517's flow (leaves at a 25 ps slew), built in a worktree, on P18, with the timing ECO of 2341da4
     - rsl_top
     - routed
     - -1.9 (the line broadcast ``u_port0/ln_data[30]`` into ``u_wch7``'s slot registers)
     - not read
     - met in the flow's gate; flat shift-mode hold -2.2 (``lnk2_flit_data[102]`` into ``u_port2``)
     - not read
     - 0
     - not read
   * - T28
     - T27 with a first shift-mode hold pass of the timing ECO on the routed SPEF, at the earlier steps' setup floor (a trial state, not in the history), on P18; HEAD's build gives
       the same DEF and netlist
     - rsl_top
     - routed
     - met in the flow's gate
     - 0
     - met in the flow's gate; flat shift-mode hold -0.8 (the same end, left alone by the pass's 150 ps setup floor)
     - not read
     - 0
     - not read
   * - T30
     - T28 in the worktree with the timing ECO of 592f3d9 and 298e429 (shift-mode pass with a 60 ps setup floor,
       routed repair with 12 ps in hand)
     - rsl_top
     - routed
     - met in the flow's gate
     - 0
     - met in the flow's gate
     - not read
     - 0
     - not read
   * - T31
     - T30's flow with the scan trunk's third wait buffer (a trial state, not in the history), on P18; not kept
     - rsl_top
     - routed
     - -93.2 (the line broadcast ``u_port0/ln_data[321]`` into ``u_wch7``'s slot registers, slow repeaters after
       the routing step's repair)
     - not read
     - met in the flow's gate
     - not read
     - 0
     - not read
   * - T32
     - 9dbef76 (T30's flow with the scan trunk's wait buffer swapped in the timing ECO's patch, on a branch of its
       own), on P18; not kept
     - rsl_top
     - routed
     - met in the flow's gate; flat -0.1 at SS in full mode (the line broadcast)
     - not read
     - met in the flow's gate; flat shift-mode hold +6.3 at FF
     - not read
     - 0
     - not read
   * - T33
     - be0b31c (T30's flow with the wait buffer swapped after the routed repair, HB2xp67), on P18; DEF md5
       ``4b97cb09``
     - rsl_top
     - routed
     - met in the flow's gate; flat +1.1 at SS
     - not read
     - met in the flow's gate; flat +9.6 at FF, +7.3 at FF in shift mode
     - not read
     - 0
     - not read
   * - R1
     - 90bda57 (rows beside the partitions, cut at their halos, under hard blockages), on P18
     - rsl_top
     - placement
     - +1.2
     - 0
     - not read
     - not routed
     - not routed
     - 62,211.7
   * - R2
     - 90bda57 with the pieces between the partitions removed, on P18
     - rsl_top
     - placement
     - -13.3
     - -53.3
     - not read
     - not routed
     - not routed
     - 62,211.7
   * - R3
     - 1b3a0b8 (only the west edge's pieces beside the partitions), on P18, with the timing ECO
     - rsl_top
     - routed
     - -10.1
     - not read
     - +4.6
     - 4,850
     - 0
     - 62,211.7
   * - R9
     - 1b3a0b8 with the east edge's pieces in place of the west edge's, on P18
     - rsl_top
     - global route
     - -40.1
     - not read
     - not read
     - 4,065
     - not routed
     - 62,211.7
   * - R10
     - e299456 again, on P18, stopped after the placement repair
     - rsl_top
     - placement
     - the same global placement and repair as e299456
     - not read
     - not read
     - not routed
     - not routed
     - 62,211.7
   * - R11
     - e299456 with the global placement's random seed at 2, on P18
     - rsl_top
     - global route
     - -64.6
     - not read
     - not read
     - 5,076
     - not routed
     - 62,211.7
   * - P19
     - 58c4c12 (the single-entry rule of the bank choice, nearest bank still counted from the slot plus four)
     - rsl_port
     - routed
     - +4.7 (routing step)
     - 0
     - +6.6 (routing step)
     - not read
     - 0
     - not read; superseded by P20 before any sign-off run
   * - P20
     - 5da7817 (the bank choice counted from the slot), DEF md5 ``e12c85b8``
     - rsl_port
     - routed
     - +6.9 (routing step); +7.4 at sign-off (S28)
     - 0
     - +0.5 (routing step); +4.3 at sign-off (S28)
     - not read
     - 0
     - 10,298.5 (cell area at sign-off, S28)
   * - T34
     - 5da7817 on P20, with the timing ECO, DEF md5 ``624dc8e6``
     - rsl_top
     - routed
     - -19.0 in the flow's gate; -19.2 at sign-off (S29), 15 endpoints, all ``ntf_ready`` into the counters' queue
       rows
     - -139.4 at sign-off (S29)
     - +2.1 at sign-off (S29)
     - not read
     - 0
     - not read
   * - T35
     - trial, not in the design: T34's flow with the counters' queue choosing the pop last
       (``trials/T35-notify-queue-pop-last.diff``), on P20, with the timing ECO, DEF md5 ``86ab98cb``
     - rsl_top
     - routed
     - +2.5 (routing step); -237.3 at sign-off (S31), 110 endpoints into u_wch3's slot registers behind four hold
       cells of the timing ECO's shift-mode pass
     - not read
     - -3.5 in shift mode at SS at sign-off (S31)
     - not read
     - not read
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
   * - M5
     - 4ca1f41
     - mutants at the partition
     - 26 of 30 and 19 of 20; survivors 0, 9, 16, 28 and 103
   * - M6
     - 4ca1f41, bench with the first form of the probe checks
     - mutants at the top
     - 29 of 30 and 20 of 20; survivor 19
   * - M7
     - 24b2d5d
     - mutants at the partition, with the room-order checks
     - 27 of 30 and 20 of 20; survivors 0, 9 and 28 (see mutants-second)
   * - M8
     - 24b2d5d
     - mutants at the top
     - 29 of 30 and 20 of 20; survivor 19
   * - B7
     - 66129ca's RTL, e88fdd3's bench
     - sustained run, 4 KB stores at random line-aligned offsets
     - fails on seeds 1 to 3 of 4 and on 69 of 96 (a port short of credits; see sustained-rate)
   * - B8, B9
     - trials, not committed
     - sign-off bench with the slots reserved against every request
     - scattered fails, 954 to 976 on the lowest port at seeds 1 to 6
   * - B10
     - 7729fa8
     - sign-off bench and sustained run, single-bank rule
     - 12 pass; sustained no port short at seeds 1 to 96; one_bank mix 885 (design review R3-1)
   * - B11
     - 58c4c12
     - sign-off bench and sustained run, single-entry rule
     - 12 pass; sustained no port short at seeds 1 to 96; every mix 1,000 at seeds 1 to 8; the scoreboard's
       notification check misjudges contention on some seeds (see sustained-rate)
   * - B12
     - 4d30440 (the scoreboard's contention rule)
     - ``make sustained``: mixes lines, one_bank and unaligned at seeds 1 to 4
     - 12 of 12 pass, every carrying port 30,000 flits in 30,000 receive cycles, sustained figures 1,000 (lines at
       seeds 1 to 40 also pass, with 6 to 26 latencies judged a seed)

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
   * - S7
     - partition P17, recorded
     - SIGNOFF PASS, 29 checks pass, 5 not applicable; setup +4.2 ps, hold +1.6 ps; IR drop 0.870% (VDD) and 0.831%
       (VSS); DRC clean on the 40 of 200 windows that the deck drew; 61 minutes at 4 jobs (excerpt in
       ``excerpts/S7-rsl_port.txt``)
   * - S8
     - top T23 on P17, slack and electrical only
     - electrical passes; setup -56.0 ps at SS over 129 endpoints (2.07 ns in all) in full and half mode: wch5_ready
       and wch6_ready into their channels' read selects and occupancy (30 and 26 endpoints), ntf_ready into the
       counters' queue rows (34), the reset synchronizer into u_wch6.ack_sampled (the worst), and 41 line broadcast
       ends; every failing end holds 26 to 70 ps of hold slack at FF, and the worst paths carry two to six hold cells;
       hold +10.5 ps
   * - S9
     - top T23 with the timing ECO at 431f05b (repair margin 2 ps), slack and electrical only
     - setup -0.2 ps at one endpoint (u_port1/ln_data[155] into u_wch7), hold +5.5 ps; electrical passes
   * - S10
     - top T23 with the timing ECO at 431f05b (repair margin 6 ps), slack and electrical only
     - setup +5.9 ps and hold +4.4 ps in every mode and corner; electrical passes; the two pending setup rows then
       failed as having nothing under them, and were removed
   * - S11
     - top T23 with the timing ECO on P17, every check but clocks, sdc, constrained and exceptions (-j 4)
     - 22 checks pass, slack (+5.9 ps setup, +4.4 ps hold), electrical, DRC (293 of 1,462 windows, none with a
       marker), LVS, equivalence, bench, coverage, mutants, gate-level simulation and levels (reading S7) among them;
       IR drop fails (1.81% VDD, 2.00% VSS, at u_port1); crossings fail on 42,016 paths at the partitions' pins taken
       as scan_clk captures (see S12, S13); record fails on the figures that moved since S6; placement stops as
       before ('tool:'); 102 minutes (excerpt in ``excerpts/S11-rsl_top.txt``)
   * - S12
     - top T23 with the timing ECO, crossings and slack, with the partition view's scan clock arcs conditioned on
       test_mode (6263bf8)
     - crossings fail as in S11: the check does not read the view's condition
   * - S13
     - as S12, with the crossing entries of 065359f
     - crossings pass (18 of 18); slack passes (63 of 63), setup +5.9 ps and hold +4.4 ps as in S10
   * - S14
     - top T23 with the timing ECO, slack, power and routing with ``--record``
     - the three pass; the five figures that moved since S6 (setup +5.9 ps, hold +4.4 ps, power 435.34 mW with the
       partitions, wire length 2.32 m, period) written to ``signoff.csv``
   * - V1
     - partition P17 and top T23 with the timing ECO, ``make views`` at 431f05b
     - every view written and listed: GDS, LEF, routed netlists with and without physical cells, SPEF, Liberty of
       each mode at SS, TT and FF for both levels, plain constraints of each mode (the top's a corner)
   * - V2
     - partition P18 and top T33, ``make views`` in a worktree at be0b31c on a copy of T33's build (2 minutes at
       -j 4)
     - every view written and listed, as V1: the partition's GDS (81.0 MB), LEF, netlists, SPEF and Liberty of each
       mode at SS, TT and FF, the top's the same (GDS 334.2 MB, SPEF 356.2 MB) with constraints of each mode and
       corner
   * - A1
     - top T23 before the timing ECO, the timing audits alone (sdc, exceptions, clocks, constrained, -j 2)
     - the full mode's audit ran 81 minutes and the half mode's 83; the shift mode's was still running at this commit; no verdict yet
   * - A2
     - top T23's placement, the early run at 065359f (-j 4)
     - sdc (39 of 39), exceptions (3 of 3) and constrained (26 of 26) pass, with the bits of each bus grouped; the
       clock group that CI run C8's early run failed on is gone; 36 minutes
   * - S15
     - partition P18, whole run (-j 4, 54 minutes)
     - SIGNOFF PASS, 29 checks pass, 5 not applicable; setup +2.7 ps, hold +3.6 ps; DRC clean on the 40 of 200
       windows that the deck drew; record passes against ``signoff.csv`` (excerpt in ``excerpts/S15-rsl_port.txt``)
   * - S16
     - top T25, slack only (-j 3)
     - setup -18.5 ps at SS in full and half mode, 9 endpoints (71.6 ps in all): the line broadcast from
       ``u_port3/ln_data[506]`` into ``u_wch0``'s slot registers and ``ntf_ready`` into ``u_cmpl.g_bank[2]``'s queue
       rows; hold +1.7 ps; the flow's gate read -12.0 ps on the same layout
   * - A3
     - top T25, the timing audits alone (-j 6)
     - stopped after 40 minutes to free the machine for S17: two modes' audits ran side by side, each about 3,700 of
       the top's 7,440 port bits into its first search after 25 minutes, so about 100 minutes a mode here; no verdict
   * - S17
     - top T26 on P18, whole run (-j 6, 173 minutes)
     - SIGNOFF FAIL, 24 checks pass, placement (the rows over the core), IR drop (1.14% VDD, 1.35% VSS, with the
       partitions' power from S15), DRC on 293 of 1,462 windows, LVS, equivalence, bench, coverage, mutants, gate-level
       simulation, crossings, electrical and the four timing audits (sdc, exceptions, constrained, and clocks but for
       port skew) among them; fails slack (setup -30.3 ps over 48 endpoints, hold -5.6 ps, at ntf_ready), port skew
       of the core clock (38.4 ps of 33.9 at u_cmpl.ntf_group[2]), levels (the partition's GDS of this build differs
       from S15's in its time stamps only, so no partition run judged it), IR (its pending row had nothing under it)
       and record (figures that moved); excerpt in ``excerpts/S17-rsl_top.txt``
   * - RB1
     - partition P18, rebuilt only, with the committed views
     - 7 of 7 items pass
   * - O1
     - P18 and T26, the project's own checks, flat timing and clock trees (``make -k own-checks flat-timing
       clock-tree``)
     - Vt (SLVT 4.19% partition, 26.07% top), channels (1.2 and 5.058 um), scan chains (24 and 128, longest 674 and
       608, no crossing between trees), scan shift (91,376 bits), pin order and multiplexer enables pass; receive
       insertion 260.9 ps and skew 5.5 ps at both rates pass; core insertion 671.8 ps fails its 640 ps (skew 116.1 ps
       of 120); flat timing misses only at ntf_ready (-42.0 ps setup at SS, -1.6 ps hold at FF, -0.5 ps in shift
       mode); at the partitions' boundary flat hold at FF reads +19.0/+11.7 ps (full) and +10.1/+32.7 ps (shift)
       into and out of the partitions, the views +18.8/+10.4 and +10.1/+32.7
   * - S18
     - top T27, slack and clocks (-j 6, stopped after slack)
     - setup -5.5 ps at SS in full and half mode over 7 endpoints (16.5 ps in all), the line broadcast from
       ``u_port3/ln_data[499]`` into ``u_wch0``'s slot registers; shift-mode hold -1.1 ps at FF at
       ``lnk2_flit_data[102]`` into ``u_port2``; nothing at ``ntf_ready``; the flow's gate read -1.9 ps on this layout
   * - S19
     - partition P18 as rebuilt in HEAD's build folder (its DEF equals S15's, its GDS was written again), whole
       run (-j 7, 31 minutes)
     - SIGNOFF PASS, 30 checks pass, among them rebuilt (7 of 7), 4 not applicable; setup +2.7 ps, hold +3.6 ps;
       DRC clean on the 40 of 200 windows that the deck drew (excerpt in ``excerpts/S19-rsl_port.txt``)
   * - S20
     - top T28, slack only (-j 4, 17 minutes)
     - setup -2.2 ps at SS in full and half mode over 3 endpoints (4.7 ps in all), the line broadcast from
       ``u_port3/ln_data[449]`` into ``u_wch0``'s slot registers, which the ECO's repair read at +3.6 ps; shift-mode
       hold -0.3 ps at ``lnk2_flit_data[102]``
   * - S21
     - top T30, slack only (-j 6, 14 minutes)
     - passes every mode and corner: setup +1.0 ps, hold +0.2 ps; fails only on the pending row ``rsl_top:slack:*``,
       under which nothing failed
   * - S22
     - top T30 on P18 (S19 in the same build folder), whole run (-j 10), started 19:07
     - not ended at this commit; after 62 minutes 23 checks had passed and none had failed: lock, size, placement,
       structure, design, grid, equivalence, bench, crossings, rtl, coverage, power, LVS, parasitics, electrical,
       slack (63 of 63), corners, IR, mutants, routing and DRC among them
   * - RB2
     - the top's flow of 298e429 from an empty top build folder, in a worktree, with P18's build
     - the same DEF and netlist as T30; the flow's gate passes at both levels
   * - O2
     - T27 on P18, flat timing and clock trees
     - core insertion 563.7 ps and skew 67.2 ps, receive 259.8 to 260.9 ps and 5.5 ps, all pass; flat setup -1.6 ps
       at SS in full and half mode (the broadcast), flat shift-mode hold -2.2 ps at FF (``lnk2_flit_data[102]`` into
       ``u_port2``), the views the same
   * - O3
     - T28 on P18, flat timing and clock trees
     - core insertion 563.8 ps and skew 67.2 ps, receive as O2, all pass; flat timing passes in full and half mode
       at SS (setup +0.1 ps) and FF; shift-mode hold -0.8 ps at FF at the same end, the views the same
   * - O4
     - P18 and T30, the project's own checks, flat timing and clock trees (in the worktree's build folder)
     - Vt (SLVT 4.19% partition, 26.12% top), channels (1.2 and 5.058 um), scan chains (longest 674 and 608), scan
       shift (91,376 bits), pin order and multiplexer enables pass; core insertion 566.4 ps and skew 68.8 ps, receive
       259.8 to 260.9 ps and 5.5 ps pass; flat timing passes in full and half mode (setup +1.1 ps at SS, hold
       +9.6 ps at FF) and misses shift-mode hold at FF by 0.9 ps at ``lnk2_flit_data[102]`` into ``u_port2`` (views
       -0.8 ps); at the partitions' boundary flat hold at FF reads +18.8 ps or more into the partitions and +30.0 ps
       or more out of them in full mode
   * - RB3
     - the release run's flow: ``make signoff SIGNOFF_JOBS=12`` in a fresh clone at b80917d with an empty build
       folder, started 21:11
     - the partition's flow ended at 21:15 and the top's, timing ECO included, at 21:53; the partition's DEF equals
       P18's (md5 ``85f7f039``) and the top's DEF and netlist equal T30's (``244a082c``, ``e35feb76``)
   * - S23
     - partition P18 in the release run, whole run (-j 12, 21:53 to 22:12)
     - SIGNOFF PASS, 29 checks pass, among them rebuilt (7 of 7) and record, 5 not applicable (lock, since the clone
       has no locked limits beside it); setup +2.7 ps, hold +3.6 ps; IR 0.870% VDD and 0.831% VSS; DRC clean on 40
       of 200 windows (excerpt in ``excerpts/S23-rsl_port.txt``)
   * - S24
     - top T30 in the release run, whole run (-j 12, from 22:12), stopped at 00:09
     - no verdict: 22 checks had passed and none had failed (slack 63 of 63, IR 1.17% VDD and 1.41% VSS in the
       router's log, DRC on 293 of 1,462 windows, LVS, equivalence, gate-level simulation, mutants among them), and
       the shift-mode timing audit was still running after 94 minutes; the record check could only fail, because
       ``runs/signoff.csv`` still held the top's figures of S6 and lacked the timing audits' (excerpt in
       ``excerpts/S24-rsl_top.txt``)
   * - S25
     - top T30, power and the timing audits with ``--record`` (-j 3, from 22:48), stopped at 00:09
     - power passed; the audits ran one mode at a time, 78 minutes for full mode alone, and could not end before
       S24; nothing was recorded
   * - S26
     - top T33 on P18 (S23's run copied beside it, the partition's GDS the same file), whole run with ``--record``
       (-j 12), in the worktree of be0b31c, started 00:09
     - no verdict: 22 checks had passed and none had failed when the session ended (slack 63 of 63, IR 1.17% VDD and
       1.41% VSS in the router's log, DRC on 293 of 1,462 windows, LVS, equivalence, gate-level simulation, mutants
       among them); the full and half mode timing audits had ended after about 75 minutes each, and the shift-mode
       audit, after 83 minutes, was in its per-port phase at about 127 lines a minute, with 5,115 of that phase's
       lines written against full mode's 14,532 (excerpt in ``excerpts/S26-rsl_top.txt``)
   * - O5
     - P18 and T30 of the release run, the project's own checks (``make own-checks check-netlists flat-timing
       clock-tree idle-power hierarchy-faults rate-switch`` in a worktree at b80917d on a copy of its build)
     - as O4: every check passes but flat shift-mode hold at FF, -0.9 ps at ``lnk2_flit_data[102]`` into
       ``u_port2`` (views -0.8 ps); idle power 12.8% at TT (39.16 of 305.58 mW), 14.6% at SS, 12.7% at FF, all nine
       root gates closed (record idle-power); rate switch on the routed partition at SS and FF and the receive
       clock checks pass; the hierarchy's bad inputs each fail for their planted reason
   * - O6
     - T33 on P18, flat timing, the flow's gate and the top's routed checks (in the worktree of be0b31c)
     - all pass: flat setup +1.1 ps at SS, hold +9.6 ps at FF, shift-mode hold +7.3 ps at FF and +17.7 ps at SS,
       views within 0.4 ps of flat in hold; equivalence with the RTL, four-state, Vt (SLVT 26.12%), channels, scan
       chains, pin order and scan shift (record scan-trunk-wait)
   * - O7
     - T33 on P18, the rest of the project's own checks (``make clock-tree idle-power hierarchy-faults rate-switch
       own-checks`` in a worktree at be0b31c on a copy of its build)
     - all pass: core insertion and skew and the receive trees as on T30 (O5); idle power 12.8% at TT (39.16 of
       305.58 mW), 14.6% at SS and 12.7% at FF, the same as T30 to the printed digits, nine of nine root gates
       closed; the rate switch on the routed partition and the receive clock checks; the hierarchy's bad inputs
       each fail for their planted reason
   * - IR1
     - top I2 on P17, ir only, without the partition's run in the build folder
     - ir passes: VDD 1.1079% and VSS 1.3614% at clock buffers on the core's left edge; every partition at 0 W
   * - IR2
     - top I1 on P17, ir only, with the partition's run S7
     - ir passes: VDD 1.2017% (8.41 mV) and VSS 1.2577% (8.8 mV) at clock buffers on the core's left edge; the
       partitions drop 3.5 to 5.7 mV
   * - IR3
     - top I2 on P17, ir only, with the partition's run S7
     - ir passes: VDD 1.1079% (7.75 mV) and VSS 1.3614% (9.53 mV) at the same left-edge buffers as IR1; the
       partitions drop 1.8 to 5.7 mV
   * - S3
     - top T15 on P11, slack and clocks only
     - the root gate enable meets setup; full and half mode miss setup by 1.5 ps at one endpoint (wch7_ready into
       u_wch7.occupancy, a port budget whose path carries three hold buffers); shift-mode hold -11.2 ps (SS, scan_in[31]
       into the fabric chain) and -31.0 ps (FF, u_ahb.req into u_cfg_bus's synchronizer, 41 endpoints); clocks pass
   * - R4
     - the placement of e299456 on P18, placement only
     - stops as on T23: 'vector::_M_range_check: __n (which is 1220) >= this->size() (which is 489)'
   * - R5
     - R1's placement, placement only
     - passes (4 of 4); cell area 14,374 um2
   * - R6
     - R3's placement, placement only
     - passes (4 of 4); cell area 14,098 um2 (14,130 at e299456)
   * - R7
     - R3 with the timing ECO, placement only
     - passes (4 of 4); nearest tap within 12.42 um; the command notes that nothing fails under the pending row
       rsl_top:placement:legal, removed since
   * - R8
     - e299456 with the timing ECO on P18, placement only
     - stops as R4
   * - S27
     - partition P20 (5da7817), whole run with ``--record`` (-j 8), in the working checkout
     - fails on crossings alone: the receive chain 0 of P20 ends in a capture-band register, which the entry for a
       receive register at ``scan_out`` did not name (aa9f4f0 names it); 28 checks pass, setup +7.4 ps, hold +4.3 ps
   * - S28
     - partition P20 with aa9f4f0's configuration, whole run with ``--record`` (-j 8), 16:46 to 17:15
     - SIGNOFF PASS, 29 checks pass; setup +7.4 ps, hold +4.3 ps, IR 0.870% VDD and 0.829% VSS, DRC clean on 40 of
       200 windows, mutants 27 of 30 and 20 of 20 (excerpt in ``excerpts/S28-rsl_port.txt``); its bench was that of
       7a423d9
   * - S28b
     - partition P20, design, bench, coverage, mutants and gate-level simulation with the bench of 4d30440 (-j 3)
     - all five pass
   * - S29
     - top T34 on P20, slack only (-j 6)
     - setup -19.2 ps at SS in full and half mode over 15 endpoints, all ``ntf_ready`` into the counters' queue rows;
       hold +2.1 ps (record top-notify-queue)
   * - S30
     - top T34 on P20, whole run with ``--record`` (-j 8), started 17:18 beside S28b, the idle-power run and T35's
       flow
     - no verdict: stopped by the out-of-memory killer after about 9 minutes, with lock, size, design, structure,
       placement, grid, crossings and equiv passed
   * - S31
     - trial T35 on P20, slack only (-j 6)
     - setup -237.3 ps at SS over 110 endpoints (``u_wch3.order`` into its slot registers behind four hold cells);
       shift-mode hold -3.5 ps at SS and -2.1 ps at FF (record top-notify-queue)
   * - O8
     - T34 on P20, flat timing of the hierarchy in every mode and corner (``make flat-timing`` in a worktree at
       3b0ded1 on a copy of the build)
     - setup -21.0 ps at SS in full and half mode (``ntf_ready`` into the queue rows), +134.4 ps at FF; hold +4.3 ps at
       FF; shift-mode hold +3.4 ps at FF and +11.5 ps at SS; into the partitions +27.0 ps and out of them +7.4 ps at
       SS, the views within 2 ps of flat
   * - O9
     - T34 on P20, the rest of the project's own checks (``make -k clock-tree idle-power hierarchy-faults rate-switch
       rx-clock-checks own-checks check-netlists flow-ci`` in the same worktree)
     - all pass but the flow's gate (-19.0 ps at the queue rows, listed in the pending file since 26bfc1d): core
       insertion 573.5 ps and skew 54.1 ps over 80,825 registers; receive 276.4 to 277.1 ps and 8.8 ps; idle power
       13.5% at TT (41.593 of 307.710 mW), 15.4% at SS, 13.5% at FF, nine of nine root gates closed; rate switch on
       the RTL and on the routed partition at SS and FF; receive clock checks in every mode and corner; SLVT 4.39% and
       25.98%; channels 1.2 and 5.058 um; scan chains (longest 674 and 608), pin order, scan shift, equivalence,
       four-state; every planted fault fails for its reason

Flat checks of the hierarchy and runs on the routed partition (the project's scripts, one corner a session, F1 at
8b5c4fb, F2 at 12814d8, F3 at bd53598, G1 at 082ef1b, G2 at 6142786):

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
   * - F3
     - rebuilt at 4ca1f41, routed, extracted
     - idle power 12.2% at TT (37.09 mW of 303.55 mW), 13.9% at SS and 12.1% at FF; the top holds 28.97 mW of the
       idle figure; all nine root gates close within 19.8 ns of their port's last flit (see idle-power)
   * - G1
     - partition rebuilt at 4ca1f41, routed, SDF from its extracted parasitics
     - rate switch passes on the RTL (narrowest phase 0.400 ns) and on the routed partition at SS and FF (no store
       lost or repeated, no switch phase narrower than the steady ones; the steady full-rate low phase is 384 ps at
       the SS leaf); multiplexer gates' clock gating checks and the receive trees' pulse widths pass in every mode
       and corner (see rate-switch)
   * - G2
     - partition P18 (DEF md5 ``85f7f039``), routed, SDF from its extracted parasitics
     - rate switch passes on the RTL and on the routed partition at SS and FF (2,765 and 2,757 stores, none dropped,
       no switch phase narrower than the steady ones; the steady full-rate low phase is 383 ps at the SS ungated
       leaf); gating checks (worst hold +161.6 ps at FF) and pulse widths (worst slack +290.46 ps) pass in every mode
       and corner (see rate-switch)

Functional ECOs on the partition as built at 1caebd5 (``make eco-rsl_port``; setup on the core clock at SS, hold at
FF, from the flow's gate report, +2.5 and +7.8 ps before every run):

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Result
   * - E1
     - before 3306699, case not kept
     - saturation flag in bit 32 of a drop-counter read
     - 5 cells in, 1 out, 14 nets routed again, no DRC; slacks unchanged; equal to the changed RTL (8.9 s); against
       the original RTL no answer (exit 2) after about 11 minutes
   * - E2
     - 3306699
     - clear flag in bit 32 (the committed case)
     - 1 cell in, 1 out, 8 nets, no DRC; slacks unchanged; equal to the changed RTL, not equal to the original (exit 1)
   * - E3
     - 821cc5e
     - preload of the drop counter
     - 91 cells in, 48 out, 10 resized, 243 nets, no DRC; setup -37.0 ps at the new counter inputs
   * - E4
     - a6b40eb
     - preload of the drop counter, with the routed repair
     - as E3, and the repair resized 10 cells and added 8 hold buffers; setup +2.4 ps, hold +7.8 ps, rule check 0
   * - E5
     - edf02c7
     - clear flag in bit 32 (the committed case)
     - as E2, with the repair changing nothing; stage 6 s, whole target 90 s; equal to the changed RTL (9.4 s), not
       equal to the original (exit 1, 33.9 s)
   * - E6
     - 8a6d360
     - clear flag in bit 32, from an empty ECO folder
     - the figures of E5; stage 8 s, whole target 111 s with the base gate report

Records: ``partition-first-route.rst`` (P4, P5), ``top-first-route.rst`` (T3 to T14), ``top-second-pass.rst`` (T15 to T20), ``port-line-fence.rst`` (P1, P2), ``synthesis-crossings.rst``, ``bench-throughput.rst`` (B1 to B3),
``top-first-placement.rst`` (T1), ``mutants-first.rst`` (M1), ``mutants-second.rst`` (M5 to M8), ``counters-two-groups.rst`` (B4),
``mux-enable-timing.rst``, ``idle-power.rst`` (O5, F3 before it), ``rate-switch.rst`` (G2), ``memory-supply-vias.rst`` (P16,
and T21, the top to its supply grid), ``functional-eco.rst`` (E1 to E6), ``top-cell-growth.rst`` (the cells
that layout added to T23, before and with the timing ECO of run S10), ``top-setup-closure.rst`` (S8 to S10),
``timing-audits.rst`` (A1), ``scan-lockup.rst`` (L1 to L3), ``top-ir-drop.rst`` (S11's drop over the
partitions, I1, I2 and IR1 to IR3), ``top-rows.rst`` (R1 to R11) and ``top-clock-tree.rst`` (CT0 to CT7, T27 to T31), ``scan-trunk-wait.rst`` (T32, T33),
``release-run.rst`` (the release runs), ``sustained-rate.rst`` (B7 to B11) and ``top-notify-queue.rst`` (T34, T35, S29 to S31). Run T2 is
recorded in the commit that made it (a83d4c1): the acknowledgment loop became a registered credit interface, the
grant is registered at each channel, the counter RAM output is registered before the add, and each channel's line
slots are written by pointer.

CI run C5, ``.ci/run`` in a fresh clone at 4ee9847 with an empty HOME and ``LEAN_BUILD=1``, took 75 minutes and
passed; the build folder reached 3,173 MB at most (read every 30 s), against 8,842 MB for a full ``make test`` here
on the same commit's flow. It followed the project's CI failure on 816b405 (no space left on the device after
2,435 s, in the top's final report).

CI runs C6 to C8 ran ``.ci/run`` in fresh clones of the CI branch, each with an empty HOME and no other variable
than PATH (``env -i``), while other layout runs shared the machine (load average 5 to 20 in C7, 10 to 28 in C8, on
15 cores). ``.ci/run`` runs ``make -j 4 -k test SIGNOFF_JOBS=3``. The flow of both levels runs in ``-j1`` makes of
its own, to the partition's views, to the top's placement and to the top's last stage. Three lanes of one job at a
time run beside it: the partition's function run and then the top's placed checks, the top's function run and then
the RTL checks, and the unit benches and then the partition's checks. The top's routed checks come last.

Run C6, at 99e00ca on 1caebd5, was stopped after 718 s. The partition's views were written at 456 s, and the make of
the RTL checks, which read the jobserver, took the job slot that the flow gave back, so the top's flow had not
started 260 s later. The lanes of one job at a time, whose makes read no jobserver, came from this run.

Run C7, at 5014fe6 on 1caebd5, took 4,419 s and failed twice. The multiplexer enable check read FLOW_HOME from the
environment, which ``env -i`` leaves out (fixed in f2af984). The top's early run failed constrained on crossings
between core_clk and scan_clk in full and half mode that no bound covered; constrained passed in C8, on main's
be194ca. Everything but the top's early run was done at 1,714 s. At ``-j 3`` the early run audited its three modes
one after another (17, 19 and 20 minutes), so the top's early run now takes nine jobs, with which its audits run
side by side.

Run C8, at 2af6aec on be194ca, took 2,580 s and failed on one item: the top's early run found that
``set_clock_groups`` at ``constraints/rsl_top.sdc:72`` matches no path in any mode (exceptions). Every other check
passed, the flow's gate among them with no unexcused miss. The top's flow, which now ends with the timing ECO, and
the top's early run ended 31 s apart and set the time. The build folder reached 5,907 MB at most, during the top's
timing ECO, when the top's folder held 4,191 MB; bfc5585 removes about 1.3 GB of that in a lean build and has not
run in CI. Its linked ECO input was tried alone, by the top's timing ECO on C8's finished top, which ran through in
120 s.

.. list-table::
   :header-rows: 1

   * - Step (seconds from the start)
     - C7
     - C8
   * - partition to its views
     - 4 to 437
     - 4 to 623
   * - top to its placement
     - 437 to 854
     - 623 to 937
   * - top to its last stage
     - 854 to 1,686
     - 937 to 2,543
   * - function run, partition
     - 4 to 796
     - 4 to 944
   * - function run, top
     - 4 to 1,297
     - 4 to 1,513
   * - unit benches
     - 4 to 852
     - 4 to 959
   * - partition's checks (its early run first)
     - 852 to 1,345
     - 959 to 1,765
   * - RTL checks
     - 1,300 to 1,313
     - 1,517 to 1,537
   * - top's early run
     - 854 to 4,415 (``-j 3``)
     - 946 to 2,574 (``-j 9``)
   * - top's routed checks and the flow's gate
     - 1,686 to 1,714
     - 2,543 to 2,578
   * - whole run
     - 4,419
     - 2,580
   * - build folder at most, every 30 s
     - 3,454 MB
     - 5,907 MB

The number of threads of the run that were running at a sample (every 30 s) averaged 2.8 in C7 and 9.7 in C8. It
was above 15 in 3 of 138 samples of C7 and in 15 of 73 of C8, with 67 at most, in the top's routed checks. Three
steps ran more threads than their pinned counts for seconds at a time, each measured alone on C8's build: the
equivalence check's certificate check at the top with up to 62 (26 s in all), the top's four-state reset check with
22 (one process of four threads for each state, 6 s), and, seen in C7, the top's synthesis with 14. The samples of
27 to 34 in C8's first 140 s, while the function runs, the unit benches and the partition's placement ran together,
were not traced to a tool (``tools/README.rst`` names the tools of each step).

Trials CT0 to CT7 (not kept as layouts): the top's clock tree built on T26's placement with other slew, skew and
clustering settings and timed on estimated parasitics; CT3's 25 ps leaves went into the flow (see top-clock-tree).

Trial P15 (not kept): the partition with M4 patches over the memory supply vias' pads, drawn after the supply grid
(3,151 patches), routed with 15,755 violations left by the router, so the flow's gate failed on it.

Trial L4 (not kept): the top of L3 with its scan branch waiting three buffers, on L2's placement. Flat shift-mode
hold at FF read +17.8 ps into the partitions and +23.0 ps out of them, but -1.9 ps inside the top, from
``u_ahb.req_wdata[9]`` into ``u_cfg_bus.wdata[9]`` (see scan-lockup).

CI run C10, ``.ci/run`` in a fresh clone at be0b31c (T33's flow) with an empty HOME, took 2,883 s and passed; the
flow's gate passed with no listed miss. It rebuilt P18 and T33 from an empty build folder to the same DEFs (md5
``85f7f039`` and ``4b97cb09``). The sign-off command's whole run S26 ran beside it at 12 jobs for all of
its 48 minutes, so the time is not comparable with C9's.

CI run C9, ``.ci/run`` in a fresh clone at 97915b8 with an empty HOME, took 43.0 minutes and passed, the flow's gate
with its two listed misses at ntf_ready. Its top equals T26 (same DEF and netlist). The project's CI on the earlier
landing failed after 1,916 s on the flow's gate: T24's hold miss (-9.6 ps) was not listed.
