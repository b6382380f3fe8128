.. ============================================================================
.. runs.rst  table of implementation runs
.. ============================================================================

Runs
====

Each run of the flow that decided something is listed in the following table, with its record
where it has one. Slack is at SS in ``func`` with OCV and uncertainty, before the clock tree
with an ideal clock. Area is standard-cell area; utilization is of the L-shaped core.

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
