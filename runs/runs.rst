.. ============================================================================
.. runs.rst  table of implementation runs
.. ============================================================================

Runs
====

Each run of the flow that decided something is listed in the following table, with its record
where it has one. Slack is at SS in ``func`` with OCV and uncertainty, with an ideal clock
before the tree and extracted parasitics in the sign-off runs. Area is standard-cell area.
Utilization is of the L-shaped core up to p02, and sign-off's figure (cells, taps and macros over
the square core) in f01 and f02.

The RTL was first frozen at commit ``b2c8c3a``, and runs p02 to g02 use that netlist. It is frozen
again at commit ``a25131e``, with the outline unchanged, for two reasons. The bench's ``mixed``
run measured 14.833 cycles a payload block against 10.72 that the block and packet rates allow,
because each bank held one packet (design review D1, and E1 to E3 on the change), so short
packets now share a bank. And every GHASH digit bit drove 128 product terms, which put a 293 ps
buffer chain on the worst path at global route of c02 and 41 pins over the slew limit in f02, so
the digit sources are now held in four copies. Every later RTL change gives its reason from a
report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (µm²)
     - Utilization
     - Record
   * - p01
     - ``a2a4364``
     - placement
     - 50,781
     - +11.3
     - 0
     - not run
     - not run
     - not run
     - 7,812
     - 48.3%
     - ``p01_trial_placement.rst``
   * - p02
     - ``81ae3a2``
     - placement
     - 50,705 (synthesis)
     - +8.0
     - 0
     - not run
     - not run
     - not run
     - 7,693 (floorplan)
     - 47.9% (floorplan)
     - CI run on a clean clone, 23 minutes in all
   * - c01
     - scripts of this record
     - global route
     - not counted
     - −50.5
     - −1,650
     - −50.0 (FF)
     - 0
     - not finished
     - 15,983
     - 43% (square core)
     - ``c01_clock_tree_trial.rst``
   * - c02
     - ``677b843``
     - tree, global route
     - not counted
     - −105.1 (−45.6 before repair)
     - −1,377
     - −7.3 (FF)
     - 0
     - not run
     - not counted
     - not counted
     - ``c02_clock_tree.rst``
   * - f01
     - ``677b843``
     - routed, sign-off
     - 58,784 placed
     - −82.6
     - −736.7
     - −6.9 (FF)
     - 0
     - 4,869 (V6.S.1-2-3)
     - 8,606
     - 42.2%
     - ``f01_first_full_pass.rst``
   * - f02
     - ``0c64327``
     - ECO, sign-off
     - 58,784 placed
     - +4.6
     - 0
     - +0.1 (FF)
     - 0
     - 0
     - 8,606
     - 42.2%
     - ``f01_first_full_pass.rst``, figures in ``signoff.csv``
   * - c03
     - ``da89790``
     - tree, global route
     - not counted
     - −19.3 (−42.7 before repair)
     - −128.5
     - −7.3 (FF)
     - 0
     - not run
     - not counted
     - not counted
     - README of ``0f24150``; compared in ``g01_grid_chains_spread.rst``
   * - g01
     - ``a25131e`` flow, netlist of ``b2c8c3a``
     - tree, global route
     - not counted
     - −19.8 (−46.9 before repair)
     - −151.6
     - +6.3 (FF)
     - 0
     - not run
     - 14,218 (placement)
     - 40% (placement, square core)
     - ``g01_grid_chains_spread.rst``
   * - g02
     - as g01, density 0.50
     - tree, global route
     - not counted
     - −58.5 (−27.6 before repair)
     - −4,319
     - −13.1 (FF)
     - 0
     - not run
     - 14,268 (placement)
     - 40% (placement, square core)
     - ``g01_grid_chains_spread.rst`` (dropped)
   * - f03
     - ``1d272c8`` (RTL ``a25131e``), judged at ``bb7b923``
     - routed, ECO, sign-off
     - 54,916 synthesized, 58,978 placed
     - +12.7
     - 0
     - +0.4 (FF)
     - 0
     - 0 (31,342 stock-class)
     - 8,973
     - 43.3%
     - ``f03_changed_rtl.rst``, figures in ``signoff.csv``
   * - v01
     - ``d24737a`` scripts on the layout of f02
     - Vt recovery ECO, sign-off
     - 58,781 placed
     - +5.2
     - 0
     - +0.2 (FF)
     - 0
     - 0
     - not counted
     - not counted
     - ``vt_v01_recovery.txt`` (trial; sign-off failed on f02's own open items and its older RTL)
   * - v03
     - ``d24737a`` on the frozen layout of f03
     - Vt recovery ECO, sign-off
     - 58,975 placed
     - +10.0
     - 0
     - +3.8 (FF)
     - 0
     - 0 (31,342 stock-class)
     - not counted
     - not counted
     - ``vt_v03_recovery.txt``, figures in ``signoff.csv``
   * - v04
     - ``a5256f4`` in the checkout of f03
     - ``make signoff`` of both levels, ECO rebuilt
     - 58,975 placed
     - +10.0
     - 0
     - +3.8 (FF)
     - 0
     - 0 (31,342 stock-class)
     - 8,973
     - not counted
     - ``rel1_release.rst``
   * - rel1
     - ``611562a`` (release 1.0), clean checkout, empty build
     - ``make signoff`` of both levels, views
     - 54,916 synthesized, 58,975 placed
     - +12.7 (``psprx``), +10.0 (``psprx_vt``)
     - 0
     - +0.4 / +3.8 (FF)
     - 0
     - 0 (31,342 stock-class)
     - 8,973
     - 43.3%
     - ``rel1_release.rst``
   * - exp1
     - scripts of ``2adcd46`` (draft spares) on rel1's netlist and floorplan
     - global route
     - 54,916 synthesized, 396 spares
     - −3.4 (global routes)
     - −3.4
     - +10.0 (FF, global routes)
     - 0
     - not run
     - not counted
     - not counted
     - ``g03_grid_row_ends.rst``, ``h01_hold_margin.rst``
   * - exp2
     - ``c6ab71f`` with cell padding in placement, on r11's netlist and floorplan
     - global route
     - 54,914 synthesized, 516 spares
     - −9.4 (global routes)
     - −15.0
     - +10.0 (FF, global routes)
     - 0
     - not run
     - not counted
     - not counted
     - ``r03_routing_placement.rst``
   * - r11
     - ``c6ab71f``, clean clone, empty build; hold stage of ``6241d02``, finish of ``9d0c8ea``
     - detailed route (0 markers after 8 passes), hold stage (ECO route 0 markers after 4
       passes), finish, sign-off of both levels (SIGNOFF PASS; ``r11_signoff.rst``)
     - 54,914 synthesized, 516 spares and 43 tie cells
     - −10.2 (global routes), +12.3 (hold stage, extracted)
     - 0 (hold stage, extracted)
     - +10.0 (FF, global routes), +8.2 (FF, hold stage, extracted)
     - 0
     - 16,276 after pass 0, 0 after pass 7
     - not counted
     - not counted
     - ``r03_routing_placement.rst``, ``h01_hold_margin.rst``, ``r11_signoff.rst``
   * - exp3
     - ``9d0c8ea`` with seven complex gates barred in synthesis and repair
     - global route
     - 56,027 synthesized, 516 spares
     - −14.4 (global routes)
     - −132.2
     - +10.0 (FF, global routes)
     - 0
     - not run
     - not counted
     - not counted
     - ``r03_routing_placement.rst``
   * - d1
     - r11's routed database, router pass 0 with no edit
     - detailed route, pass 0
     - as r11
     - not timed
     - not timed
     - not timed
     - 
     - 973 after pass 0, each against a clock trunk's spacing rule
     - 
     - 
     - ``h01_hold_margin.rst``
   * - v06
     - ``72c5590`` with the port guard in the Vt recovery, on r11's frozen database
     - Vt recovery ECO, ``signoff run --only timing`` and the whole sign-off of ``psprx_vt`` (SIGNOFF PASS)
     - 16,076 swaps on r11's cells
     - +10.0 (sign-off, SS, extracted)
     - 0
     - +10.6 (FF, sign-off)
     - 
     - not run
     - not counted
     - not counted
     - ``v06_port_guard.rst``
   * - rel11
     - ``72c5590``, clean clone, empty build, ``make signoff``
     - the block from RTL to sign-off and its own checks (SIGNOFF PASS, record 24 of 24); the Vt
       part not recorded
     - as r11
     - +12.3 (extracted, as r11)
     - 0
     - +8.2 (FF, as r11)
     - 0
     - 16,276 after pass 0, 0 after pass 7, as r11
     - not counted
     - not counted
     - ``rel11_release.rst``
   * - r12
     - ``cb87160``, clean clone, empty build, ``make signoff``
     - the block with the supplies joined at every stage and the SRAM check derate (SIGNOFF PASS,
       record 24 of 24); stopped in the Vt recovery
     - 59,674
     - +3.9 (extracted, ``m_axis_tready``)
     - 0
     - +7.9 (FF)
     - 0
     - 16,060 after pass 0, 0 after pass 6
     - 9,045.5
     - 43.5% (sign-off)
     - ``r12_check_mends.rst``
   * - r13
     - ``12f3148``, r12's routed database, ``make signoff`` from the hold stage
     - the hold stage's port guard, port hold buffer removal and register swaps, then both levels
       to sign-off, the own checks and the views
     - 59,673
     - +13.0 (extracted)
     - 0
     - +7.6 (FF)
     - 0
     - 0 after the ECO route
     - 9,045.4
     - 43.5% (sign-off)
     - ``r12_check_mends.rst``
   * - r14
     - ``0fb2e5b``, r13's block folder, ``make signoff`` from the Vt recovery
     - the Vt recovery with a setup margin of 10.5 ps, both levels to sign-off (SIGNOFF PASS,
       record 24 of 24), the own checks and the views
     - 16,022 swaps on r13's cells
     - +10.5 (sign-off, SS, extracted)
     - 0
     - +10.1 (FF, sign-off)
     - 
     - not run
     - as r13
     - as r13
     - ``r12_check_mends.rst``
   * - rel15
     - ``5d5934e``, clean clone, empty build, ``make signoff``
     - both levels from RTL to sign-off (SIGNOFF PASS, record 24 of 24 each), the own checks, the
       Vt recovery's 16,022 swaps and the views; every figure as r13 and r14
     - 59,673
     - +13.0 (extracted); ``psprx_vt`` +10.5
     - 0
     - +7.6 (FF); ``psprx_vt`` +10.1
     - 0
     - 16,060 after pass 0, 0 after pass 6, as r12
     - 9,045.4
     - 43.5% (sign-off)
     - ``rel15_present.rst``
