.. ============================================================================
.. r03_routing_placement.rst  Detailed-route markers and placement spread
.. ============================================================================

Runs r11 and exp2: detailed-route markers and placement spread
==============================================================

1 Detailed routing before any change
====================================

In rel1 the detailed router took 2 h 2 min on 12 threads beside other runs. Its first pass left
14,925 markers, 8,559 of them on M2 (3,855 end-of-line keep-out, 3,287 recheck, 688 shorts),
and passes 0 and 1 took 40 of the 60 minutes of a clean-checkout run on an otherwise idle
machine. Run r11, on the new grid with spare cells and the same placer settings, gave the
following first pass (12 threads, beside trial exp2 and other runs, load average 19 to 20).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16276.
   [INFO DRT-0267] cpu time = 07:17:42, elapsed time = 00:52:34, memory = 22500.09 (MB), peak = 24639.83 (MB)

The first pass's markers could not be mapped to cells and rows in full this time: a pass-0 run
on a copy of rel1's global routes stopped at 15.5 GB, the memory allowed beside r11, and only
bands of the die were routed on their own (section 3).

2 Placement density
===================

The placement packs the logic at the density target of 0.60 and leaves the rest of the rows
empty, since the cells need only about 36% of the row area. Cell area over row area in 20 µm
bins of r11's placement (rows from the top, x from the west; ``.`` is a bin without rows):

.. code-block:: text

     .   1   2   0   0   0   .   .   .   .
     .  27  53  50   7   0   .   .   .   .
    59  58  56  57  51  48   .   .   .   .
    53  49  54  62  57  60   .   .   .   .
    52  50  58  60  57  59  64  24   0   0
    51  37  58  48  39  53  58  37  43   0
     .  44   .  41  42  53  55  50   2   0
     .  38   .  50  45  45  55  25   0   0
     .  28   .  43  48  36  50  38   2   0
     .  27   .  44  43  10  29  51  29   1

The east 30 µm below the notch and the north strip hold almost nothing, while the bins of the
centre and north-west reach 55% to 64% of their row area and 14 to 16 signal pins a square
micron.

Trial exp2 took r11's netlist, floorplan and grid and padded every cell in placement: one site
on each side in global placement (``-pad_left 1 -pad_right 1``) and one site to the right in
detailed placement (``set_placement_padding -global -right 1``), with the density target
unchanged. Its bins reach 56% at most and 12.9 pins a square micron, and the logic moves east
under the notch.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r11 (no padding)
     - exp2 (padding)
   * - Largest bin, cell area over row area
     - 64%
     - 56%
   * - Largest bin, signal pins a µm²
     - 15.9
     - 12.9
   * - SS setup on global routes, before repair
     - −85.6 ps (TNS −5,253)
     - −17.0 ps (TNS −89)
   * - SS setup after the route stage's repair
     - −10.2 ps (TNS −84.7)
     - −9.4 ps (TNS −15.0)
   * - FF hold after the route stage's repair
     - +10.0 ps
     - +10.0 ps
   * - Overflow
     - 0
     - 0
   * - Global-route usage M2 / M3 / M4
     - 42.1% / 38.5% / 29.1%
     - 47.5% / 43.1% / 31.4%
   * - Global-route usage M5 / M6 / M7
     - 14.3% / 10.8% / 0.5%
     - 14.6% / 9.7% / 0.2%

Padding holds timing and spreads the pins, but it lengthens the routes: M2 to M4 carry 5 to 11%
more demand. Whether the lower pin density shortens the detailed route can only be measured by
routing it, which takes about an hour and 25 GB, and could not run beside r11 this time. The
padding is therefore not in the flow.

3 Open
======

- The cause of the first pass's M2 markers is not yet named with their cells, pins and rows.
- M6 and M7 stay nearly empty in both placements (M7 under 1% of its resources), with the
  layer adjustments of 0.60 on M2 down to 0.15 on M5 to M7. The layer assignment was not
  examined further and not changed.
- The detailed-route time of exp2 and its first-pass markers were not measured.
