Testbench: one port short of rate with two groups in one counter bank
=====================================================================

The counters run's phase "groups 5 and 13" sends 4 KB stores on all four ports at full rate, ports 0 and 1 in group 5
and ports 2 and 3 in group 13, which share counter bank 5. At commit a83d4c1 (run B4) port 3 took 928 flits per 1,000
receive cycles and went 108 cycles without a credit, while the other ports took 1,000. The figure depends on how the
ports' streams line up: with the bench of 84426b5 plus a pause before the phase, pauses of 37 to 503 ns failed (worst
871) and others passed, and the RTL before a83d4c1 gave 999 at the phase's present start (run C1).

Probes bound into a copy of the bench at a83d4c1, over the 1,770-cycle window:

.. list-table::
   :header-rows: 1

   * - Where
     - Reading
   * - counter bank 5
     - takes 3.29 acknowledgments a cycle of 5.0 offered, refused once in the window
   * - outstanding FIFOs
     - 1.3 entries on average, at most 4 of 32; the counters never push back
   * - channel line queues
     - never full when a request arrives
   * - requests refused
     - port 3 359 of 1,736 (20.7%), ports 0 to 2 222 to 238 (about 13%)
   * - grants
     - ports 0 to 2 1,475 to 1,485, port 3 1,377, against about 1,477 needed

So the counters keep up, and the loss is at the channels: two ports' sequential streams meet on one channel in the
same cycles, and round robin does not make up a port's lost contests before its ingress buffer runs dry. A trial that
gave ports refused in their last request priority at the next contest (a register per port at the top, the channels
choosing among the ports behind when any request) passed this phase at 1,000 on every port (grants 1,471 to 1,480),
but then two other runs failed the 6-cycle notification bound where an acknowledgment followed another of the same
bank by one cycle, so the trial was not kept. Both points are open: the channel arbitration, and whether an
acknowledgment one cycle behind another of its bank counts as contention for the 6-cycle bound.
