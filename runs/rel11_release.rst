.. ============================================================================
.. rel11_release.rst  The release run of 1.1, make signoff from a clean checkout
.. ============================================================================

=========================================
Run rel11: release 1.1 from a clean checkout
=========================================

1 Run
=====

A fresh clone of commit ``72c5590`` (release 1.1), with an empty build folder, ran ``make
signoff`` with the pinned ``THREADS`` = 4 and ``ROUTE_THREADS`` = 12, from 16:08:52. The load was
sampled each minute. Beside it, the machine ran the Vt recovery of run v06 on two threads (17:15
to 18:10) and its sign-off, two single-threaded timing sessions, CI on a clean clone of
``4fc0ed6`` and the whole sign-off of v06 (both 19:27 to 20:13, during detailed-route pass 4).

2 Block, up to routing
======================

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Step
     - Time
     - Result
   * - Synthesis
     - 91 s
     -
   * - Floorplan, grid
     - 107 s
     -
   * - Placement, spare cells
     - 564 s
     -
   * - Tree
     - 1,009 s
     - SRAM clock offsets as r11's (banks 27.7 to 32.3 ps ahead, cookie table 1.5 ps)
   * - Route
     - 14,378 s
     - detailed route 3 h 42 min 4 s on 12 threads (29 h 27 min of CPU), 27.7 GB at most;
       0 violations after 8 passes

Detailed routing gave the same markers after every pass as r11, so the router repeats exactly at
12 threads; only the times differ:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Pass
     - Markers after it
     - rel11 elapsed (CPU)
     - r11 elapsed (CPU)
     - rel11 load (1-min average)
   * - 0
     - 16,276
     - 37 min 9 s (7 h 3 min)
     - 52 min 34 s (7 h 18 min)
     - about 13
   * - 1
     - 1,631
     - 55 min 28 s (10 h 28 min)
     - 60 min 51 s (9 h 48 min)
     - 12 to 14
   * - 2
     - 1,035
     - 28 min 34 s
     - 30 min 28 s
     - about 13
   * - 3
     - 39
     - 14 min 35 s
     - 17 min 23 s
     - about 13
   * - 4
     - 18
     - 54 min 5 s (54 min 1 s)
     - 42 min 16 s (44 min 2 s)
     - 1, then 8 to 12 with CI and v06 beside it
   * - 5, 6
     - 6, 6
     - 6 min 57 s, 6 min 35 s
     - 5 min 23 s, 5 min 7 s
     - about 1 to 8
   * - 7
     - 0
     - 18 min 36 s
     - 13 min 33 s
     - about 1 to 8
   * - all
     -
     - 3 h 42 min 4 s
     - 3 h 47 min 40 s
     - median 11.7, at most 17.6

Passes 0 to 3 ran faster on the lighter machine: 135 min against 161 in r11. Passes 4 to 6 run on
one thread (as much CPU time as elapsed time; in r11 too), 68 min here against 53 in r11; pass 4
alone ran 12 minutes longer, with 10 minutes more CPU time, while CI and v06's sign-off shared the
machine. Pass 7 runs on every thread again. No thread count shortens passes 4 to 6.
