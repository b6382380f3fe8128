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

The whole-die first pass does not fit in 16 GB with this OpenROAD (it was stopped twice at 15.6
and 16.2 GB beside r11), so it was reproduced on rel1's global routes (``route.guide`` equal to
the release's, byte for byte) in three horizontal bands, each with the gcell grid cut to the
band on the router's worker grid, pass 0 only, 6 threads (1,119 to 2,446 s, 7.6 to 11.6 GB).
The bands lose 1,441 nets cut at their edges and gave 13,493 markers against the release's
14,925; M2 and M3 agree within 5%.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 15 15 15

   * - Layer
     - Release
     - Bands
     - End-of-line keep-out
     - Recheck
     - Short
   * - M2
     - 8,559
     - 8,154
     - 3,456
     - 3,249
     - 809
   * - M3
     - 2,894
     - 2,765
     - 221
     - 2,047
     - 231

The markers have two causes.

- Half of them (6,681 of 13,493, against 10% for an even spread) lie within 0.2 µm of a
  vertical edge of the router's pass-0 worker grid, 3.99 µm wide: conflicts between
  neighbouring workers, mostly M2 recheck (60% near an edge), M2 shorts (71%) and M4 shorts
  (91%). Pass 1 works on a shifted grid and cleared them in rel1 (14,925 to 1,539). No flow
  setting moves them.
- The rest are pin access inside single cells. Of the markers with two or more pins in reach,
  3,767 involve one cell and 227 involve two. The complex gates AO221x1, OA33x2, AO222x2,
  OA222x2, AO32x1, OA211x2 and OA22x2 carry 26 to 142 markers per 100 instances, AO21x1 and
  OR3x1 14.5 and 11.4, against 0.3 to 2 for simple gates and buffers: their inner M1 pins stand
  54 nm apart and cross only 3 or 4 of the 6 free M2 tracks. The scan flop SDFHx1, whose own M2
  pins and obstructions cover 5 of the 6 free tracks, lies under 2,555 M2 markers, 588 of the
  809 M2 shorts among them. The power grid's via stacks account for about 800 markers, almost
  all of them on M6.

Density is not the cause. The share of cells that carry a marker is 3.8%, 4.1%, 4.0% and
4.0% in 10 µm bins from under 50% to over 70% utilization, and markers touch 639 of the 699
rows. M6 and M7 are nearly empty because the global router puts each wire on the lowest layer
with room (M5 is full in 0.1% of its gcells, M7 gets 0.44% of its tracks), and the router
follows the guides within 5% a layer; an empty M7 adds no marker.

Two trials on the densest band (pass 0 only) gave the following.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Band B, pass 0
     - Flow
     - M2 reserved at 0.80
     - One-site padding on the 9 masters
   * - All markers
     - 5,831
     - 5,536 (−5%)
     - 6,142 (+5%)
   * - M2 markers
     - 3,517
     - 2,491 (−29%)
     - 3,372 (−4%)

A heavier M2 reserve moved the markers to M4 to M6 (up 54% to 117%), and padding left the
padded cells' own markers as they were (1,352 to 1,323).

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

3 Synthesis without the seven complex gates (trial exp3)
========================================================

Trial exp3 is a clean clone of ``9d0c8ea`` with AO221x1, OA33x2, AO222x2, OA222x2, AO32x1,
OA211x2 and OA22x2 added to the cells barred in synthesis (``abc -dont_use``) and in the
resizer (``set_dont_use`` in ``flow/common.tcl``), run to the final global routes
(``GLOBAL_ROUTE_ONLY=1 make route``, ``THREADS`` = 4, beside r11's hold stage). The barred
gates were rebuilt from AO21, OA21, NOR2 and OR3 (OA21x2 2,953 to 3,642, OR3x1 up).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r11
     - exp3
   * - Synthesized cells
     - 54,916 (2,986 of the seven gates)
     - 56,027 (none)
   * - Cell area after placement
     - 14,908 µm², 42%
     - 15,007 µm², 42%
   * - SS setup on global routes, before repair
     - −85.6 ps (TNS −5,253)
     - −17.3 ps (TNS −307)
   * - SS setup after the route stage's repair
     - −10.2 ps (TNS −84.7)
     - −14.4 ps (TNS −132.2)
   * - FF hold after the route stage's repair
     - +10.0 ps
     - +10.0 ps
   * - Overflow
     - 0
     - 0
   * - Global-route demand, all layers
     - 724,993 (20.20%)
     - 733,919 (20.45%)
   * - Global-route usage M2 / M3 / M4
     - 42.1% / 38.5% / 29.1%
     - 42.2% / 39.1% / 29.1%
   * - Wire length of the global routes
     - 519,910 µm
     - 525,152 µm

Without the seven gates the design has 2% more cells and 1% more global-route demand, and the
route stage's repair ends 4.2 ps further from setup (TNS 56% larger). It does not hold timing,
which the trial had to, so it is not in the flow.

4 Open
======

- The bar on the seven complex gates that the markers point to lost 4.2 ps of setup at global
  route (section 3) and is not in the flow. Its first-pass marker count was not measured.
- Cell padding (exp2) is not in the flow: the band trial showed no gain in markers, and its
  detailed route was not measured.
- The detailed-route time before and after a fix on the same 12 threads, each with the machine's
  load, was not measured. r11's passes on 12 threads, at a load average of 17 to 20 in passes 0
  and 1 and about 12 later, compare with rel1's beside other runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Pass
     - rel1 markers
     - rel1 time
     - r11 markers
     - r11 time
   * - 0
     - 14,925
     - 32 min 37 s
     - 16,276
     - 52 min 34 s
   * - 1
     - 1,539
     - 50 min 56 s
     - 1,631
     - 60 min 51 s
   * - 2
     - 738
     - 24 min 24 s
     - 1,035
     - 30 min 28 s
   * - 3
     - 9
     - 13 min 16 s
     - 39
     - 17 min 23 s
   * - 4 to 7
     - 0 after pass 4
     - 42 s
     - 18, 6, 6 and 0
     - 66 min (42 min in pass 4)
   * - All
     - 0
     - 2 h 1 min 59 s
     - 0
     - 3 h 47 min 40 s
