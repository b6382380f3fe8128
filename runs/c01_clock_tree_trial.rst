.. ============================================================================
.. c01_clock_tree_trial.rst  first clock tree and global route
.. ============================================================================

c01 Clock tree and global route trial
=====================================

``flow/cts.tcl`` and ``flow/route.tcl`` were run on a placed database of the same flow (the
placement of the RTL before the egress reset change, WNS +11 ps), with 6 threads for the tree and
5 for routing. The tree used BUFx16f at the root and BUFx12f LVT buffers, with clock wires
estimated on M5. The SRAM clock pins were taken off before the tree and hung back on it through
their own buffer, which put the five SRAMs 24.6 to 39.3 ps ahead of their driving registers at
SS. Note that the tree of this run included a step that moved port registers between leaf nets,
which was then removed from the script because it made the port skew worse (126 registers outside
the window in place of 59).

The results are listed in the following table (estimated parasitics, not extracted).

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - After the tree and repair, legalized
     - +0.2
     - +6.6
     - +176
     - +3.5
   * - Global route, before repair
     - −47.0 (TNS −2,270)
     -
     -
     - −58.7 (TNS −3,590)
   * - Global route, after repair and reroute
     - −50.5 (TNS −1,650)
     -
     -
     - −50.0 (TNS −527)

Repair after the tree added 499 setup buffers, 1,091 resizes and 8,423 hold buffers, and the
standard-cell area rose to 15,983 µm². Register skew was 89.7 ps at SS (latency 356.5 ps) and
83.1 ps at FF. The worst hold at FF on the 631 SRAM input pins was +11.4 ps. Global routing took
26 s with no overflow and 18.3% of the resources used.

Three faults came out of this run:

- Port registers lie up to 58 ps from the mean arrival at SS, with 59 outside sign-off's window
  of 45.5 ps. The worst are the bank 0 read-data registers on a late south-west branch.
- Detailed routing did not finish: the first pass had reached 80% with 7,571 markers after 74
  minutes and was stopped. The M2 and M3 adjustments of 0.60 and 0.45 and the trunk spacing rule
  are the first suspects.
- Most of the 8,423 hold buffers are thought to sit on scan paths (SI pins), which are timed in
  ``func`` as well. This was not confirmed. Stitching each chain within clock leaves would shorten
  those paths' skew.

Note that double-width trunks are not possible on ASAP7, whose deck forbids even multiples of the
minimum width on M4 to M7, so the trunk rule is double spacing at minimum width.

Not run: detailed routing to the end, fill on a routed database, extraction and the sign-off
command on a routed layout.
