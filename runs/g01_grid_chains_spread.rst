.. ============================================================================
.. g01_grid_chains_spread.rst  Grid stacks, chain order and spreading
.. ============================================================================

=================================================
Runs g01 and g02: grid stacks, chains and density
=================================================

Both runs took the netlist of the frozen RTL (commit ``b2c8c3a``, the same synthesis as c02)
through floorplan, grid, placement and tree to global routing, with the flow changes of commit
``a25131e``. They are compared with the run of the tree and route scripts of ``da89790`` on that
netlist (c03 below), which used the old grid and chain order. Detailed routing was not run, so
the routing time of the new grid is measured by the first full run of the changed RTL.

1 Grid stacks
=============

Every M9 strap dropped a via stack onto each M2 rail of its net, every 2.7 µm across the die
(5.4 µm a net). Run f02 met the drop limit with room to spare (0.83% against 3%). g01 doubles the
M9 pitch to 10.8 µm a net, which halves the stacks. A vectorless drop estimate of OpenROAD's
``analyze_power_grid`` on both tree databases, with sources on a 20 µm array, gave the
following ratios (the absolute figures of such an estimate are not comparable with sign-off's
workload power, only the ratios are used).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 5.4 µm (c03)
     - 10.8 µm (g01)
     - Ratio
   * - Worst drop, VDD
     - 188 mV
     - 374 mV
     - 2.0
   * - Average drop, VDD
     - 6.6 mV
     - 16.7 mV
     - 2.5
   * - Global-route resources, M4 / M5 / M6
     - 645,197 / 790,259 / 627,484
     - 651,710 / 809,010 / 637,328
     - +1.0% / +2.4% / +1.6%
   * - Global-route usage, M4 / M5 / M6
     - 24.3% / 13.5% / 10.5%
     - 24.8% / 13.1% / 10.6%
     -

Scaled from f02, the worst drop is expected near 1.7%, inside the block's 2% budget
(specification, section 8).

2 Scan chains by leaf group
===========================

After the tree, f02's hold repair left 6,466 buffers, most on QN-to-SI hops between flops of
different leaf buffers, whose skew the hop must cover at FF. ``flow/scan_restitch.tcl`` now
orders the chains on the built tree, group after group in serpentine order of the group
centres and by nearest neighbour within a group, and cuts them into eight equal chains.

.. code-block:: text

   scan_restitch: 8859 flops in 735 leaf groups, 8 chains, 26954.5 um between flops, 733 leaf crossings
   scan_restitch: 20 buffers without loads removed
   cts: after the tree             ff  setup   185.2 ps (TNS       0.0)  hold   -33.7 ps (TNS   -7873.5)

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - c03
     - g01
   * - Hold TNS at FF after the tree
     - −30,755.9 ps
     - −7,873.5 ps
   * - Hold buffers in the tree database
     - 5,920 (margin 5 ps)
     - 2,037 (margin 10 ps)
   * - Chain wire between flops
     - 18,047 µm
     - 26,954 µm
   * - Setup at SS after repair on global routes
     - −19.3 ps (TNS −128.5)
     - −19.8 ps (TNS −151.6)
   * - Hold at FF after repair on global routes
     - −7.3 ps (TNS −18.9)
     - +6.3 ps (TNS 0)

The repair's own summary counts buffers of one call only, so the buffers are counted by name
(``hold*``) in the database.

3 Reroute after the repair
==========================

In g01 the incremental reroute after the repair on global routes stopped with overflow:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A route of the tree database without extra passes showed 482 overflowed edges, nearly all in
rows of M4 and M6 at y = 53 to 54 µm and 65 to 69 µm over banks B1 and B2, where the banks take
M4 and only M6 crosses them. The first route clears them with its extra passes, but the
incremental reroute can rip up only the repaired nets. Giving it 100 passes did not help. The
route stage now lets the incremental reroute end congested and then routes every net again with
the same passes (30 s), which ended with no overflow (18.5% of resources used).

4 Density target (g02, dropped)
===============================

g02 repeated g01 with a placement density of 0.50 in place of 0.60, to spread the packed
north-west and centre into the nearly empty south-east. The placement picture showed the
spread, but the wires grew and timing fell.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - g01 (0.60)
     - g02 (0.50)
   * - Setup at SS after the tree, legalized
     - +2.9 ps
     - −24.6 ps (TNS −350.8)
   * - Global-route usage, M2 / M3 / M4
     - 37.8% / 34.9% / 24.8%
     - 43.5% / 39.9% / 27.4%
   * - Setup at SS after repair on global routes
     - −19.8 ps (TNS −151.6)
     - −58.5 ps (TNS −4,319)

The block uses 18% of its routing resources at global routing, so the dense rows are not
congested, and spreading costs the AES and GHASH loops more than it gains. The density stays
at 0.60. Regions by unit were not tried.
