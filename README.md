# psprx

`psprx` is one PSP receive engine of a cloud SmartNIC, built as a flat, L-shaped ASAP7 hard
macro for 1.1 GHz (909 ps at SS, 0.63 V, 100 C). It takes PSP packets on a 128-bit AXI4-Stream
on the west edge, derives each packet's AES-128 key from an AES-256 master key by AES-CMAC,
checks the AES-GCM tag and the virtualization cookie, and sends the decrypted payload on a
128-bit AXI4-Stream on the south edge. Four 256x128 packet banks and a 256x64 cookie table are
SRAM macros. Two levels are signed off: `psprx`, the routed block, and `psprx_vt`, the
threshold-voltage recovery ECO on its frozen database, from which the hand-off views are built.

![routed layout](doc/route.png)

## Release 1.0

Release 1.0 is commit `611562a` on main. A clean checkout of it ran `make signoff` from an empty build
(run rel1, `THREADS` = 4, `ROUTE_THREADS` = 12). It built the block from RTL to GDS and signed it
off (SIGNOFF PASS `psprx`, 29 checks passed, record 24 of 24); every own check passed (four-state
21 of 21, key bound 4 of 4, port probe 12 of 12, floorplan rules, scan flush 9 of 9); it ran the
Vt recovery ECO, checked its feed points and signed it off (SIGNOFF PASS `psprx_vt`, 30 checks
passed, record 24 of 24), checked its Vt mix (PASS, SLVT 5.3%, RVT 87.4%), built every hand-off
view and checked them (`tests/views_check.py` PASS, 339 signal bits). make exited 0 after
17,671 s (4 h 55 min beside other runs, 26.6 GB at most, in detailed routing). The layout is
that of run f03, DEF for DEF, and every figure equals those of f03 and v03. The record is
`runs/rel1_release.rst`. Later commits change only documents and records; the RTL, scripts and
configurations are those of `611562a`.

## Release 1.1, in work

Release 1.1 keeps the RTL frozen at `a25131e` and changes no function. Landed on main since
release 1.0, with the run that measured each:

- Power grid: the M9 straps are placed from the floorplan, with a VDD and a VSS strap just
  inside every row end and the rest at 10.8 µm or less, clear of row ends and macro edges
  (specification, section 8). Every M2 rail end now lies within 1.3 µm of a stack of its net
  (10.8 µm in release 1.0), which `flow/check_floorplan.py` checks; the router loses 0.4% to
  0.9% of its M4 to M6 resources (trial exp1, `runs/g03_grid_row_ends.rst`).
- Spare cells: 43 groups of 12 cells (516 spare cells, 0.94% of the logic cells, and 43 tie
  cells) on a 26 µm grid, inputs tied, counted apart from the logic (specification, section 9;
  run r11, `runs/s01_spare_cells.rst`).
- Hold: the route stage repairs hold after its full global reroute, which had taken 11 ps back
  in release 1.0, and a hold stage on the extracted routed database follows detailed routing
  (`runs/h01_hold_margin.rst`). FF hold on r11's final global routes is +10.0 ps.
- Timing views of the `shift` mode at SS, TT and FF beside the functional ones
  (`runs/v05_shift_views.rst`).
- Tests for the three surviving mutants: an assertion and a carry test in the configuration
  probe, and a proof for mutant 9 (`runs/r02_mutants.rst`). Sign-off still counts 28 of 30 and
  19 of 20, since its bench may not bind a monitor.

The first full run of these changes, r11 (clean clone of `c6ab71f`, empty build), placed the
design with the new grid and spares (floorplan check PASS, every rail end within 1.28 µm of a
stack) and reached +10.0 ps of FF hold and −10.2 ps of SS setup on its final global routes, with
no overflow. Its detailed route ended with no marker after eight passes and 3 h 48 min beside
other runs (`runs/r03_routing_placement.rst`). Extracted, one path missed hold at FF by 17.0 ps
while the rest kept 5.4 ps or more; the hold stage added three delay buffers (estimate +8.1 ps
in both modes, SS setup +8.7 ps after 33 swaps) and its ECO detailed route was still running at
the end of the session (`runs/h01_hold_margin.rst`). No sign-off of release 1.1 and no release
run exists yet, so the drop of the new grid is not measured.

## Targets and results

Run f03 built the layout of the RTL frozen at `a25131e` from a clean checkout of `1d272c8`, and
run v03 recovered its threshold-voltage mix with the scripts of `d24737a`; `signoff run --record`
judged them at `bb7b923` and `9df29bb` (`runs/signoff.csv`). The release run rel1 rebuilt the same layout from an empty build at `611562a` and gave
the same figures, so each figure below holds for release 1.0. Runs are listed in
`runs/runs.rst`, with records in `runs/`.

### `psprx`

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 909 ps, setup met | +12.7 ps in `func` (TT +98.6, FF +130.3), +139.8 ps in `shift`, extracted | f03, `1d272c8` |
| Hold, both modes | met | +0.4 ps at FF, +10.4 ps at TT, +19.4 ps at SS | f03, `1d272c8` |
| Size | about 50,000 cells | 54,916 synthesized, 58,978 placed | f03, `1d272c8` |
| Round units | 1 to 3, nearest 50,000 cells | 1 | r01, `6fb4fe8` |
| Decrypt rate | 12.8 bits a cycle per round unit | 10 cycles a block at 1 unit (goal value 5.0, max 5) | f03, bench `workload` |
| Packet rate | one packet in 72 cycles | 38 cycles | f03, bench `packet_rate` |
| Mixed 4,096 + 3 x 41-byte traffic | `mixed_rate_ratio` at most 1.0 | 0.933 (10.0 cycles a block) | f03, bench `mixed` |
| Six short packets between large ones | `six_short_rate_ratio` at most 1.0 | 0.885 | f03, bench `short_rate` |
| 4,096 + 41 + 2 x 65-byte traffic | stated limit | 14.71 cycles a block | f03, bench `short_rate` |
| Key, H and mask | within 72 cycles of the SPI beat | 37 cycles | f03, `tests/key_bound.py` |
| Outline | die at most 37,270 µm² | 193.05 µm square, 37,268 µm² | f03, `1d272c8` |
| Utilization | 45% to 52% of the L at the floorplan | 50.0% | f03, `flow/check_floorplan.py` |
| Port registers | within 45.5 ps of the mean clock arrival | 25.8 ps at SS, 18.2 ps at FF (flow); port skew 21.8 ps | f03, `1d272c8` |
| Clock-pin slew at TT | at most 60 ps | met (`clocks` passes) | f03, `1d272c8` |
| Slew and capacitance | Liberty's limits | met (`electrical` passes) | f03, `1d272c8` |
| Power on the workload | | 55.1 mW (37.5 mW in the SRAMs) | f03, `1d272c8` |
| Static IR drop | 3% per rail; 2% the block's own share | 2.40% on VDD (16.8 mV), 1.80% on VSS: inside 3%, over the 2% share | f03, `1d272c8` |
| DRC, LVS | clean | no judged DRC marker (31,342 in rules that stock blocks break too); LVS traces metal to the cells' pins; router 0 violations | f03, `1d272c8` |
| Coverage | 90% of lines and branches | 99.59% and 99.34% | f03, `1d272c8` |
| Mutants | 85% and 70% (control) | 93.3% and 95% | f03, `1d272c8` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | f03 at `bb7b923`; rel1 at `611562a` |

### `psprx_vt`

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Vt mix by cell count | SLVT at most 28%, RVT at least 33% | SLVT 5.3%, LVT 7.3%, RVT 87.4% of 58,975 cells (frozen: 10.7%, 25.3%, 64.1%) | v03, `d24737a`; `runs/vt_f03_mix.txt` |
| TT leakage, standard cells (estimate, SRAMs left out) | recovered | 102.1 µW frozen, 48.6 µW after recovery | v03, `runs/vt_f03_leakage.txt` |
| Frozen database | no cell added, removed or moved, no net rerouted | 0, 0, 0, 0; 15,637 cells resized | v03 at `9df29bb` |
| Setup at SS, hold at FF, both modes | met | setup +10.0 ps (TT +96.9, FF +134.3); hold +3.8 ps at FF (TT +18.5, SS +31.4) | v03 at `9df29bb` |
| Static IR drop | 3% per rail | 2.39% on VDD | v03 at `9df29bb` |
| Power on the workload | | 54.7 mW | v03 at `9df29bb` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (30 with the record) | v03 at `9df29bb`; v04 at `a5256f4`; rel1 at `611562a` |
| Hand-off views | every view built and consistent | GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist, SDC of both modes; `tests/views_check.py` PASS with 339 signal bits | rel1 at `611562a` |

## Closed and open

Closed: the specification, the reference model, the RTL (frozen at `a25131e`), the testbench
(12 runs, mutants 93.3% and 95% caught, coverage 99.59% of lines and 99.34% of branches), the
constraints of both modes, the flow from RTL to a routed, filled GDS, its sign-off (SIGNOFF PASS
of `signoff/psprx.toml`), the Vt recovery ECO and its sign-off (SIGNOFF PASS of
`signoff/psprx_vt.toml`), the Vt mix inside its limits, the hand-off views and the integration
notes (`doc/integration.rst`). `make signoff` builds and judges both levels in one run: at
`a5256f4`, in the checkout of f03 (run v04), it gave SIGNOFF PASS for `psprx` (29 checks) and
`psprx_vt` (30 checks, record 24 of 24), every own check passed, and make exited 0 after
2 h 11 min. The release run rel1 repeated it from an empty build at `611562a` (section Release 1.0).

Open:

- Hold at FF is met by 0.4 ps in release 1.0's frozen block and 3.8 ps after the recovery,
  against the specification's 5 ps. The fixes of release 1.1 are landed but not yet measured
  after extraction in a full run; the hold stage's buffer branch, which reroutes the whole die,
  has not been run to its end.
- The worst static drop of release 1.0, 2.40%, exceeds the block's 2% share. The grid of
  release 1.1 feeds every rail end within 1.3 µm, but its drop is not yet measured.
- Detailed routing takes about two hours on 12 threads, and its first pass leaves 15,000 to
  16,000 markers, most on M2. Half lie on the edges of the router's worker grid and are cleared
  by its second pass; the rest are pin access inside the complex AND-OR gates (AO221x1, OA33x2,
  AO222x2, OA222x2, AO32x1, OA211x2, OA22x2) and the scan flop, not density
  (`runs/r03_routing_placement.rst`). Synthesis without those gates, the fix they point to,
  needs a full run and has not been tried. Cell padding spread the pins and held timing at
  global route but gave no fewer markers in a band trial, so it is not in the flow. M6 and M7
  stay nearly empty because the global router never needs them.
- Mutants 9, 12 and 92 still survive the sign-off command's mutation check, whose bench cannot
  bind a monitor. Each is now caught or proved outside it: 12 and 92 by the configuration probe,
  9 by the proof (`runs/r02_mutants.rst`).
The design is flat, so no flat timing across a hierarchy is needed. The SDC sets no slew limit on
clock paths (`set_max_transition -clock_path`), so no project script reads clock-path slew;
sign-off's own clock-pin check applies.

## Building and testing

The test command, which CI runs, is

    make test

It runs the model's self-test, `signoff run signoff/psprx.toml --only
lock,design,bench,mutants,coverage`, the key bound script (`tests/key_bound.py`), the
four-state reset simulation (`tests/four_state.py`), the bank port probe (`tb/port_probe.py`,
which binds a port monitor to the RTL bench and checks the grant order and one grant a bank a
cycle in every run), the configuration probe (`tb/config_probe.py`, which binds a monitor that
asserts the subkey clock gates' enables and runs a drop counter over bit 28 from a preload),
the Vt-mix check against its two bad netlists (`make vt-mix-test`) and the views check against
its good set and nine bad ones (`make views-check-test`). CI (`.ci/run`) adds `make ci-flow`:
placement, the early sign-off, the floorplan check (grid feed, spare cells, pins, macros, scan),
the same check on a database with one fault for each rule (`make check-floorplan-test`) and the
scan flush. `make formal formal-bad` runs the SBY proof that `egress.in_packet` never meets a
response or the idle flag, and the same proof on a bad design, which must fail (about 5
minutes, in `make signoff` but not in CI).

`make place` runs synthesis, floorplan, power grid, placement and the spare cells into
`build/psprx/`, and `make cts`, `make route`, `make hold` (hold repair on the extracted routed
database), `make eco` and `make finish` continue to the GDS. `make eco-vt` runs
the Vt recovery ECO on the frozen database (`FROZEN`, by default `build/psprx/6_final.odb`) into
`build/psprx_vt/`, and `make views` builds the hand-off views from it into `build/views/`: GDS,
LEF abstract, Liberty of the `func` and `shift` modes for SS, TT and FF (`psprx_func_SS.lib`,
`psprx_shift_SS.lib` and so on, one mode and corner a session, from an SDC without
`set_driving_cell`, with the area of the L and the supplies as power and ground pins), the
netlist, SPEF for each corner and the SDC of each mode. `make views-check` runs
`tests/views_check.py` on them.

`make signoff` runs the whole level, the sign-off command and the project's own checks
(four-state simulation, key bound, port probe, configuration probe, the proof and its bad case,
floorplan rules, scan flush), then the ECO, its
feed points, its sign-off (`signoff/psprx_vt.toml`), its Vt mix, and the views with their check;
each fails when it cannot run, and make fails if any did. It takes about four hours from an
empty build (`THREADS` = 4, `ROUTE_THREADS` = 12, both pinned since results depend on them). A
trial layout in another folder is judged with `signoff run signoff/psprx.toml -D build=FOLDER`.
`make cases` rewrites the bench vectors in `tests/cases/` from the model.

The tools needed are the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, SRAM overwrite models, key latency, bank port and configuration monitors |
| `model/` | Python reference model and its self-test |
| `tests/` | bench vector generator, vectors, project check scripts and their bad cases |
| `formal/` | SBY proof of the egress `in_packet` invariant, its bad case and make rules |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, the views script and the make rules |
| `eco/` | Vt recovery ECO, Vt-mix check and leakage script |
| `signoff/` | sign-off configurations of both levels, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records |
