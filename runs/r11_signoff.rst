.. ============================================================================
.. r11_signoff.rst  Sign-off of the release 1.1 candidate, run r11
.. ============================================================================

Run r11: sign-off of the release 1.1 candidate
==============================================

1 Run
=====

Run r11 started from a clean clone of ``c6ab71f`` with an empty build folder (``THREADS`` = 4,
``ROUTE_THREADS`` = 12) and ran synthesis, floorplan, grid, placement with the spare cells, the
tree and the route stage there. Its hold stage ran three times on the routed database, the
third with the scripts of ``6241d02`` (``runs/h01_hold_margin.rst``). The rest ran in the same
checkout at ``87fe6f9``: the Vt swaps and the finishing stage, ``signoff run --record`` of both
levels, the project's own checks, the Vt recovery ECO, its feed points, its Vt mix and the views
with their check. Between ``c6ab71f`` and ``87fe6f9`` only the hold stage, the finishing stage,
the drop map and documents changed, so the scripts of the stages up to routing are those of
``87fe6f9``. r11 is therefore the layout that a clean build of ``87fe6f9`` gives, but it is not
that clean run, which is still to be made.

The machine also ran trial exp3, diagnostic d1 and CI beside parts of r11.

2 Block
=======

``finish`` took 307 s (``finish: 516 dont_touch cells joined to the supplies``).
``signoff run signoff/psprx.toml -j 8 --record`` took 1,670 s and printed

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    6 of 6 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 76 s
   PASS  bench        15 of 15 items passed, 102 s
   PASS  crossings    3 of 3 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  placement    4 of 4 items passed, 186 s
   PASS  grid         7 of 7 items passed, 244 s
   PASS  parasitics   3 of 3 items passed, 418 s
   PASS  electrical   13 of 13 items passed, 418 s
   PASS  slack        42 of 42 items passed, 420 s
   PASS  corners      11 of 11 items passed, 420 s
   PASS  lvs          7 of 7 items passed, 432 s
   PASS  macros       11 of 11 items passed, 474 s
   PASS  power        3 of 3 items passed, 838 s
   PASS  exceptions   3 of 3 items passed, 1034 s
   PASS  constrained  19 of 19 items passed, 1034 s
   PASS  clocks       10 of 10 items passed, 1034 s
   PASS  sdc          20 of 20 items passed, 1035 s
   PASS  routing      6 of 6 items passed, 1186 s
   PASS  gatesim      24 of 24 items passed, 1214 s
   PASS  rtl          6 of 6 items passed, 1282 s
   PASS  ir           2 of 2 items passed, 1406 s
   PASS  mutants      2 of 2 items passed, 1628 s
   PASS  drc          3 of 3 items passed, 1660 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psprx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the figures ``setup_slack_ns=0.012281 hold_slack_ns=0.008172 power_mw=55.212
cell_area_um2=9042.7 wire_length_um=4.1065e+05 synth_cells=54916``. The drop items read
``drop/VDD 0.97329 % (at most 3), 6.81 mV at buffer.g_bank[1].bank.macro`` and ``drop/VSS
0.84814 %``, and the worst hold at FF in both modes is ``buffer.hash_pass.queue.entry[113]_reg/QN
to ghash.operand_q[108]_reg/D`` at 8.172 ps.

The project's own checks on the final database all passed: four-state 21 of 21, key bound 4 of
4 (worst 37 cycles), port probe 12 of 12 runs, configuration probe 13 of 13 runs, the proof and
its bad case (PASS, and FAIL on the bad design as required), ``check_floorplan: PASS, 0
failures`` and the scan flush (9,528 of 9,528 scan flops on a chain, 43 spare flops apart, 10
passed).

3 Vt recovery ECO
=================

``make eco-vt`` took 1,607 s (``vt: mix 59590 cells: SLVT 3036 (5.1%) LVT 4463 (7.5%) RVT 52091
(87.4%)``, spare cells included; ``vt: recovered func_ss setup 10.0 ps``, ``func_ff hold
10.6 ps``). The views and their check took 666 s, and ``vt-sources`` passed.
``signoff run signoff/psprx_vt.toml -D build=build/psprx_vt -D frozen=build/psprx -j 4
--record`` took 2,621 s beside CI and printed

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 83 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 92 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  crossings    3 of 3 items passed, 273 s
   PASS  grid         7 of 7 items passed, 326 s
   PASS  placement    4 of 4 items passed, 338 s
   PASS  frozen       26 of 26 items passed, 343 s
   PASS  parasitics   3 of 3 items passed, 474 s
   PASS  electrical   13 of 13 items passed, 474 s
   PASS  slack        42 of 42 items passed, 477 s
   PASS  corners      11 of 11 items passed, 477 s
   PASS  lvs          7 of 7 items passed, 486 s
   PASS  coverage     3 of 3 items passed, 496 s
   PASS  exceptions   3 of 3 items passed, 809 s
   PASS  constrained  19 of 19 items passed, 809 s
   PASS  clocks       10 of 10 items passed, 809 s
   PASS  sdc          20 of 20 items passed, 810 s
   PASS  macros       11 of 11 items passed, 979 s
   PASS  bench        15 of 15 items passed, 1043 s
   PASS  routing      6 of 6 items passed, 1277 s
   PASS  rtl          6 of 6 items passed, 1579 s
   PASS  power        3 of 3 items passed, 1611 s
   PASS  gatesim      24 of 24 items passed, 1895 s
   PASS  ir           2 of 2 items passed, 1977 s
   PASS  drc          3 of 3 items passed, 2566 s
   PASS  mutants      2 of 2 items passed, 2607 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psprx_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``setup_slack_ns=0.006611 hold_slack_ns=0.010633 power_mw=54.776``. The drop items read
0.97329% on VDD and 0.835% on VSS. ``eco/vt_mix.py`` gave ``vt_mix: PASS, SLVT 5.1% (at most
28%), RVT 87.3% (at least 33%) of 59074 cells`` with the 516 spare cells left out, and ``make
vt-leakage`` 105.44 µW frozen and 47.80 µW recovered at TT (estimate, SRAMs left out).

The worst setup path at SS is ``m_axis_tready to egress.m_axis_tdata[20]_reg/D`` at +6.6 ps,
while the recovery's own timing kept 10.0 ps. A session of one corner (``load_design`` of
``flow/common.tcl`` with the SS libraries, the functional SDC and each database's SPEF) read
the same path at +28.0 ps on the frozen database and +5.8 ps on the recovered one:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point of the path
     - Frozen (``psprx``)
     - Recovered (``psprx_vt``)
   * - Reference register of the port delays
     - ``config_unit.epoch[1].master_key_q[136]_reg/CLK``
     - the same
   * - Port arrival
     - 791.1 ps
     - 791.4 ps
   * - Data arrival at D
     - 1,100.9 ps
     - 1,113.4 ps
   * - Capture flop, library setup time
     - SDFHx1 LVT, 31.7 ps
     - SDFHx1 RVT, 41.2 ps
   * - Slack
     - +28.0 ps
     - +5.8 ps

The recovery swapped the capture flop to RVT and the cells of its data path to slower flavours,
so 22 ps went. The port's reference register did not move, so the port budget is not the cause.
Both swaps are in the recovery's list (``vt_swaps.txt``: ``egress.m_axis_tdata[20]_reg``
SDFHx1 LVT to RVT, and ``place3039``, ``place3043``, ``place4735`` of the new worst path), so
the database holds what the recovery decided. The recovery's own session read 10.0 ps after its
last pass of 16,040 swaps, while a fresh session on the written database reads 5.8 ps (one
corner) and sign-off 6.6 ps. Its timing, updated swap by swap, is therefore not that of a fresh
read of the result. Where the two part was not traced.
The 10 ps aim for ``psprx_vt`` is therefore missed after one attempt and listed in
``signoff/pending``. In release 1.0 the same recovery ended at +10.0 ps on a register path.

4 Not run
=========

``make signoff`` from a clean checkout of one commit, which release 1.1 still needs. The own
bad-input tests of ``make test`` (``vt-mix-test``, ``views-check-test``) ran in CI on
``52647b4`` (passed in 23 min 33 s), not in r11.

5 The cookie table's clock lead
===============================

Traced after r11 in a session on r11's tree database (``5_cts.odb``, SS, the functional SDC,
placement parasitics, as the tree stage times it). The lead is lost at the tree stage, not in
routing: the tree stage's own log gives ``header.cookie_table.macro from
clknet_4_15_0_clk_regs arrival 333.3 ps, 1.5 ps ahead of its registers`` against its 30 ps aim,
where the four banks get 27.7 to 32.3 ps. The SRAM's clock buffer stands at its pin at
(21.0, 188.5) µm, in the north-west corner, and must hang on an ungated tree net driven from
within 120 µm whose arrival plus the buffer's delay meets 304.8 ps (the registers' mean of
334.8 ps less 30). The stage predicts that delay as 25 ps and corrects it from the last net
tried. The two ungated nets that arrive early enough, ``clknet_2_2_0_clk_regs`` and
``clknet_2_3_0_clk_regs`` (246.7 to 246.9 ps at 86 µm), are those of banks 3 and 0, and two SRAMs
never share a net within a round. The next level's nets drive from 275.5 to 288.9 ps at 44 to
113 µm, and on the net kept (288.9 ps, 48 µm) wire and buffer take 44.4 ps, not 25. No net
within reach therefore gives the lead, and the closest seen is kept. On the routed ECO database
the lead reads 12.5 ps (integration notes, section 5, r11). Not tried: letting the
cookie table share a bank's net, or a second buffer stage. Hold at the cookie table passes
sign-off.
