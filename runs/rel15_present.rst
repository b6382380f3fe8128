.. ============================================================================
.. rel15_present.rst  The present layout from a clean checkout, make signoff
.. ============================================================================

===================================================
Run rel15: the present layout from a clean checkout
===================================================

1 Run
=====

A fresh clone of commit ``5d5934e``, with an empty build folder, ran ``make signoff`` with the
pinned ``THREADS`` = 4 and ``ROUTE_THREADS`` = 12, from 14:30 to 17:04. Beside it, for its first
15 minutes, the machine ran CI (``.ci/run``) on another clean clone of ``5d5934e``, which passed
in 876 s; for the rest of the run nothing else ran. make exited 0 after 9,293 s (2 h 35 min).

2 Block
=======

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 45 s
     - 54,916 cells
   * - Floorplan, grid
     - 57 s
     -
   * - Placement, spare cells
     - 375 s
     -
   * - Tree
     - 558 s
     -
   * - Route
     - 4,290 s
     - detailed route 1 h 3 min 18 s on 12 threads (10 h 40 min of CPU), 26.4 GB at most;
       markers after each pass 16,060, 1,745, 1,043, 32, 8, 8, 0, as r12's
   * - Hold
     - 1,066 s
     - as r13: port guard 4.90 ps over 816 registers, ``hold7265`` removed after
       ``m_axis_tready``, 0 violations after the ECO route
   * - ECO, finish
     - 333 s
     -

The block's sign-off report gives every figure of r13's (run r13, record
``r12_check_mends.rst``), so the same routed database follows from a clean checkout in one run.

.. code-block:: text

   SIGNOFF PASS psprx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s

   setup_slack_func_SS_ns 0.013024     hold_slack_func_FF_ns 0.007595
   setup_slack_shift_SS_ns 0.135845    hold_slack_func_TT_ns 0.014165
   placed_cells 59673                  cell_area_um2 9045.38826
   ir_drop_pct 0.97329 (6.813 mV)      power_mw 55.216
   wire_length_um 410604.279           router_violations 0
   lines_percent 99.588                branches_percent 99.336
   mutants_percent 93.33               control_mutants_percent 95.0

The own checks of the block passed: the four-state simulation 21 of 21, the key bound 4 of 4,
the port probe 12 of 12 runs, the configuration probe 13 of 13 runs with 120 subkey loads, the
proof PASS and its bad case FAIL, the floorplan check with 0 failures, and the scan flush 10 of
10 (eight chains of 1,191 flushed, 9,528 of 9,528 scan flops on a chain, no spare flop on one).

3 Vt recovery, its sign-off and the views
=========================================

The recovery took 1,280 s and wrote 16,022 swaps, as r14.

.. code-block:: text

   vt: mix 59627 cells:  SLVT   3088 (  5.2%)  LVT   4385 (  7.4%)  RVT  52154 ( 87.5%)
   vt: TT leakage of the standard cells 105.58 uW to 48.34 uW (estimate, SRAMs left out)
   vt-sources: PASS, signoff/psprx_vt.toml lists the feed points of build/psprx_vt/6_final.odb
   SIGNOFF PASS psprx_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   vt_mix: PASS, SLVT 5.2% (at most 28%), RVT 87.4% (at least 33%) of 59111 cells
   views_check: PASS, 339 signal bits agree in netlist, abstract and the func and shift models at SS, TT and FF; area 30554.796 um2; delays fall from SS to FF (build/views)

``psprx_vt``'s sign-off read setup +10.516 ps at SS (TT +100.2, FF +136.1), hold +10.11 ps at
FF (TT +22.1, SS +38.1), drop 0.973% on VDD and power 54.784 mW on the workload, with record 24
of 24, all as r14.

4 Pictures
==========

``make drop-maps`` in the rel15 checkout drew both drop maps again; their image data equal those
of the maps in ``doc/``, drawn from r13 and r14, pixel for pixel (only the files' header bytes
differ), so the committed maps stand. The layout picture ``doc/route.png`` was not drawn again
from rel15.
