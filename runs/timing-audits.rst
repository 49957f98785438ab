Top: the timing audits' run time
================================

The sign-off command's sdc, exceptions, clocks and constrained checks rest on one timing audit a mode. In run S6
they stopped at the 60-minute time-out and counted as errors. The top's configuration has given them six times the
time-out since (``patience = 6``).

Run A1 is those four checks alone on the top T23 (before its timing ECO, at 1caebd5), at two jobs, started
2026-12-22 22:32. The command first ran its nine timing sessions (three modes, three corners), then one audit
session a mode, one mode after another. The full mode's audit ran from 22:57 to 00:18, the half mode's to 01:41, and
the shift mode's started then.

Cause
-----

The audit script that the command writes for each mode (``timing/MODE/SS/audit.tcl`` under the run's folder) was
read. Its port census searches the timing graph from each port of the top, once with the constraints as written and
once with the path exceptions held back. In a whole run the table that groups the bits of a bus is empty, so each of
the top's 7,440 port bits is searched alone, about 0.6 to 0.8 s each at this size. Only the early run (``--early``)
groups the bits, which is why the top's early run in CI finishes in minutes. The audit is therefore slow, not hung,
and a mode takes about 80 minutes here, about four hours for three modes run one after another.

Result
------

In A1 the full mode's audit ran from 22:57 to 00:18 and the half mode's to 01:41, and the shift mode's was still running at this commit, so the run has no verdict yet; a check that has not ended counts as not run, not as a pass.

The sign-off command was not changed. The early run's audits, which CI runs on every landing, pass on the placed top.
