Memory supply vias
==================

The partition's memories (one ``fakeram_256x64`` and eight ``fakeregfile_64x64``) and the top's counter memories
(``fakeregfile_32x46``) take their supply on M4 bars 96 nm tall. Each level's supply grid crosses the bars with M5
straps 120 nm wide of its own and joins the two layers with ``add_pdn_connect -layers {M4 M5}``.

Cause
-----

In the partition, pdngen drew every one of these vias (``VIA45_1_2_58_58``, two cuts) with an M4 pad of 120 x 96 nm,
the whole crossing of strap and bar. A vertical M4 edge of 96 nm is an even multiple of the 24 nm width, which rule
M4.W.3 of the kit's KLayout deck forbids, and the technology LEF's width table allows only 24, 120, 216, 312 and
408 nm. The memories' GDS is empty, so the pad is the only M4 drawn there. Sign-off run S6 found 384 such markers at
the top, all inside the partitions. The partition's own runs drew windows without these vias.

The options of ``add_pdn_connect`` do not change that pad. With ``-max_rows``, ``-cut_pitch``, ``-split_cuts`` or
``-fixed_vias VIA45`` the pad stayed 120 x 96 nm. With ``-max_rows 1 -max_columns 1`` pdngen placed the
technology's single-cut ``VIA45``, whose M4 pad of 46 x 24 nm is below the M4 minimum area of 0.002 um2.
``-fixed_vias`` takes only technology vias and via rules, which the DEF does not carry to the GDS. An M4 pad taller
than the bar, as in trial P15, overlaps the memories' M4 obstruction, and the router failed on it.

Fix
---

Each level's supply script now lays the grid itself (``pdngen``), replaces every supply via whose M4 pad is an even
multiple of the M4 width tall by a block via of its own, and clears the grid definitions (``pdngen -reset``). The
replacement (``VIA45_1_2_58_58_bar``) keeps the cuts and the M5 pad and cuts the M4 pad to the row of cuts, 120 x 24
nm (0.00288 um2), which lies inside the bar. The flow's own pdngen then finds no grid defined and keeps the wires.
The same script runs in OpenROAD and in the router, with the same result on the partition.

.. code-block:: text

   bar vias: 3151 supply vias redrawn with their M4 pad cut to the cuts      (partition, floorplan log)
   bar vias: 0 supply vias redrawn with their M4 pad cut to the cuts         (top, floorplan log)

At the top the counter memories' vias take the via of the core grid's M2-M5 stack, whose M4 pad is 104 x 24 nm,
because that via is made first. None is redrawn there, and the script keeps the pads legal should the core grid
change.

Results
-------

The partition was rebuilt from the floorplan at commit 931592a (run P16, built twice with the same DEF to the byte)
and compared with a rebuild of 4ca1f41. Placement, routing and timing came out as before: besides the supply vias,
the two final DEFs differ only in the names of three pairs of hold buffers and in the wires of the twelve nets
around them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4ca1f41
     - P16
     - Made by
   * - M4 pads of the memory supply vias
     - 3,151 of 120 x 96 nm
     - 3,151 of 120 x 24 nm
     - count in the final DEF
   * - Other supply via M4 pads
     - 10,796 of 196 x 24 nm
     - 10,796 of 196 x 24 nm
     - count in the final DEF
   * - M4.W.3 over the whole partition GDS
     - 6,302 edge markers (two a pad)
     - 0
     - the deck's M4 and V4 rules, flat, on the final GDS
   * - Other M4 and V4 markers over the whole GDS
     - 3,890 (M4.S.3 to S.5) and 6,302 (V4.M5.AUX.2)
     - the same
     - as above; rules that stock blocks break too
   * - Router violations
     - 0
     - 0
     - detailed route log
   * - Sign-off drc
     - not run
     - passes; 40 of 200 windows, 0 markers beyond stock; the windows hold 44 of the memory supply vias
     - pdn_check
   * - Static IR drop, VDD / VSS
     - 0.870% / 0.831%
     - 0.870% / 0.831% (limit 1.5%)
     - pdn_before, pdn_check
   * - LVS
     - passed in S5
     - passes; 0 shorts, 0 of 66,539 nets open
     - pdn_check
   * - Core setup / hold (flow)
     - +2.5 / +7.8 ps
     - +2.5 / +7.8 ps
     - the flow's gate report

``pdn_check`` is ``signoff run signoff/rsl_port.toml --only drc,ir,lvs`` on P16, and ``pdn_before`` the same
command with ``--only ir`` on the rebuild of 4ca1f41. The 44 vias in its windows are
read from its 88 markers of V4.M5.AUX.2, which only the two-cut vias under the memories' 120 nm straps give.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 630 s
   PASS  ir           2 of 2 items passed, 647 s
           drop/VDD  0.86957 % (at most 1.5), 6.09 mV at u_ingress.g_ram[0].u_ram.u_mem (5.26, 181.056)
           drop/VSS  0.831 % (at most 1.5), 5.82 mV at u_ingress.g_ram[3].u_ram.u_mem (5.26, 93.6)
   PASS  lvs          7 of 7 items passed, 101 s

Not checked
-----------

The top was run only to its floorplan and supply grid (run T21): 880 memory supply vias over the eight counter
memories, all with 104 x 24 nm M4 pads, and no 96 nm pad anywhere in its grid. It was not routed, and neither its
sign-off DRC nor the flat deck was run on a new top GDS. The partition's whole sign-off run was not repeated, and its
timing views for the top were written again from P16 but not compared with the previous ones.
