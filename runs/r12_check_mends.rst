.. ============================================================================
.. r12_check_mends.rst  Supply check, bank-port assertions, SRAM check derate
.. ============================================================================

=====================================================================
Run r12: supply check, bank-port assertions and SRAM check derate
=====================================================================

1 Run
=====

Three checks of the block were weaker than the requirements or the specification said. Their
mends change the flow and the constraints, so the block was laid out again: a fresh clone of
commit ``cb87160``, with an empty build folder, ran ``make signoff`` with the pinned ``THREADS`` = 4
and ``ROUTE_THREADS`` = 12, from 05:12. The bank-port assertions came later (``4798070``); they
are outside synthesis, and synthesis of ``4798070`` in CI gave a netlist equal byte for byte to
r12's ``1_synth.v``.

2 Supplies at placement
=======================

The placement stage checked the power grid at its start only. The spare cells and their tie cells
are ``dont_touch``, which ``global_connect`` skips (ODB-0383), and the port and repair buffers came
after the check, so the placed database that CI judges had cells with their supply pins on no
net, and only the finishing stage of ``make signoff`` joined them. Every stage that writes a
database now joins every cell to the supplies, freeing the ``dont_touch`` cells for the join and
marking them again, and stops if a supply pin is on no net or on the wrong one
(``flow/supplies.tcl``). ``make check-supplies`` runs the same check on the placed database in CI,
and ``make check-supplies-test`` shows it failing on a spare gate's VDD pin left open and on a
logic cell's VSS pin put on VDD.

The placement stage of ``b444346`` (before the mend) was run on r12's power-grid database at
``THREADS`` = 2, and the check then read its placed database:

.. code-block:: text

   check_supplies: place5144/VSS (GROUND) is on no net
   check_supplies: FAIL, check_supplies: 8618 supply pins are not on their supply net

In r12 the stage printed

.. code-block:: text

   place: 516 dont_touch cells joined to the supplies
   place: every supply pin of 59415 instances is on its supply net

and CI at ``4798070`` printed

.. code-block:: text

   check_supplies: PASS, build/psprx/4_place.odb
   check-supplies-test: PASS, open fails
   check-supplies-test: PASS, wrong fails

3 Bank-port assertions
======================

``one_access`` asserted that no two grants of a bank are high together, which follows from the
grant equations alone, and four assertions of the port monitor restated the same equations. With
the fault of review item E1 put back (a granted decrypt read takes the hash address), traffic sent
wrong payload and none of them fired. They are replaced by assertions in ``psprx_buffer`` on what
reaches each macro (``bank_address``, ``bank_enable``, ``bank_write``) and on what each pass loads
two cycles after its grant (``hash_return``, ``decrypt_return``, ``hash_load_granted``,
``decrypt_load_granted``). ``make bank-port-test`` (``tests/bank_port.py``, in ``make test``) seeds
nine faults from ``tests/cases/bank_port`` into one copy of the RTL and passes only if every
assertion fires on its fault and none fires on the good RTL. At ``4798070`` it printed

.. code-block:: text

   e1_address       bank_address          +test=shared   1132  g_bank_check[1].bank_address
   hash_enable      bank_enable           +test=shared     99  g_bank_check[0].bank_enable
   double_grant     bank_enable           +test=shared   1132  g_bank_check[1].bank_enable, bank_address
   write_enable     bank_write            +test=shared     65  g_bank_check[1].bank_write, decrypt_return
   hash_early       hash_return           +test=shared    101  g_bank_check[0].hash_return, hash_load_granted
   read_register    hash_return           +test=shared    101  g_bank_check[0].hash_return
   decrypt_bank     decrypt_return        +test=shared    481  g_bank_check[0].decrypt_return
   shared_register  hash_load_granted     +test=shared   1134  hash_load_granted
   decrypt_refused  decrypt_load_granted  +test=shared    510  decrypt_load_granted
   bank port test: 9 of 9 faults caught, 12 of 12 good runs clean

A load one cycle late is not among the faults. Icarus, which runs the four-state test, does not
evaluate concurrent assertions, so they act in the Verilator runs only.

4 SRAM check derate
===================

The constraints derated the SRAMs' delays by 10% (``-cell_delay``), which scales the
clock-to-output only, so every SRAM input was timed against the typical view's flat 50 ps of setup
and hold. Both SDCs now add ``-cell_check`` derates of 1.10 early and late on the two macros.
OpenSTA derates a setup time by the late factor and a hold time by the early one. On the
cookie table's ``ce_in`` in r12's tree database, with placement parasitics
(``flow/report_sram_checks.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``header.cookie_table.macro/ce_in``
     - before (SDC of ``b444346``)
     - after
   * - Library setup time, SS
     - 50.00 ps
     - 55.00 ps
   * - Setup slack, SS
     - +639.90 ps
     - +634.90 ps
   * - Library hold time, FF
     - 50.00 ps
     - 55.00 ps
   * - Hold slack, FF
     - +17.27 ps
     - +12.27 ps

The tree stage, which repairs hold with the new constraints, reported ``cts: SRAM inputs, worst
hold 7.4 ps, 0 of 631 below zero``.

5 Layout and sign-off of r12
============================

Up to the finishing stage r12 took 57 s for synthesis, 9 s for the floorplan, 58 s for the grid,
442 s for placement, 636 s for the tree, 4,671 s for routing (detailed routing 1 h 9 min 25 s on 12
threads, 16,060 markers after pass 0, then 1,745, 1,043, 32, 8, 8 and 0), 1,164 s for the hold
stage, 93 s for the ECO and 254 s for the finishing stage, on an otherwise idle machine. Every
stage from placement on printed that every supply pin was on its net (59,415 instances after
placement, 505,334 with fill after finishing). The block's sign-off at 8 jobs took 1,269 s:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 324 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS psprx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hold at FF was +7.94 ps in both modes and setup at SS +3.85 ps, on ``m_axis_tready`` to
``egress.m_axis_tdata[0]_reg/D``, below the 10 ps that the specification asks for the parent's
flat timing (section 6). Two causes add up on that path. The route stage's hold repair put a
buffer (``hold7265``, 17.8 ps at SS) straight after the input pin, where it delays every path
from the pin, and the hold stage timed the port from another reference register than sign-off,
whose late arrival is 3.9 ps later (``config_unit.cookie_valid_q[252]_reg`` in sign-off). The
hold stage's setup repair moves only threshold voltages and sizes, so neither could be repaired
there. The next worst path, ``key.sub_word[26]_reg`` to ``key.hash_key[26]_reg/D`` at +9.8 ps in
the finishing stage's timing, runs through SLVT cells only from an LVT scan flop, which the
repair does not move.

The hold stage now takes the port guard of the Vt recovery (``flow/port_guard.tcl``) and holds
input port paths to its setup target plus the guard (4.90 ps at SS on r12's routed database). A
hold buffer straight after an input pin is removed where such a path runs through it and every
path through it keeps the 5 ps floor at FF without its delay (``hold7265``: hold 14.9 ps less its
8.5 ps), and the launching register of a register path below the target moves to SLVT unless a
path from it would fall below the 8 ps hold margin at FF. On r12's routed database, before the
ECO route, these steps took the ``m_axis_tready`` paths from +9.4 ps to +20.6 ps and the worst
path from +9.7 ps to +13.0 ps. r12 was stopped during its Vt recovery, since the frozen database
was to change.

6 Run r13, from the hold stage
==============================

r13 is a clone of ``12f3148`` whose build folder took r12's files up to the routed database, with
their dates, and ran ``make signoff``. Its first start was given ``-o build/psprx/1_synth.v``,
which make does not pass to its sub-makes, so the Vt branch's sub-make reran synthesis, the
floorplan and the grid at ``12f3148`` and was stopped in placement. Those three files came out
equal byte for byte to r12's, which shows that the bank-port assertions leave the netlist as it
was. Their dates were set back to r12's, and ``make signoff`` was run again without the option;
it reran nothing before the sign-off branches. The hold stage, the ECO and the finishing stage
had run in the first start (1,450 s, 139 s and 299 s):

.. code-block:: text

   hold: port guard func_ss 4.90 ps over 816 registers, port paths held to 16.9 ps
   hold: hold7265 removed after m_axis_tready, setup 9.4 ps, hold 14.9 ps less its 8.5 ps
   hold: 1 launching registers to SLVT
   hold: 4 cells new, moved or resized, 1 port buffers removed, 9 nets to route again
   hold: repaired               func_ss   setup    13.0 ps (TNS      0.0)  hold    20.6 ps (TNS      0.0)
   hold: repaired               func_ff   setup   138.4 ps (TNS      0.0)  hold     7.6 ps (TNS      0.0)
   finish: SRAM inputs, worst hold 8.1 ps over 631 pins

The second ``make signoff`` exited 0 after 3,368 s. Both branches passed every check:

.. code-block:: text

   SIGNOFF PASS psprx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psprx_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   vt_mix: PASS, SLVT 5.2% (at most 28%), RVT 87.4% (at least 33%) of 59111 cells
   views_check: PASS, 339 signal bits agree in netlist, abstract and the func and shift models at SS, TT and FF; area 30554.796 um2; delays fall from SS to FF (build/views)

The own checks printed ``21 passed, 0 failed`` (four-state), ``4 passed, 0 failed`` (key bound,
37 cycles), ``port probe: 12 of 12 runs passed``, ``config probe: 13 of 13 runs passed``, the
proof PASS and its bad case FAIL, ``check_floorplan: PASS, 0 failures`` and the scan flush ``10
passed, 0 failed``. The Vt recovery (1,636 s, 16,053 swaps) printed ``vt: TT leakage of the
standard cells 105.58 uW to 48.07 uW``.

The block's figures, against r12:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``psprx``
     - r12
     - r13
   * - SS setup, ``func``
     - +3.85 ps (``m_axis_tready``)
     - +13.02 ps (``key.hash_key[26]_reg``), ``m_axis_tready`` +16.2 ps
   * - FF hold, both modes
     - +7.94 ps
     - +7.60 ps
   * - Drop, VDD and VSS
     - 0.973% and 0.848%
     - 0.973% and 0.848%
   * - Power on the workload
     - 55.217 mW
     - 55.216 mW
   * - Cells placed, standard-cell area
     - 59,674, 9,045.5 µm²
     - 59,673, 9,045.4 µm²

``psprx_vt`` signed off at +9.996 ps of SS setup on ``key.state[18]_reg``, which the recovery
had held at 10.0 ps in its own session, so the recovery now holds setup to 10.5 ps.

7 Run r14, the Vt recovery at 10.5 ps
=====================================

r14 is a clone of ``0fb2e5b`` whose build folder took r13's block folder with its dates, so that
``make signoff`` reran the Vt recovery, both sign-offs, the own checks and the views, and nothing
of the block. It exited 0 after 2,855 s. The block's sign-off report equals r13's in every figure
but the RTL simulation's run time.

.. code-block:: text

   vt: mix 59627 cells:  SLVT   3088 (  5.2%)  LVT   4385 (  7.4%)  RVT  52154 ( 87.5%)
   vt: TT leakage of the standard cells 105.58 uW to 48.34 uW (estimate, SRAMs left out)
   SIGNOFF PASS psprx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psprx_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   vt_mix: PASS, SLVT 5.2% (at most 28%), RVT 87.4% (at least 33%) of 59111 cells
   views_check: PASS, 339 signal bits agree in netlist, abstract and the func and shift models at SS, TT and FF; area 30554.796 um2; delays fall from SS to FF (build/views)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``psprx_vt``
     - r13 (setup margin 10.0 ps)
     - r14 (10.5 ps)
   * - SS setup, ``func``
     - +9.996 ps
     - +10.516 ps
   * - FF hold, both modes
     - +10.11 ps
     - +10.11 ps
   * - Swaps
     - 16,053
     - 16,022
   * - TT leakage, recovered
     - 48.07 µW
     - 48.34 µW
   * - Drop, VDD and VSS
     - 0.973% and 0.833%
     - 0.973% and 0.833%
   * - Power on the workload
     - 54.783 mW
     - 54.784 mW

The own checks printed as in r13. Not run: a single clean-checkout run of the present commit from
RTL to views; r12 was one up to the block's sign-off, and r13 and r14 reused its database.
