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

3 Hold stage, ECO, finish
=========================

The hold stage took 2,286 s (r11: 1,805 s) and printed the same lines as r11's third try, step
for step: 33 cells swapped to a slower flavour, 5 cells new, moved or resized and 10 nets routed
again, the trunk rule taken off 346 nets, 517, 77, 14 and 0 markers after the ECO route's passes,
and after extraction SS setup +12.3 ps and FF hold +8.2 ps in both modes. Its ECO route took
23 min 2 s (r11: 19 min 16 s) at a median load of 10.6. The ECO took 184 s and the finishing stage
407 s.

4 Sign-off of ``psprx`` and the own checks
==========================================

``signoff run signoff/psprx.toml -j 4`` took 3,202 s and printed

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1989 s
   PASS  gatesim      24 of 24 items passed, 2427 s
   PASS  drc          3 of 3 items passed, 3183 s
   PASS  mutants      2 of 2 items passed, 3202 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS psprx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Item by item, its report equals r11's (``signoff run --record`` at ``87fe6f9``) in every check,
apart from the folders named in the items, the record check (which r11, writing the record, did
not run) and the RTL simulation's run time: setup +12.281 ps at SS, hold +8.172 ps at FF, drop
0.97329% and 0.848%, 55.212 mW, 9,042.7 µm², mutants 28 of 30 and 19 of 20, coverage 99.587% and
99.336%. The own checks printed ``21 passed, 0 failed`` (four-state), ``4 passed, 0 failed``
(key bound, worst 37 cycles), ``port probe: 12 of 12 runs passed``, ``config probe: 13 of 13
runs passed, 120 subkey loads checked``, the proof (``in_packet`` PASS, its bad case FAIL as it
must), ``check_floorplan: PASS, 0 failures`` and the scan flush ``10 passed, 0 failed`` (8 chains of
1,191 flops, 9,528 of 9,528 scan flops on a chain, 43 spare flops apart). The block's part ended
at 22:47, 6 h 38 min after the start.

5 Vt recovery
=============

The Vt recovery of ``72c5590`` (without the port guard) took 1,534 s and printed every line of
r11's recovery again apart from run times; its list of 16,040 swaps equals r11's
(``vt_swaps.txt``), and ``vt-sources`` passed:

.. code-block:: text

   vt: mix 59590 cells:  SLVT   3036 (  5.1%)  LVT   4463 (  7.5%)  RVT  52091 ( 87.4%)
   vt: TT leakage of the standard cells 105.52 uW to 47.90 uW (estimate, SRAMs left out)
   vt-sources: PASS, signoff/psprx_vt.toml lists the feed points of build/psprx_vt/6_final.odb

The recovery's sign-off, the Vt mix check and the views with their check came after it; the
session that ran rel11 ended during the recovery's sign-off, so none of them is recorded here.
