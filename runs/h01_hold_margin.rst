.. ============================================================================
.. h01_hold_margin.rst  Hold at FF on extracted parasitics
.. ============================================================================

Hold at FF: where the margin went, and the hold stage
=====================================================

1 Cause
=======

Release 1.0 met hold at FF by 0.4 ps in ``psprx`` and 3.8 ps in ``psprx_vt``, although the route
stage repaired hold to 10 ps on global routes. A copy of ``flow/route.tcl`` with reports after
each step, run on rel1's ``5_cts.odb`` with ``GLOBAL_ROUTE_ONLY`` (925 s, 2.3 GB), gave the
following worst FF hold in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Point in the route stage
     - Worst FF hold (ps)
     - ``icv_q[84]/D`` (ps)
   * - Global route, before repair
     - −0.3
     - +11.4
   * - After ``repair_timing -hold -hold_margin 10``
     - +10.0
     - +11.4
   * - After the incremental reroute
     - +4.4
     - +10.2
   * - After the full global route (rel1's line ``route: repair``)
     - −1.0
     - −1.0
   * - Extracted after detailed routing (``eco.tcl``)
     - −3.3
     - −3.3

The full global route, added after run g01 to clear the overflow that the incremental reroute
left, routes every net again, the clock trunks too. It moved the trunk
``clknet_0_buffer.g_pool[1].icv_clk``, so that one stage of the capture clock of the
``buffer.g_pool[1].icv_q`` registers went from 28.5 to 39.5 ps, while their data path from
``header.pkt_icv`` changed by −0.7 ps. Every one of the ten worst endpoints is in that gated
branch. The repair itself worked at the right corner and in both modes (its first miss was the
FF figure, and ``scan_en`` is free while it runs).

Extraction took about 2 ps more. On the same cells, the ten worst endpoints lost 1.1 to 4.7 ps
(mean 2.4 ps) from the global-route estimate to the extraction. Both clocks arrived about 23 ps
earlier and cancelled, net delay changed by −0.1 ps on average, and the data cells were 2.0 ps
faster because the extracted loads were 15% to 25% lower. A least-squares fit of the 57,965
extracted signal nets against their routed lengths per layer put the estimate's capacitance 8%
to 21% high on M2 to M6 and its M2 resistance 55% high, and the global routes 27% longer than
the detailed ones. Both make data paths look slower, which flatters hold by about 2 ps and costs
setup about as much, so the layer RC of ``flow/common.tcl`` was left as it is.

2 Fixes
=======

The route stage now repairs hold after the full global route and routes the hold buffers
incrementally, and that reroute must end without overflow. On rel1's tree database with
``GLOBAL_ROUTE_ONLY`` (817 s), FF hold on the final global routes rose from −1.0 to +10.0 ps,
with 109 hold buffers, and SS setup went from −7.6 to −6.5 ps. Trial exp1 (the new grid and
spares) gave +10.0 ps and −3.4 ps.

A hold stage (``flow/hold_repair.tcl``, ``make hold``) follows detailed routing. It extracts
the routed database in a session of its own, since ``extract_parasitics`` drops the router's
105,654 patches from the database in memory. It swaps cells toward a faster Vt to bring SS setup
to 10 ps, swaps data-path cells of FF hold misses one flavour slower to an 8 ps margin (undoing
any swap that takes setup under 10 ps), and adds delay buffers only where a path stays below the
specification's 5 ps. With swaps only, the list is applied to the routed database in a fresh
session and nothing is rerouted. With buffers, the changed nets are rerouted and a detailed
route follows, with the DRT-1231 retry of the sign-off command's notes.

On rel1's routed database the stage gave the following (its own lines, extracted).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Step
     - func SS setup
     - func FF hold
     - shift SS hold
     - shift FF hold
   * - Routed, extracted
     - −5.3
     - −3.3
     - 30.0
     - 6.1
   * - Setup swaps (1 cell)
     - +10.1
     - −3.3
     - 30.0
     - 6.1
   * - Hold swaps, 8 ps margin (61 cells)
     - +10.1
     - +3.4
     - 31.7
     - 8.6
   * - Hold buffers, 8 ps margin (16 buffers, 32 nets)
     - +10.1
     - +8.0
     - 31.7
     - 8.6

The 16 paths that swaps could not reach are RVT all through (``pkt_icv`` to ``icv_q``). The
detailed route of that buffer run was stopped after 1,736 s at 12.0 GB: the router re-routes
the whole die for any ECO (pin access alone took 12 minutes), and rel1's full route peaked at
26 GB. The buffer branch has therefore not been run to the end. A swap-only trial with a 3 ps
margin took 567 s and 4.3 GB, made 27 swaps and wrote a database that extracted at +3.1 ps FF
hold and +10.1 ps SS setup, with no router run.

The Vt recovery ECO now keeps hold at 5 ps (it kept 3 ps), or the frozen slack where that is
lower.

Note that OpenSTA does not time registers behind a clock gate in ``shift`` when ``scan_en`` is
held at 1 (the ICG's SE pin stops the clock), so the flow's own shift figures cover only the
ungated registers. Sign-off times them all, and in rel1 gave shift FF the same +0.4 ps as
``func``, on the same path.

3 Result in run r11
===================

Run r11 is the first with both fixes. Its route stage ended at +10.0 ps of FF hold on the final
global routes, and its detailed route with no marker after eight passes (3 h 47 min 40 s). The hold
stage then gave the following (its own lines, extracted).

.. code-block:: text

   hold: routed                 func_ss   setup    -6.2 ps (TNS    -59.3)  hold    -2.4 ps (TNS     -2.4)
   hold: routed                 func_ff   setup   119.6 ps (TNS      0.0)  hold   -17.0 ps (TNS    -17.0)
   hold: routed                 shift_ff  setup  9497.1 ps (TNS      0.0)  hold     5.4 ps (TNS      0.0)
   hold: setup swaps            func_ss   setup     8.7 ps (TNS      0.0)  hold    -2.4 ps (TNS     -2.4)
   hold: swap round 0, 33 cells swapped, 33 kept
   hold: hold swaps             shift_ff  setup  9499.6 ps (TNS      0.0)  hold     8.1 ps (TNS      0.0)
   hold: hold buffers           func_ss   setup     8.7 ps (TNS      0.0)  hold    21.2 ps (TNS      0.0)
   hold: hold buffers           func_ff   setup   123.2 ps (TNS      0.0)  hold     8.1 ps (TNS      0.0)
   hold: 3 cells new, moved or resized, 6 nets to route again

After extraction one endpoint missed hold by 17.0 ps at FF and 2.4 ps at SS (TNS equal to the
worst slack, so a single path), while every other FF hold path in ``shift`` kept 5.4 ps or more.
The swaps could not reach that path, and three delay buffers brought the estimate to +8.1 ps in
both modes with SS setup at +8.7 ps. The stage's detailed route of the six changed nets, over
the whole die, was running when the session ended, so the extracted result of the stage, the
finishing stage and the sign-off of r11 were not reached.

The −17.0 ps path, read afterwards from the routed database and the stage's extraction, runs
from the port ``scan_in[1]`` through a hold buffer and the port buffer to the SI pin of
``buffer.g_bank[0].bank.rdata[0]_reg``, the head of chain 1. Its capture clock arrives at
211.8 ps, 51 ps after the 160.6 ps from which the port's input delay counts, so the port path
needs more delay than the route stage gave it. The next FF hold path (register to register,
``buffer.hash_pass.queue.entry[114]`` to ``ghash.operand_q[109]``) kept +3.7 ps before the
stage's swaps, and the third +4.2 ps. The −2.4 ps miss at SS is the same ``scan_in[1]`` path.

4 Second hold stage of r11
==========================

The hold stage was run again on r11's routed database with the setup repair of ``92b3702``:
after the Vt swaps, larger cells where the swaps cannot reach, to a 12 ps target. Its lines:

.. code-block:: text

   hold: routed                 func_ss   setup    -6.2 ps (TNS    -59.3)  hold    -2.4 ps (TNS     -2.4)
   hold: routed                 func_ff   setup   119.6 ps (TNS      0.0)  hold   -17.0 ps (TNS    -17.0)
   hold: setup swaps            func_ss   setup     8.6 ps (TNS      0.0)  hold    -2.4 ps (TNS     -2.4)
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   hold: setup sizing           func_ss   setup    12.3 ps (TNS      0.0)  hold    -2.4 ps (TNS     -2.4)
   hold: hold swaps             shift_ff  setup  9499.6 ps (TNS      0.0)  hold     8.1 ps (TNS      0.0)
   hold: hold buffers           func_ss   setup    12.3 ps (TNS      0.0)  hold    21.2 ps (TNS      0.0)
   hold: hold buffers           func_ff   setup   126.5 ps (TNS      0.0)  hold     8.1 ps (TNS      0.0)
   hold: 5 cells new, moved or resized, 10 nets to route again

The estimate before the ECO route met both aims: SS setup +12.3 ps with TNS 0 and FF hold
+8.1 ps in both modes. The ECO route of the ten nets did not converge, and was stopped:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Router pass
     - Markers
     - Time (12 threads)
     - Note
   * - Attempt 1, pass 0
     - 1,462
     - 34 min 41 s
     - M1 metal spacing 276, M2 metal spacing 705
   * - Attempt 1, pass 1
     - 1,040
     - 30 min 35 s
     - M1 metal spacing 276, M2 696
   * - Attempt 1, pass 2
     - 
     - 
     - stopped with ``DRT-1231 Pin config_unit.cookie_valid_q[33]_reg/SE does not have access
       point``; the stage destroyed that net's wires and routed again
   * - Attempt 2, pass 0
     - 2,479
     - about 25 min
     - M1 metal spacing 552, M2 1,401
   * - Attempt 2, pass 1
     - 2,045
     - 34 min 55 s
     - M1 metal spacing 552, M2 1,392; stopped in pass 2 at 2,542 markers

The load average was about 12 (the router alone) after the first half hour. The M1 and M2
spacing markers did not change from one pass to the next, and doubled exactly with the second
attempt, so the router could not remove them, and they do not come from the ten rerouted nets.
The cause is traced in section 5.

5 Cause of the ECO route's markers
==================================

To separate the ECO's edits from the router, pass 0 of the detailed router was run on r11's
routed database as written by the route stage, with no edit at all (a session of its own:
``read_db``, the route stage's layers, ``detailed_route -droute_end_iter 0``, 12 threads,
1,957 s, 24.2 GB). The route stage had ended that database with no marker.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 973.
   Viol/Layer          M1     M2
   Metal Spacing      276    697

These are the ECO route's persistent markers exactly (276 on M1, about 700 on M2), so they come
from reading the routed database back, not from the edits. Every one of the 973 markers has on
one side one of the 346 nets that carry the tree stage's ``clock_trunk`` rule (double spacing,
``flow/cts.tcl``), and the other side is a rail in 827 of them. In the route stage's own session
the router met that rule; read back, the trunks' connections to their cells' pins break it
against the M1 and M2 rails, and the router cannot move a rail or a pin. The doubling in the
second attempt is consistent with the router's state of the first attempt being kept in the
session, but that was not traced.

The hold stage now takes the rule off the trunks for its ECO route and gives it back after it
(``6241d02``); the trunks' wires keep their spacing, and only nets that the ECO route lays anew
may come nearer to a trunk than twice the minimum.

6 Third hold stage of r11
=========================

With the rule off during the ECO route (``6241d02``), the hold stage ran again on r11's routed
database (12 threads for the router, beside r11's other steps only; load average about 12).
Its estimate before the ECO route equals that of section 4. The ECO route:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Markers
     - Time
   * - Pin access
     - 
     - 3 min 48 s
   * - Pass 0
     - 517 (no M1 marker; M2 and M3 short, recheck, end-of-line)
     - 9 min 26 s (34 min 41 s with the rule on)
   * - Pass 1
     - 77
     - 9 min 22 s
   * - Pass 2
     - 14
     - 24 s
   * - Pass 3
     - 0
     - 3 s
   * - All passes
     - 0
     - 19 min 16 s, 26.2 GB at most

The stage's own lines on the extraction of the repaired database:

.. code-block:: text

   hold: 0 DRC markers left after the ECO route
   hold: repaired               func_ss   setup    12.3 ps (TNS      0.0)  hold    21.4 ps (TNS      0.0)
   hold: repaired               func_ff   setup   140.7 ps (TNS      0.0)  hold     8.2 ps (TNS      0.0)
   hold: repaired               shift_ss  setup  9122.8 ps (TNS      0.0)  hold    28.7 ps (TNS      0.0)
   hold: repaired               shift_ff  setup  9499.6 ps (TNS      0.0)  hold     8.2 ps (TNS      0.0)
   hold: 33 cells swapped to a slower flavour
   hold: hold stage             done after  1793 s

So the stage met its aims on its own extraction: SS setup +12.3 ps with TNS 0, and FF hold
+8.2 ps in both modes, with 20 setup swaps, 2 larger cells, 33 hold swaps and 3 delay buffers.
The sign-off figures follow in the README and ``runs/runs.rst``.
