.. ============================================================================
.. v05_shift_views.rst  Timing models of the shift mode
.. ============================================================================

Run v05: timing models of the shift mode
========================================

Release 1.0 gave Liberty models of ``func`` only. ``make views`` now writes a model for each
mode and corner (``psprx_func_SS.lib`` to ``psprx_shift_FF.lib``), each in a session with one
corner loaded, from an SDC without ``set_driving_cell``. Run v05 built them from rel1's ECO
database (commit ``12c03b9``, 8 sessions of one thread, 394 s).

1 Cause of the missing scan arcs
================================

Written from ``constraints/psprx_shift.sdc`` as it stands, five of the eight chains had no
scan arcs (``scan_in[0,2,3,4,6]`` setup and hold, ``scan_out[0,3,4,5,6]`` clock to output) and
``scan_en`` had none at all, and the check failed with 51 findings. The SDC's case of 1 on
``scan_en`` reaches the SE pin of every ICGx1, and OpenSTA then passes no rising edge through
the gate (``report_disabled_edges``: ``CLK GCLK constant SE=1``), so 6,027 of the 9,530
registers had no clock. Hold read as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst hold in ``shift``
     - SDC as written (3,503 registers)
     - All registers clocked
   * - SS
     - 39.1 ps
     - 31.4 ps
   * - FF
     - 12.8 ps
     - 3.8 ps

Sign-off times every register (its shift figures in rel1, 31.39 and 3.807 ps, equal the second
column), so only the models were affected.

2 Fix
=====

In the shift session only, ``flow/views.tcl`` removes the case on ``scan_en`` and sets it on the
SE pins of the 9,528 chain flops, so that every register is clocked and every chain has its
arcs. The functional models already carried every scan arc, since the scan flop's SI check is
not disabled by SE, and differ from the shift ones in ``scan_en``'s checks only.

``tests/views_check.py`` covers all six models and requires, in ``shift``, setup and hold on
every ``scan_in`` bit and on ``scan_en``. It passed on v05 (339 signal bits) and fails on the
four new bad sets (a shift model without a ``scan_out`` arc, one written with the gates
stopped, one with delays that do not fall from SS to FF, one named as ``func``), beside the five
older ones.

On the views that ``make views`` built from r11's Vt recovery database at ``87fe6f9`` the
check passed again:

.. code-block:: text

   views_check: PASS, 339 signal bits agree in netlist, abstract and the func and shift models at SS, TT and FF; area 30554.796 um2; delays fall from SS to FF (build/views)

3 Open
======

- ``scan_en``'s arcs cover the clock gates' SE pins only. Its paths to the scan flops are held
  constant, so the switch from shift to capture is not modelled.
- A parent that times shift flat in OpenSTA with ``psprx_shift.sdc`` meets the same loss of
  clocks behind the gates (integration notes, section 9).
