.. ============================================================================
.. s01_spare_cells.rst  Spare cells for metal-only fixes
.. ============================================================================

Spare cells
===========

Release 1.0 had no spare cells, so a functional fix after tape-out could not be made in metal
only. ``flow/spares.tcl`` now adds groups of spare cells after global placement and scan
stitching (specification, section 9). Each group holds two INVx2, a BUFx2, two NAND2x1, two
NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1 and OAI22x1, and an SDFHx1, all RVT, with a
TIELOx1 that ties every input low except the flop's clock, which is on ``clk``.

1 Tries
=======

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Try
     - Result
     - Finding
   * - 24 µm grid, points on a macro, halo, channel mouth or outside the rows left out (exp1)
     - 33 groups, 396 cells, 0.72% of the logic
     - The bank channels got no group; a point of the rows at (20.9, 2.3) µm lay 68 µm from
       the nearest group. The scan restitch of the tree stage stopped at ODB-0362 on a spare
       buffer, since it removes buffers that drive nothing; it now skips ``dont_touch`` cells.
   * - 20, 24 and 23 µm grid, points moved to the nearest free point within half a pitch
     - 62, 52 and 52 groups (1.35%, 1.14%, 1.14%)
     - More than the 1% aimed at.
   * - 26 µm grid, points moved (r11, first placement)
     - 43 groups, 516 cells, 0.94%
     - Each tie net had its tie cell's name, which Verilog forbids: Verilator stopped the scan
       flush in CI on ``2adcd46`` ("Instance has the same name as variable: 'spare_7_tie'").
       The nets are now ``spare_N_low``, and the floorplan check fails a spare that shares its
       name with a net; it did on that placement.
   * - 26 µm grid, nets renamed (r11)
     - 43 groups, 516 cells, 0.94%
     - Kept.

2 Check
=======

``flow/check_floorplan.py`` on r11's placement:

.. code-block:: text

   516 spare cells and 43 tie cells in 43 groups, 0.94% of 54914 logic cells
   farthest point of the rows from a spare group 21.5 um, at (54.9, 188.6)
   check_floorplan: PASS, 0 failures

The check fails on the bad database of ``make check-floorplan-test`` (a spare input moved onto
an undriven net, a spare moved into a bank's halo) and on exp1's placement (share 0.72%, a point
68.1 µm from a group).

On r11's final database (``make signoff``'s call of the check, at ``87fe6f9``) the groups are
unchanged, and the share is taken of the logic after the tree and repair:

.. code-block:: text

   516 spare cells and 43 tie cells in 43 groups, 0.87% of 59077 logic cells
   farthest point of the rows from a spare group 21.5 um, at (54.9, 188.6)
   check_floorplan: PASS, 0 failures

The sign-off command's drop check on r11's routed database first stopped with "the current of
spare_30_INVx2_0, spare_27_BUFx2_0, spare_27_tie and 708 more cannot be counted, since their
supply pins are on no supply net". The tree stage's ``global_connect`` skips ``dont_touch``
cells (ODB-0383 for each spare), so the finishing stage now frees them for its own
``global_connect`` and stops if any supply pin is left on no net (``finish: 516 dont_touch
cells joined to the supplies`` in r11). The spare flops, free of ``dont_touch``, were joined
all along. With that, r11 passed ``grid``, ``lvs``, ``structure``, ``equiv`` and ``ir`` in
sign-off with the spares in place, with no entry for them in the configuration.

The spare cells are left out of the Vt mix and the scan chains and counted apart in every cell
figure. Their flops are on the clock tree, so they add a few leaves and a little clock power.
