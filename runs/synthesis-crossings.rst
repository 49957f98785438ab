Synthesis: crossings cut for synthesis alone
============================================

The partition's first synthesis timed the ingress head-bit crossing (``u_ingress.head_bits`` to ``read_head``, bounded
at 678 ps by ``set_max_delay -ignore_clock_latency``) as a core path and estimated a 218 ps miss. Synthesis then judged
the core clock out of reach and built the whole partition for 752.97 ps. After placement the same path had +319 ps.

The synthesis script now cuts paths between real clocks for synthesis only; layout and sign-off keep the bounds. The
partition's synthesized core target went from 752.97 ps back to 677.97 ps. Virtual port clocks stay timed against the
real clocks of their period.
