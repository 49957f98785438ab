Receive clock multiplexer: enables timed in both modes
======================================================

The plan selected the full and half modes by holding the glitch-free multiplexer's two enables with case analysis, so
no mode would time the path from an enable register to its clock gate, and a late enable could cut a pulse during a
live switch. The constraints select each mode by disabling the other input of the multiplexer's joining gate instead.
``make check-mux-enables`` reads the placed partition (commit c83c6ee, run P3) in both modes and requires a timed setup
and hold path into both gates' enables:

.. list-table::
   :header-rows: 1

   * - Mode
     - full gate setup (ps)
     - full gate hold (ps)
     - half gate setup (ps)
     - half gate hold (ps)
   * - full
     - +622.1
     - +94.6
     - +1,397.3
     - +97.2
   * - half
     - +622.1
     - +94.6
     - +1,397.3
     - +97.2

These are ideal-clock figures. With the plan's held enables (``tests/cases/mux_enables/held_enables.sdc``) the check
fails: none of the four paths is timed. Whether the clock tree delays the enable registers toward the receive leaves
can only be read after the tree is built; the enable registers sit on the raw link clocks, ahead of the multiplexer.
