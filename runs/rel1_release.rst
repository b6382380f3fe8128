.. ============================================================================
.. rel1_release.rst  make signoff of both levels, and the release run of 1.0
.. ============================================================================

=====================================
Runs v04 and rel1: both levels at once
=====================================

1 Run v04: make signoff of both levels on the layout of f03
===========================================================

``make signoff`` at commit ``a5256f4`` ran in the clean checkout that had built f03 (its build
folder kept, every stage's stamp unchanged, so the layout was not rebuilt), with ``THREADS`` = 4.
It signed off the block, ran the project's checks, rebuilt the Vt recovery ECO from the final
database into an empty ``build/psprx_vt``, checked its feed points, signed it off and checked its
Vt mix. It took 7,850 s (2 h 11 min, at most 10.9 GB), beside other runs, and make exited 0.

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS psprx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   vt: mix 58975 cells:  SLVT   3140 (  5.3%)  LVT   4279 (  7.3%)  RVT  51556 ( 87.4%)
   vt: TT leakage of the standard cells 102.21 uW to 48.73 uW (estimate, SRAMs left out)
   vt-sources: PASS, signoff/psprx_vt.toml lists the feed points of build/psprx_vt/6_final.odb
   PASS  frozen       26 of 26 items passed, 336 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS psprx_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   vt_mix: PASS, SLVT 5.3% (at most 28%), RVT 87.4% (at least 33%) of 58975 cells

The ECO's figures equal those of v03 (setup +10.0 ps at SS, hold +3.8 ps at FF, 54.7 mW,
8,973.1 µm² of cells, 408,960 µm of wire), so the recovery repeats exactly. The leakage that
``eco/vt_recovery.tcl`` prints (102.21 to 48.73 µW, as in v03) is taken in the ECO's session,
with the constraints of both modes loaded; ``make vt-leakage`` reads each database in a session
of its own and gives 102.13 to 48.63 µW (``vt_f03_leakage.txt``), the figures quoted. The two
differ by 0.1 µW; the cause has not been traced. The three surviving mutants
(9, 12, 92) are those of f03. ``a5256f4`` has no views check yet; it came with ``611562a``.

2 Run rel1: release 1.0 from a clean checkout
=============================================

A fresh clone of commit ``611562a`` (release 1.0), with an empty build folder,
ran ``make signoff`` with the pinned ``THREADS`` = 4 and ``ROUTE_THREADS`` = 12, beside other runs
on the machine. make exited 0 after 17,671 s (4 h 55 min), at most 26.6 GB (detailed routing).

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Step
     - Time
     - Result
   * - Synthesis
     - 83 s
     - 54,916 cells, netlist equal to f03's
   * - Floorplan, grid
     - 99 s
     -
   * - Placement
     - 686 s
     -
   * - Tree
     - 982 s
     -
   * - Route
     - 8,180 s
     - detailed route 2 h 2 min on 12 threads, 26.0 GB; 0 violations; 596,651 vias, as f03
   * - ECO, finish
     - 508 s
     - ``6_final.def`` equal to f03's line for line, header left aside
   * - ``signoff run signoff/psprx.toml``
     - about 43 min
     - SIGNOFF PASS psprx: 29 passed (record 24 of 24); not applicable: frozen, antenna, rebuilt,
       levels, faults
   * - Own checks of ``psprx``
     - about 8 min
     - four-state 21 of 21, key bound 4 of 4 (worst 37 cycles), port probe 12 of 12 runs,
       ``check_floorplan: PASS``, scan flush 9 of 9 (9,528 flops on 8 chains of 1,191)
   * - Vt recovery ECO
     - 1,232 s
     - mix SLVT 5.3%, LVT 7.3%, RVT 87.4% of 58,975 cells; vt-sources PASS
   * - ``signoff run signoff/psprx_vt.toml``
     - about 45 min
     - SIGNOFF PASS psprx_vt: 30 passed (frozen 26 of 26, record 24 of 24); not applicable:
       antenna, rebuilt, levels, faults
   * - Vt mix
     - seconds
     - ``vt_mix: PASS, SLVT 5.3% (at most 28%), RVT 87.4% (at least 33%) of 58975 cells``
   * - Views and their check
     - about 8 min
     - GDS, LEF, Liberty SS/TT/FF, SPEF SS/TT/FF, netlist, SDC of both modes;
       ``views_check: PASS, 339 signal bits agree in netlist, abstract and the SS, TT and FF
       models; area 30554.796 um2; delays fall from SS to FF``

The figures that sign-off printed for the two levels are

.. code-block:: text

   psprx     setup_slack_ns=0.012689 hold_slack_ns=0.0004   power_mw=55.091 cell_area_um2=8973.1
             wire_length_um=4.0896e+05 synth_cells=54916 die_area_um2=37268 mixed_rate_ratio=0.93251
             six_short_rate_ratio=0.88493 bench_packet_cycles=38 payload_block_cycles=5
   psprx_vt  setup_slack_ns=0.009997 hold_slack_ns=0.003807 power_mw=54.678 cell_area_um2=8973.1

equal to those of f03 and v03 in ``signoff.csv``. Compared item by item, both sign-off reports
equal those of f03 and v03 in every check's items and figures, apart from run times, the
record check (which f03 and v03, written with ``--record``, did not run) and the hash of the
block's GDS; the two GDS files are equal record for record once the dates in their library and
structure headers are left aside. The ECO's database hashes the same as v03's. The clock latency of the views is that of v03
(mean 236.7 ps at SS, 183.5 at TT, 153.9 at FF over 9,530 registers). The three surviving mutants
are those of f03 (9, 12, 92). Not run in rel1: ``make test``'s own bad-input tests
(``vt-mix-test``, ``views-check-test``), which CI runs; ``.ci/run`` passed on a clean clone of
``621d64e``, which adds only documents to ``611562a``, in 1,415 s.
