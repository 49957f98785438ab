Top: second pass on the sign-off misses
=======================================

Runs T15 to T19 took the misses of the top's first whole sign-off run (S2) one at a time, each in the flow, and
the partition with them (P13, P14). Every run went from synthesis or the floorplan to GDS at four threads.

Root gate enable (T15)
----------------------

S2 missed setup by 5.3 ps at ``u_line_gate.u_icg/ENA``, whose enable was an OR of the partitions' requests. The gate
is clocked near the root, about 390 ps ahead of the registers that it feeds, so the enable had a third of the cycle.
The channels now take their requests on the free clock and the enable is a register, loaded a cycle ahead
(6eebfdb). The sign-off command's timing check on T15 met the gate (S3); the worst endpoint was then a port budget,
-1.5 ps at ``wch7_ready``.

Supply grid and GDS merge (T16)
-------------------------------

The GDS merge joins cells by name. The top and the partition both had a via named ``VIA45_1_2_58_58``, the
partition's with a 120 x 96 nm M4 pad for a memory's supply bar, so every supply stack on the top's M5 straps took
that pad. It made the M4 markers of S2 (bends, spacing, width) and its one LVS short. The partition's GDS is now
copied for the top with its via cells renamed. The counter memories, 12.7 mA each, got M6 and M7 straps of their own
up to M8, and the core grid's M5, M6 and M8 straps were made two to four times denser.

.. list-table::
   :header-rows: 1

   * - Check
     - S2 (T14)
     - T16
   * - IR drop, VDD / VSS
     - 8.58% / 6.97%
     - 1.12% / 1.44%
   * - LVS shorts
     - 1
     - 0
   * - DRC, M4 rules that stock blocks do not break
     - 54,897 markers in 284 windows
     - 312 markers of M4.W.3, all inside the partitions

The markers left in T16 lie at the partition's memory supply vias, whose 96 nm M4 pad is an even multiple of the
minimum width. The memories' GDS is empty, so nothing covers the pad. The partition's own runs (S1, S4) drew other
windows and did not show them.

Shift mode and SLVT (P13, T17)
------------------------------

The flow read mode all, which cuts hold across the functional crossings and times the scan inputs on the core clock
alone, so no shift-mode hold was ever repaired. The hooks after the tree, after global route at the top, and on the
routed design now repair shift-mode hold without SLVT, with nets under a setup floor in operation left alone. On the
routed top, SLVT cells with slack take their LVT twins down to 26% of the cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partition, shift-mode hold SS / FF
     - -0.3 / -2.1 ps (S1)
     - +2.0 / +8.1 ps (P13)
   * - Top, SLVT share
     - 39.91% before the recovery (T17)
     - 26.22% (T17)

Link port buffers (T18)
-----------------------

S2 found 2,076 link ports with no buffer. A strip of six fenced rows above the partitions now holds one fixed buffer
for each of the 2,084 link ports, and the die is 2.688 um taller. The sign-off command's placement check stops on
those rows (an index past its row table), so the router's own legality check stands in, in the flow's gate.

Scan clock (T19)
----------------

The partitions' timing views carry no insertion behind their scan clock pins, so the tree builder hung those pins
at the end of a seven-buffer delay line, and in shift mode the partitions' registers came 332 ps after the top's
(flat run F1). A trunk of four fixed buffers now drives the pins, and the top's own scan branch waits one buffer.

What is left
------------

T19's routed core setup is -42.7 ps at ``u_cmpl.g_bank[2].u_bank.queue_row[5]`` in the flow's report. The path
starts at ``ntf_ready``, whose 305 ps budget counts from the core registers' mean arrival, runs about 255 ps through
the counters' queue logic, and meets a capture clock about 100 ps ahead of that mean. The longest broadcast paths
(port 0 to channel 7) miss by about 23 ps. The same endpoint read -1.6 ps in T17 and -24.4 ps in T18, so it moves
with the tree from run to run. A run with the tree builder's skew target at 20 ps in place of 40 (T20) gave the same
result to the last digit and was not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Routed core setup, flow (ps)
     - Hold (ps)
     - SLVT
     - Overflow after the global-route repair
   * - T15
     - +2.5
     - +9.6
     - 39.74%
     - 2,332
   * - T16
     - +1.2
     - +10.4
     - not read
     - 3,204
   * - T17
     - -1.6
     - +2.4
     - 26.22%
     - not kept
   * - T18
     - -24.4
     - +3.1
     - under 28%
     - 2,412
   * - T19
     - -42.7
     - +7.7
     - 26.01%
     - 941
