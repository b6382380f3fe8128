.. ============================================================================
.. p01_trial_placement.rst  first placement of the full design
.. ============================================================================

p01 Trial placement
===================

The full RTL (``ROUND_UNITS`` = 1) was taken through ``make place`` (``THREADS`` = 4):
synthesis, the L-shaped floorplan, the power grid and placement with scan flops swapped in and
eight chains stitched by placement. Timing is at SS in ``func`` with an ideal clock, 5% OCV and
27 ps of setup uncertainty.

The stage times and results are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 95 s
     - 50,788 cells, 8,861 flip-flops, 25 clock gates
   * - Floorplan
     - 20 s
     - 193.05 µm square die less the notch, 47.9% utilization of the L
   * - Power grid
     - 93 s
     - ``check_power_grid`` clean on VDD and VSS
   * - Placement
     - 602 s
     - 50,781 placed cells, 7,812 µm², WNS +11.3 ps, TNS 0

The eight chains hold 1,107 or 1,108 flops each (``flow/check_floorplan.py``, which passed). The
early sign-off (``signoff run --early``) passed lock, placement (taps), exceptions, constrained
and sdc.

Every one of the worst paths lies in an AES round, in the key unit or the round unit. The worst
(22 cell levels) reads:

::

   Startpoint: key.sub_word[20]_reg
   Endpoint: key.state[48]_reg
     0.0    0.0 ^ key.sub_word[20]_reg/CLK (SDFHx1_ASAP7_75t_L)
    68.6   68.6 ^ key.sub_word[20]_reg/QN (SDFHx1_ASAP7_75t_L)
    35.2  133.4 v _50094_/Y (XNOR2x2_ASAP7_75t_SL)
    60.3  341.6 v _50166_/Y (OR5x1_ASAP7_75t_SL)
    49.1  618.0 v _50435_/Y (XNOR2x2_ASAP7_75t_SL)
    28.9  832.8 ^ _53088_/Y (AO21x1_ASAP7_75t_SL)
                834.1   data arrival time
               -27.0    clock uncertainty
               -36.6    library setup time
                845.4   data required time
                 11.3   slack (MET)

There is no slew, capacitance or fanout violation. The picture is
``doc/place.png``.

Not run: hold (left to the clock tree stage), the shift mode in the flow (sign-off times it),
routing. The ideal clock hides the clock tree's skew and the port budgets' dependence on the
mean arrival.
