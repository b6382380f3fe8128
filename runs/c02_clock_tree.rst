.. ============================================================================
.. c02_clock_tree.rst  clock tree balancing and global route
.. ============================================================================

c02 Clock tree balancing
========================

Run c02 is the tree stage of ``make finish`` at commit ``677b843`` on the placement of run p02,
with ``THREADS`` = 4. The tree builder alone (BUFx16f root, BUFx12f LVT buffers, clock wires
estimated on M5) left the registers between 306.2 and 373.2 ps at SS, with a mean of 331.9 ps.
The late registers sat in two groups beside the south-west and south-east SRAMs. Their leaf
buffers hung on level-4 nets that carried up to 23 leaf buffers over 70 µm, and the leaf stage
took 94 ps there against 36 ps elsewhere.

Three fixes were tried on the same tree, and the third was kept.

.. list-table::
   :header-rows: 1

   * - Step
     - Registers at SS (ps)
     - RMS from the mean (ps)
     - Result
   * - Tree as built
     - 306.2 to 373.2
     - 11.2
     -
   * - Leaf buffers moved to other tree nets within 60 µm, gates too
     - 304.8 to 396.4
     - not measured
     - diverged, the mean drifted from 332 to 357 ps
   * - Leaf buffers moved within 30 µm, rounds undone when worse
     - 300.7 to 373.2
     - 11.0
     - no gain, no late leaf had a nearby earlier net
   * - Late leaf groups (three or more) moved to a new buffer at their centre
     - 306.2 to 360.9
     - 9.5
     - kept, six buffers, a second round was worse and undone

The hold repair's own summary (RSZ-0032) reported 232 inserted buffers, which is wrong: the final
netlist holds 6,466 cells named ``hold*``, and the stage's area grew 2.9%. The repair's worst
endpoints were SI pins, since ``scan_en`` was free while it ran.

The SRAM clock pins were then hung on their own buffers 27.0 to 46.9 ps ahead of the registers
that drive them. After repair and legalization the stage reported the following figures
(estimated parasitics).

.. list-table::
   :header-rows: 1

   * - Figure
     - c01 (trial)
     - c02
   * - Setup at SS, legalized
     - +0.2 ps
     - +3.6 ps
   * - Hold at FF, legalized
     - +3.5 ps
     - −0.1 ps (TNS −0.1 ps)
   * - Hold buffers
     - 8,423
     - 6,466 (counted in the final netlist)
   * - Port registers from the mean, SS and FF
     - up to 58 ps, 59 outside 45.5 ps
     - up to 31.7 and 23.4 ps, none outside
   * - Worst hold at FF on the 631 SRAM inputs
     - +11.4 ps
     - +4.5 ps

A first attempt freed ``scan_en`` for the whole stage, so that hold repair would also see the
shift paths into the SI pins. The paths from ``scan_en`` to the 8,861 SE pins were then timed at
909 ps, which gave −1,638.7 ps of setup and a flood of repair, so the run was stopped. The stage
now frees ``scan_en`` for hold repair only.

At global route the registers arrived 15.6 ps later on average than with the M5 estimate (3.8 to
29.9 ps later), and their RMS distance from the mean grew from 11.7 to 12.6 ps. Setup at SS read
−45.6 ps (TNS −830 ps). The worst path runs from ``ghash.add_hash_q_reg`` (45 ps after the
mean) through a GHASH digit bit, whose 128 loads are driven by a chain of BUFx10, BUFx3 and BUFx2
buffers taking 293 ps, to ``ghash.accumulator_q`` (28 ps before the mean). Repair on the global
routes, legalization and the incremental reroute left −105.1 ps (TNS −1,377 ps), which is worse
than before the repair. Repair after detailed routing, on extracted parasitics, is therefore a
stage of its own (``flow/eco.tcl``).
