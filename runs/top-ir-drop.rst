Top IR drop over the partitions
===============================

The top's supply grid has M1 and M2 rails, M5 straps at 2.7 um, M6 at 5.4 um, M7 straps 0.544 um wide at 10.8 um,
M8 straps 1.6 um wide at 5.4 um and M9 straps 1.6 um wide at 21.6 um, each pitch counted per net. The four
partitions (``rsl_port``) bring their supply on M6 pin straps 0.544 um wide at 10.8 um per net, 18 a net, which run
across the partition from 1.08 to 98.118 um. The top's macro grid ``partitions`` joins them to the M7 straps above.
Sign-off's ir check feeds each rail from its 20 M9 straps and gives each partition its power as one instance
(73.25 mW in run S11).

Cause
-----

Sign-off's ir check failed on T23 with the routed timing ECO (run S11):

.. code-block:: text

   drop/VDD  1.8053 % (at most 1.5), 12.6 mV at u_port1 (159.039, 226.308)
   drop/VSS  1.9996 %, 14 mV at u_port1 (159.039, 225.668)

The check's current file shows where a partition's current enters the grid. It enters each of the 18 M6 pin straps
of a net at one node, at the partition's middle (49.6 um from its left edge), and runs along the pin to the nearest
M6-M7 vias. With the core grid's M7 at 10.8 um, that node lay up to 4.76 um from a via, and the partitions, 104.256 um
apart, stand at different offsets to the straps. The pin segments from the node to the nearest via carry 3.3 to 5.3
mA each. Their drop is most of each partition's figure, and the grid from M7 up adds 2 to 4 mV:

.. list-table::
   :header-rows: 1

   * - Partition
     - Nearest M7 strap, VDD / VSS (um)
     - Drop on the M6 pin segments, VDD / VSS (mV)
     - Drop at the partition, VDD / VSS (mV)
   * - u_port0
     - 2.94 / 2.30
     - 8.1 / 6.7
     - 11.8 / 12.0
   * - u_port1
     - 4.12 / 4.76
     - 10.4 / 11.0
     - 12.6 / 14.0
   * - u_port2
     - 0.38 / 1.02
     - 1.4 / 3.5
     - 4.8 / 7.8
   * - u_port3
     - 3.37 / 2.73
     - 9.3 / 7.9
     - 11.9 / 11.7

The segment drop is the segment's current from the current file times the resistance of its length of M6 (0.38 ohm
a square in sign-off). The drop at the partition is read from the voltage file at the partition's terminal.

The vias do not differ between the rails. Over every partition each net has 162 M6-M7 vias of 7 x 7 cuts (9 M7
straps over 18 pins), 324 M7-M8 vias (360 for VSS over u_port1, which has a tenth M7 strap at its right edge) and
144 to 180 M8-M9 vias, counted in T23's final DEF.

Commit 931592a, which made the supply scripts lay the grid themselves and reset it, did not change the top's grid.
The top was taken to its supply grid at 4ca1f41, the commit before, and the DEF written from its
``2_4_floorplan_pdn.odb`` was compared with the one from T23's build (1caebd5, whose supply scripts equal main's).
The two are the same but for the date line.

S6 most likely judged T19 with the partitions at 0 W. The check takes each partition's power from the partition's
own sign-off run under the build folder, and in S6 the check levels found no partition run to read.
Without that run the check's script gives every ``u_port`` 0.0 W: run IR1 on I2 shows it, and its worst drop
equals that of IR3, which had the power, at the same spot outside the partitions. S6's files are no longer in the
build, so this was not read from S6 itself.

Fix
---

The macro grid ``partitions`` now has M7 straps of its own, 0.544 um wide at 2.16 um per net, joined to the pins
with ``-cut_pitch {0.078 0.078}`` as before and to the core grid's M8 with the default vias. pdngen takes the core
grid's M7 off the partitions in their place. The offset (1.68 um from the partition's left edge, of a window from
1.64 to 1.72 um) keeps every strap inside the partition and clear of the pins' ends, so every M6-M7 via is a whole
7 x 7 array: 810 a net over each partition, against 162 before. At an offset of 0.3 um (layout I1, commit 6883fec)
a VDD strap crossed each pin's end at both sides, and pdngen put arrays of 7 x 2 and 7 x 3 cuts there (36 a
partition). At 1.2 um a strap stood out of the partition's right edge and reached the core grid's M6 beside it
(144 warnings of PDN-0110, against 4 in every other grid here, all at the counter memories). The top routes no
signal over the partitions on M6 or M7 (T23's final DEF has none), so the straps take no routing.

Results
-------

Both layouts were built from the floorplan to the routed timing ECO with the partition P17 copied in (I1 at
6883fec, I2 with the grid of 33e082d). The router ended with 0 violations in both, and the ECO's closing lines read
a worst setup slack of -17.3 ps (I1) and +0.1 ps (I2), against -23.6 ps on T23. Each ir run is ``signoff run
signoff/rsl_top.toml --only ir -j 2`` on the layout, with the partition's run S7 copied into the build folder.

.. code-block:: text

   IR2 (I1)  drop/VDD 1.2017 % (at most 1.5), 8.41 mV at clkbuf_leaf_25__03173_ (1.674, 79.65)
             drop/VSS 1.2577 % (at most 1.5), 8.8 mV at clkbuf_leaf_87__03173_ (3.024, 79.38)
   IR3 (I2)  drop/VDD 1.1079 % (at most 1.5), 7.75 mV at clkbuf_leaf_325__03173_ (1.62, 79.65)
             drop/VSS 1.3614 % (at most 1.5), 9.53 mV at clkbuf_7_0__f__03173_ (3.348, 79.92)

Drop at each partition's terminal and the rail's worst, in mV (percent of 0.7 V for the worst):

.. list-table::
   :header-rows: 1

   * - Rail
     - Run (layout)
     - u_port0
     - u_port1
     - u_port2
     - u_port3
     - Worst
   * - VDD
     - S11 (T23)
     - 11.8
     - 12.6
     - 4.8
     - 11.9
     - 12.6 (1.81%), u_port1
   * - VDD
     - IR2 (I1)
     - 5.0
     - 3.5
     - 3.7
     - 5.3
     - 8.4 (1.20%), left edge
   * - VDD
     - IR3 (I2)
     - 3.5
     - 1.8
     - 2.4
     - 3.8
     - 7.8 (1.11%), left edge
   * - VSS
     - S11 (T23)
     - 12.0
     - 14.0
     - 7.8
     - 11.7
     - 14.0 (2.00%), u_port1
   * - VSS
     - IR2 (I1)
     - 5.7
     - 4.9
     - 3.9
     - 4.7
     - 8.8 (1.26%), left edge
   * - VSS
     - IR3 (I2)
     - 5.7
     - 5.0
     - 4.0
     - 4.7
     - 9.5 (1.36%), left edge

The partitions now drop 1.8 to 5.7 mV. Each rail's worst moved to a group of clock buffers at the core's left edge
beside the counter memories (x 1.6 to 3.4 um, y 79.4 to 79.9 um), which the partitions' current does not reach:
IR1, with the partitions at 0 W, read the same 7.75 and 9.53 mV there as IR3. S11 read 7.0 mV on VSS at that
spot on T23, whose tree put other buffers there.

Not checked
-----------

The margin left on VSS (1.36% against 1.5%) is set by the clock buffers at the left edge, not by the partitions,
and it moves with the tree's placement from build to build (7.0, 8.8 and 9.5 mV on T23, I1 and I2). The grid there
was not changed.

Sign-off's drc and lvs were not run on I1 or I2, so the new M6-M7 and M7-M8 vias over the partitions, and the part
arrays of M7-M8 cuts where an M8 strap crosses a partition M7 strap's end (9 or 10 a net over each partition), are
checked only against the technology LEF's via rules that pdngen applies. Nor were slack, electrical or the whole
run repeated. The drop inside the partitions is sign-off's point feed at each partition's middle. The
partition's own grid was not modelled at the top, and no current density was read from the current files.
