.. ============================================================================
.. f01_first_full_pass.rst  first routed layout and full sign-off
.. ============================================================================

f01 and f02 First full pass
===========================

Run f01 is the whole flow of commit ``677b843`` to a routed, filled GDS (``make finish``,
``THREADS`` = 4 and ``ROUTE_THREADS`` = 12), followed by ``signoff run signoff/psprx.toml`` in
both modes. Run f02 is the same routed database after the threshold-voltage ECO
(``flow/eco.tcl``) and the grid via fix in ``flow/finish.tcl``, at commit ``0c64327``, with the
sign-off run recording its figures in ``runs/signoff.csv``. ``make finish`` at that commit
rebuilds the same DEF and netlist from the kept routed database.

Routing
-------

Global routing used 18.1% of the resources with no overflow. Detailed routing on M2 to M7 took
2 hours 3 minutes on 12 threads and 25.8 GB. Its first pass ended with 13,950 markers, the
second with 1,187 and the third with 643, and the router then converged to none. The markers of
the first pass were mostly end-of-line keep-outs and rechecks on M2 (2,949 and 2,750), which
points to pin access in the densest rows. Sign-off's own router check found no marker, no open
and no short, over 370,160 µm of wire and 563,979 vias.

Timing
------

Both runs are timed by sign-off on extracted parasitics, with the SDC of each mode. Slack is in
picoseconds.

.. list-table::
   :header-rows: 1

   * - Check
     - f01
     - f02
   * - Setup, func, SS
     - −82.6 (23 endpoints, TNS −736.7)
     - +4.6
   * - Setup, func, TT / FF
     - +123.3 / +173.7
     - met
   * - Setup, shift, SS
     - +100.0
     - met
   * - Hold, func and shift, FF
     - −6.9 (54 endpoints, TNS −88.8)
     - +0.1
   * - Hold, func and shift, SS / TT
     - +2.9 / +1.7
     - met
   * - Worst hold at FF on the 631 SRAM inputs (flow)
     - +1.5
     - +1.5

The worst paths of f02 by mode and corner are listed in the following table (slack in ps, TNS
0 throughout). Every worst hold path is a register's QN straight into another's SI pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func
     - SS
     - +4.6
     - ``key.sub_word[17]_reg`` to ``key.packet_key[18]_reg``
     - +4.0
     - ``header.vc_q[57]_reg`` to ``config_unit.epoch[0].master_key_q[238]_reg/SI``
   * - func
     - TT
     - +123.3
     - ``m_axis_tready`` to ``egress.skid_data[23]_reg``
     - +3.0
     - same
   * - func
     - FF
     - +173.7
     - ``m_axis_tready`` to ``egress.skid_data[23]_reg``
     - +0.1
     - same
   * - shift
     - SS
     - +5,521
     - ``s_axis_tvalid`` to ``header.tready_q_reg``
     - +4.0
     - same
   * - shift
     - TT
     - +5,669
     - ``s_axis_tvalid`` to ``header.tready_q_reg``
     - +3.0
     - same
   * - shift
     - FF
     - +5,720
     - ``m_axis_tready`` to ``egress.skid_data[23]_reg``
     - +0.1
     - same

Recovery on the reset synchronizer (``rst_n``, bounded by its own maximum delay) has +98.2 ps
at SS. Sign-off's antenna check does not apply, since the kit states no antenna rules.

The worst setup path of f01 runs from ``ghash.add_hash_q_reg`` through a GHASH digit bit to
``ghash.accumulator_q[119]_reg``. The worst hold paths ran from one register's QN straight into
the next register's SI pin (``egress.skid_data[51]_reg`` to ``egress.skid_data[72]_reg``), in
both modes, since the SI hold check holds whatever the case analysis of ``scan_en``. The ECO
moved 43 cells on the failing setup paths to a faster threshold voltage, the 52 launching
registers of the hold misses from LVT to RVT, and the driver of two clock pins to SLVT. No wire
changed. The worst setup path of f02 is ``key.sub_word[17]_reg`` to ``key.packet_key[18]_reg``
(+4.6 ps).

Port registers lay within 33.7 ps of the mean clock arrival at SS and 32.4 ps at FF, against
45.5 ps. The register clock arrivals spread 59.2 ps at SS (279.7 to 338.9 ps, mean 305.2 ps).

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - f01
     - f02
   * - Equivalence with the synthesized netlist, RTL, structure, crossings
     - pass
     - pass
   * - Gate-level bench, synthesized and final netlists, four starts
     - pass
     - pass
   * - Placement, macros, grid, LVS (metal traced to the cell pins)
     - pass
     - pass
   * - Power on the workload run
     - 54.0 mW (37.5 mW of it in the SRAMs)
     - 54.0 mW
   * - Static IR drop from the 280 and 259 feed points
     - 0.83% (5.8 mV)
     - 0.83% (5.8 mV)
   * - Clock-pin slew at TT
     - 63.8 ps at two pins (limit 60)
     - 62.9 ps at the same two pins
   * - Slew (Liberty's 320 ps)
     - 41 pins over at SS, worst 421.7 ps
     - 41 pins over at SS, worst 427.8 ps
   * - DRC, judged rules
     - 4,869 markers of V6.S.1-2-3 in the grid's via arrays
     - none (49,210 markers in 16 rules that stock blocks break too)
   * - Verdict
     - SIGNOFF FAIL, from pending rows that no longer failed; open: crossings, drc, slack, clocks,
       electrical, record
     - SIGNOFF OPEN, 26 checks passed; open: clocks, electrical
   * - Mutants, coverage
     - 90% and 95% caught, 99.5% of lines and 99.2% of branches
     - same RTL

In f01 sign-off ran the deck on 80 of the die's 400 windows. Besides the V6 spacing, 58,948
markers lay in 17 rules that stock blocks break too, which sign-off does not judge, most of them
via enclosure and short-metal rules of the grid's via stacks (M8.W.2, V2.M3.AUX.2 to
V7.M8.AUX.2). The grid generator places the two V6 cuts of each stack 34 nm apart, and the deck
wants 45 nm. The finishing stage now sets 46 nm in those via definitions, keeping the M6 pad and
lengthening the M7 pad by 12 nm, which needs no new routing. Run f02 found no marker in a judged
rule.

The project's own checks ran on the final database of f02: ``flow/check_floorplan.py`` (L
utilization 47.9% at floorplan, 8 chains of 1,107 and 1,108 flops) and ``tests/scan_flush.py``
(every chain shifts a pattern to ``scan_out``) pass. ``tests/four_state.py`` (21 passed) and
``tests/key_bound.py`` (worst 37 cycles against 72) ran on the same RTL in this session.

``make signoff`` at commit ``9999aa0`` found the layout of f02 up to date in ``build/psprx`` and
ran the sign-off command and the own checks again. The verdict was SIGNOFF OPEN with 27 checks
passed (the run's figures lay within 2% of ``runs/signoff.csv``) and ``clocks`` and
``electrical`` open, and every own check passed (four-state 21 of 21, key bound 4 of 4, floorplan
rules, scan flush 9 of 9). The sign-off run took 44 minutes at ``-j 4``.

What is open
------------

- Two clock pins (``key.derive_done_tag[0]`` and ``[1]``) have 62.9 ps of slew at TT. Their leaf
  net needs a buffer, which a threshold-voltage swap cannot give.
- Four GHASH digit nets of 128 loads each drive 41 pins above Liberty's 320 ps slew at SS. The
  tree stage does not run ``repair_design`` after the tree, and a swap cannot resize the
  drivers.
- Hold at FF is met by 0.1 ps only.
- Detailed routing takes two hours. The grid's via stacks from M2 to M9 on every rail, every
  5.4 µm per net, block M3 to M7 at each stack, and the placement leaves the north-west and the
  centre densest. Both are the first things to change in the next floorplan.

After f02
---------

A buffer ECO was tried on the routed database of f01 with the ECO's swaps applied: four slew
buffers from ``repair_design``, a buffer for the two slow clock pins and 126 hold buffers, with
the global routes rebuilt so that every net had guides. The router then started over every net,
at the pace of the full detailed route, and stopped after 20% of its first pass with DRT-1231 on
a pin that no change had touched (``key.key_low[84]_reg/SE``). A buffer ECO therefore costs about
a full detailed route on this block, and the two open items go into the tree and route stages of
the next full run instead.

At commit ``da89790`` the tree stage moves registers that lie more than 30 µm from their leaf
buffer to a buffer of their own (14 buffers, among them the two ``key.capture`` registers), and
the route stage runs ``repair_design`` on the global routes before timing repair. These scripts
were run on the placement of p02 to global routing only (``THREADS`` = 4), with the figures in
the following table. They have not been routed in detail yet, so the layout of f02 does not have
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - c02
     - ``da89790``
   * - Setup at SS, legalized after the tree
     - +3.6 ps
     - +3.6 ps
   * - Port registers from the mean, SS and FF
     - 31.7 and 23.4 ps
     - 31.1 and 23.0 ps
   * - Setup at SS on the global routes, before repair
     - −45.6 ps
     - −42.7 ps
   * - Setup at SS after repair and reroute
     - −105.1 ps (TNS −1,377 ps)
     - −19.3 ps (TNS −128.5 ps)
   * - Hold at FF after repair and reroute
     - −7.3 ps
     - −7.3 ps (TNS −18.9 ps)
