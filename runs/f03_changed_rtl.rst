.. ============================================================================
.. f03_changed_rtl.rst  First full run of the changed RTL
.. ============================================================================

=======================================
Run f03: full run of the RTL with slots
=======================================

A clean clone of commit ``1d272c8`` (RTL frozen at ``a25131e``, route stage of ``2fea922``) ran
``make route`` and then ``make signoff`` with ``THREADS`` = 4 and ``ROUTE_THREADS`` = 12. That
sign-off run failed only because the pending rows of ``clocks`` and ``electrical`` no longer
matched a failure, and because the record still held the figures of f02. With the rows removed
(``bb7b923``), ``signoff run signoff/psprx.toml --record -j 10`` on the same layout gave

.. code-block:: text

   SIGNOFF PASS psprx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project's checks passed on the final database (four-state 21 of 21, key bound 4 of 4,
``check_floorplan: PASS``, scan flush 9 of 9, 9,528 flops on 8 chains of 1,191). ``make signoff``
at ``05ac0e8``, with the renewed record, then ran in the same clean checkout, rebuilt nothing,
and gave

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS psprx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every own check passing and make's exit status 0.

1 Stages
========

The stages, their times on this machine (shared with other runs) and their main figures are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 116 s
     - 54,916 cells, 9,530 flip-flops
   * - Floorplan, grid
     - 130 s
     - 193.05 µm square, utilization of the L 50.0%, 135 VDD and 134 VSS feed points
   * - Placement
     - 756 s
     - setup met with an ideal clock
   * - Tree
     - 1,163 s
     - port registers within 25.8 ps (SS), 1,774 hold buffers, SRAM inputs +9.2 ps at FF
   * - Route
     - 8,008 s
     - global route 20.0% of resources, no overflow; detailed route 1 h 56 min on 12
       threads, 26.2 GB, 14,925 markers after the first pass, 0 after the fifth
   * - ECO
     - 157 s
     - 13 threshold-voltage swaps (1 for setup, 12 for hold)
   * - Finish
     - 308 s
     - fill, GDS, extraction

2 Violations by class
=====================

Each class that was open in f02 is listed in the following table with its cause and fix.

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 12 12

   * - Class
     - Cause in f02
     - Fix
     - f02
     - f03
   * - Slew and capacitance
     - 41 pins on four GHASH digit nets of 128 loads each
     - digit sources in four kept copies of 32 loads (RTL), ``repair_design`` on the global
       routes
     - 41 pins, 427.8 ps
     - none
   * - Clock-pin slew at TT
     - two registers on a long leaf net of the key unit
     - far registers get a buffer of their own in the tree stage
     - 62.9 ps
     - met
   * - Setup at SS, ``func``
     - GHASH loop through the digit buffer chain
     - as above
     - +4.6 ps
     - +12.7 ps
   * - Hold at FF
     - QN-to-SI hops between leaf groups
     - chains ordered by leaf group, hold margin 10 ps
     - +0.1 ps, 6,466 buffers
     - +0.4 ps, 1,864 buffers
   * - IR drop
     - (met)
     - M9 pitch doubled to free tracks
     - 0.83%
     - 2.40%
   * - Mixed-size rate
     - each bank held one packet
     - short packets share a bank (RTL)
     - 14.833 cycles a block
     - 10.0, ratio 0.933

Hold at FF is still met by less than a picosecond. The route stage repairs hold to 10 ps on the
global routes (−1.0 ps remained there), extraction after detailed routing read −3.3 ps, and
only the ECO's threshold-voltage swaps of 12 launching registers followed. A repair on the
extracted parasitics of the routed database, with buffers, is the remaining fix.

The worst static drop lies at one clock buffer in the channel between banks B2 and B3, at
(75.2, 18.1) µm, where the nearest M9 straps of VDD stand 10.8 µm apart. 99.9% of the cells
see less than 6.7 mV (0.96%). With half the stacks, the whole detailed route took 1 h 56 min
(first pass 35 min) against 2 h 3 min in f01, so the grid was not what made routing slow.

The ECO stage's own report after the hold swaps read −781.4 ps of setup at SS, a figure that
the extracted timing of the final database does not show (+12.7 ps there). The swaps are
applied by ``swapMaster`` in a session that holds parasitics read from SPEF, whose timing is
not trusted after the swap. The figures above are sign-off's.

3 Worst paths
=============

The worst path of each mode, corner and check in sign-off's reports (extracted parasitics, 5%
OCV) is listed in the following table. The hold paths are the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 12 62

   * - Mode
     - Corner
     - Check
     - Slack (ps)
     - Path
   * - func
     - SS
     - setup
     - +12.7
     - ``key.sub_word[26]_reg`` to ``key.hash_key[26]_reg``
   * - func
     - TT
     - setup
     - +98.6
     - ``m_axis_tready`` to ``egress.skid_data[9]_reg``
   * - func
     - FF
     - setup
     - +130.3
     - ``m_axis_tready`` to ``egress.skid_data[8]_reg``
   * - shift
     - SS, TT, FF
     - setup
     - +139.8, +241.8, +297.0
     - ``rst_n`` to ``reset_sync.stage_second_reg``
   * - both
     - SS
     - hold
     - +19.4
     - ``header.pkt_icv[43]_reg`` to ``buffer.g_pool[0].icv_q[43]_reg``
   * - both
     - TT
     - hold
     - +10.4
     - ``buffer.g_context[7].slot_context.packet_key[24]_reg`` to ``key.state[6]_reg``
   * - both
     - FF
     - hold
     - +0.4
     - ``header.pkt_icv[76]_reg`` to ``buffer.g_pool[1].icv_q[76]_reg``

Global routing ended with no overflow (20.0% of resources, M4 28.9%, M6 10.6%), the router with
0 violations, and DRC with no judged marker (31,342 markers in 16 rules that stock blocks break
too). Static drop: VDD 16.8 mV (2.40%), VSS 12.6 mV (1.80%), average under 1 mV.
