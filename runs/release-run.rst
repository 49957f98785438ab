Release runs
============

Release 1.0 needs ``make signoff`` to end with SIGNOFF PASS at both levels from a clean checkout with an empty build
folder, at the commit to be released.

First release run, b80917d (2026-12-23)
---------------------------------------

``make signoff SIGNOFF_JOBS=12`` ran in a fresh clone at b80917d with an empty build folder, from 21:11. The clone
has no locked limits beside it, so the lock check was not applicable there. The limits that the configurations
include are the project's committed copies, which equal the locked files.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - partition flow (RB3)
     - 21:11 to 21:15
     - P18 again, DEF md5 ``85f7f039``
   * - top flow with its timing ECO (RB3)
     - 21:17 to 21:53
     - T30 again, DEF md5 ``244a082c``, netlist ``e35feb76``
   * - partition's whole run (S23)
     - 21:53 to 22:12
     - SIGNOFF PASS, 29 checks pass, 5 not applicable
   * - top's whole run (S24)
     - 22:12 to 00:09, stopped
     - no verdict; 22 checks passed and none failed

S24 was stopped for two reasons. Its record check could only fail: ``runs/signoff.csv`` held the top's figures of
S6 (power 435.3 mW, where T26 and T30 give about 143 mW), and none of the timing audits' figures. Run S25, power
and the audits alone with ``--record`` beside it, ran the audits one mode at a time at three jobs (78 minutes for
full mode) and could not have renewed the file before S24 read it. The shift-mode audit of S24 had itself run 94
minutes by then. And T30 still misses flat shift-mode hold at FF by 0.9 ps (runs O4, O5), which T33 closes
(record scan-trunk-wait) without changing anything that full or half mode times.

The project's own checks ran on a copy of the release run's build folder (run O5). Every check passed but flat
shift-mode hold at FF.

Second run, T33 (be0b31c)
-------------------------

The top's whole run S26 on T33 ran with ``--record`` in the worktree of be0b31c from 00:09, with the partition's run
S23 copied beside it (the partition's GDS is the same file). It had no verdict when the session ended: 22 checks had
passed and none had failed, and the shift-mode timing audit was still in its per-port phase. It was not a release
run either: the partition and the top's flow up to
routing were built in the first release run's clone at b80917d, whose flow equals be0b31c's for both levels but
for the top's timing ECO. A release needs ``make signoff`` again from a clean checkout at the commit to be released.

The timing audits set the length of a whole top run. The full and half mode audits took about 75 minutes each in
both S24 and S26. The shift-mode audit is slower: in S26 its per-port phase wrote about 127 lines a minute, each link
flit input taking two lines (one against the scan clock, one bounded against the link clock), where full mode has
one. Its end was not reached in either run, so a whole top run takes more than three hours and has to start early
in a session.
