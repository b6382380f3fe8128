.. ============================================================================
.. v06_port_guard.rst  Cause of the psprx_vt setup miss, and the port guard
.. ============================================================================

=====================================================
Run v06: the psprx_vt setup miss and the port guard
=====================================================

1 The miss
==========

Run r11 signed off ``psprx_vt`` at +6.611 ps of SS setup, on the path from the input
``m_axis_tready`` to ``egress.m_axis_tdata[20]_reg/D``, while the recovery's own timing ended at
+10.0 ps on its worst path and read that path at +10.3 ps (``runs/r11_signoff.rst``, section 3).
The release aims at 10 ps.

2 Cause
=======

Traced in sessions on r11's databases, with the recovery's own set-up: the SS, TT and FF libraries
of both modes loaded as six scenes, and each mode's SDC read with its SS scene current.

* A session like the recovery's on the written ECO database read the path at +10.34 ps, with the
  frozen SPEF and with the ECO's own alike. The timing that the recovery updated swap by swap is
  therefore that of a fresh read with the same corners loaded; the swaps are not mistimed.
* The difference lies in the reference register of the port delays. The SDC's helper takes the
  register nearest the mean clock arrival, midway between early and late, over the corners that
  the session has loaded. With three corners loaded it took ``header.pkt_icv[45]_reg/CLK``;
  sign-off's SS session, with one corner, took ``buffer.g_pool[0].icv_q[58]_reg/CLK`` (sign-off's
  ``audit.tsv`` lists the reference pin of every port delay).
* Both registers lie within 1 ps of the SS mean (305.96 ps), but their late arrivals at SS are
  329.08 and 332.81 ps, and an input delay counts from the late arrival in a setup check. The port
  path therefore loses 3.73 ps in sign-off: 10.34 - 3.73 = 6.61 ps, sign-off's figure. The earlier
  one-corner session (``load_design`` of the flow, which read 5.8 ps) took a third register,
  ``config_unit.epoch[1].master_key_q[136]_reg/CLK``, late arrival 333.57 ps.
* On the ECO database, the 880 registers within 1 ps of the SS mean spread over 328.00 to
  334.51 ps in late arrival and 277.62 to 283.94 ps in early arrival (TT: 1,508 registers, late
  237.28 to 242.40 ps; FF: 1,765 registers, late 189.76 to 194.25 ps). Their branches differ in
  derated delay and slew, so one mean comes with different early and late arrivals, and a port
  path reads up to about 6.5 ps differently in any session whose corners are not sign-off's.

The earlier explanations (the capture flop and data cells moved to slower flavours, 28.0 to
5.8 ps) are true of the path but do not explain why the recovery kept it: the recovery counted the
port from a register 3.7 ps earlier than sign-off's. In ``psprx`` the same path has +28.0 ps (the
one-corner session), so the difference does not bind there; the worst output path in ``psprx``'s
sign-off at SS is ``scan_out[4]`` at +75.6 ps. Other input paths of ``psprx`` were not listed.

3 Fix: the port guard
=====================

``eco/vt_recovery.tcl`` now keeps port paths at their margin plus a guard, or at their frozen
slack where that is lower. The guard of a scene is the most by which a register within 1 ps of
the scene's mean arrival arrives earlier (early arrival) or later (late arrival) than the
session's reference register, measured in the session with the helper's own latencies, so it
covers whichever register near the mean sign-off takes, for input and output paths, setup and
hold. Port paths are searched apart from register paths (from every input but the clock, and to
every output), and their floors are kept apart from their endpoints' floors. The reference
register of each mode is read from the helper's record after each mode's SDC, which is now
cleared between modes. In ``shift`` this session gets no clock at the reference register (it lies
behind a clock gate held by ``scan_en``), so its port delays are not timed here and get no guard;
sign-off times them, with over 140 ps of setup.

4 Run v06
=========

The new recovery ran on r11's frozen database (``87fe6f9``'s block, in a checkout of ``72c5590``
with the change, ``THREADS`` = 2, beside the release run's detailed routing), then
``signoff run signoff/psprx_vt.toml --only timing`` on its result.

.. code-block:: text

   vt: port guard func_ss    5.38 ps over  913 registers within 1.0 ps of the mean
   vt: port guard func_tt    4.01 ps over 1502 registers within 1.0 ps of the mean
   vt: port guard func_ff    3.56 ps over 1761 registers within 1.0 ps of the mean
   vt: port guard shift_ss  none, the reference register has no clock in this scene
   vt: port reference of func: header.pkt_icv[45]_reg/CLK
   vt: recovered          func_ss   setup     10.0 ps (TNS      0.0)  hold    23.9 ps (TNS      0.0)
   vt: recovered          func_ff   setup    136.4 ps (TNS      0.0)  hold    10.6 ps (TNS      0.0)
   vt: mix 59590 cells:  SLVT   3036 (  5.1%)  LVT   4414 (  7.4%)  RVT  52140 ( 87.5%)

   PASS  parasitics   3 of 3 items passed, 235 s
   PASS  electrical   13 of 13 items passed, 235 s
   PASS  slack        42 of 42 items passed, 236 s
   PASS  corners      11 of 11 items passed, 236 s
   PASS  constrained  19 of 19 items passed, 599 s
   PASS  exceptions   3 of 3 items passed, 600 s
   PASS  clocks       10 of 10 items passed, 600 s
   PASS  sdc          20 of 20 items passed, 600 s
   figures: period_ns=0.909 setup_slack_ns=0.010003 hold_slack_ns=0.010633 ...
   SIGNOFF PARTIAL psprx_vt (not signed off): 8 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r11 (recovery without the guard)
     - v06 (with the guard)
   * - SS setup in sign-off (worst path)
     - +6.611 ps (``m_axis_tready`` to ``egress.m_axis_tdata[20]_reg/D``)
     - +10.003 ps (``config_unit.drop_count_q[0][11]_reg/D``, a register path)
   * - ``m_axis_tready`` to ``egress.m_axis_tdata[20]_reg/D`` in sign-off
     - +6.611 ps
     - +13.033 ps
   * - FF hold in sign-off, both modes
     - +10.633 ps
     - +10.633 ps
   * - Swaps kept
     - 16,040
     - 16,076
   * - Vt mix (``eco/vt_mix.py``, spares left out)
     - SLVT 5.1%, LVT 7.6%, RVT 87.3% of 59,074
     - SLVT 5.1%, LVT 7.5%, RVT 87.4% of 59,074
   * - TT leakage of the standard cells (``eco/vt_leakage.tcl``)
     - 47.80 µW
     - 47.76 µW
   * - Sign-off of ``psprx_vt``
     - SIGNOFF PASS, 29 checks (at ``87fe6f9``)
     - SIGNOFF PASS, 29 checks (record not compared)
   * - Recovery time
     - 1,607 s on 4 threads
     - 3,204 s on 2 threads beside the release run

The whole sign-off of ``psprx_vt`` then ran on v06's database as ``make signoff`` runs it
(``-D build=build/psprx_vt -D frozen=build/psprx -j 6``), with ``--record`` into the experiment's
own checkout, since its figures differ from those recorded for release 1.1; it took 2,755 s beside
the release run and CI:

.. code-block:: text

   PASS  frozen       26 of 26 items passed, 398 s
   PASS  ir           2 of 2 items passed, 2123 s
   PASS  drc          3 of 3 items passed, 2751 s
   PASS  mutants      2 of 2 items passed, 2755 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=54.775 period_ns=0.909 setup_slack_ns=0.010003 hold_slack_ns=0.010633 ...
   SIGNOFF PASS psprx_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the drop at 0.97329% on VDD and 0.835% on VSS, as in r11. The guard reaches the 10 ps aim at
no cost in leakage, drop or power. Not run on v06: the views and their check, and the project's
own checks of ``make signoff``, of which only ``eco/vt_mix.py`` ran (PASS, above). The change came after
the release 1.1 commit ``72c5590`` and is not in release 1.1, whose ``psprx_vt`` keeps r11's
+6.6 ps; it needs a full run before a release can claim it. The hold stage of ``psprx``
(``flow/hold_repair.tcl``) times several corners at once too and has no such guard; its port paths
are far from the margins in r11.

5 Into the release
==================

The release run of the first release commit ``72c5590`` (rel11, ``runs/rel11_release.rst``)
signed off the block but did not reach its end. The release commit is therefore now the commit
that adds the port guard, and ``runs/signoff.csv`` holds v06's figures for ``psprx_vt``
(``power_mw`` 54.775, ``setup_slack_ns`` 0.010003, from its ``--record``; every other figure of
both levels is r11's, which rel11 repeated for ``psprx``). v06's recovery ran at ``THREADS`` = 2
and the release run's runs at 4. The same recovery run again at ``THREADS`` = 4 on the same frozen
database printed the same pass, round, timing and mix lines and wrote the same 16,076 swaps
(``vt_swaps.txt`` equal), so the thread count does not change the recovery.
