# psprx

`psprx` is one PSP receive engine of a cloud SmartNIC, built as a flat, L-shaped ASAP7 hard
macro for 1.1 GHz (909 ps at SS, 0.63 V, 100 C). It takes PSP packets on a 128-bit AXI4-Stream
on the west edge, derives each packet's AES-128 key from an AES-256 master key by AES-CMAC,
checks the AES-GCM tag and the virtualization cookie, and sends the decrypted payload on a
128-bit AXI4-Stream on the south edge. Four 256x128 packet banks and a 256x64 cookie table are
SRAM macros. Two levels are signed off: `psprx`, the routed block, and `psprx_vt`, the
threshold-voltage recovery ECO on its frozen database, from which the hand-off views are built.

![routed layout](doc/route.png)

Static drop of the present layout on the sign-off workload, VDD below its supply on the left and VSS
above 0 V on the right, on one scale from 0 (dark blue) through 1% (green) to the block's 2%
share (red), one pixel a square micron (`psprx` in run r13, drawn by `flow/drop_map.py`; that of
`psprx_vt` in run r14 is `doc/drop_vt.png`; both maps drawn again from run rel15 have the same
pixels):

![static drop](doc/drop.png)

## Release 1.0

Release 1.0 is commit `611562a` on main. A clean checkout of it ran `make signoff` from an empty build
(run rel1, `THREADS` = 4, `ROUTE_THREADS` = 12). It built the block from RTL to GDS and signed it
off (SIGNOFF PASS `psprx`, 29 checks passed, record 24 of 24); every own check passed; it ran the
Vt recovery ECO and signed it off (SIGNOFF PASS `psprx_vt`, 30 checks passed, record 24 of 24),
checked its Vt mix and built and checked every hand-off view. make exited 0 after 17,671 s
(4 h 55 min beside other runs). The record is `runs/rel1_release.rst`. Release 1.0 stays
buildable from `611562a`.

## Release 1.1

Release 1.1 keeps the RTL frozen at `a25131e` and changes no function. It changes the power grid,
adds spare cells, a hold stage after detailed routing and the `shift`-mode timing views, and tests
for the three surviving mutants. Run r11 built its layout at `c6ab71f` and `87fe6f9` and signed
off both levels (`runs/r11_signoff.rst`), and run rel11, a clean checkout of `72c5590`, repeated
the block's sign-off item by item (`runs/rel11_release.rst`). Its last release commit `70e1411`
was never run from a clean checkout to the end. The present layout replaces it.

## Present layout

The present layout mends three checks that were weaker than the requirements or the
specification said, and changes no function (`runs/r12_check_mends.rst`):

- Every stage that writes a database, placement included, joins every cell to the supplies and
  stops on a supply pin that is on no net or on the wrong one, and CI checks the placed database
  (`make check-supplies`, and `make check-supplies-test` on two bad databases).
- The bank port's assertions in `psprx_buffer` check what reaches each macro and what each pass
  loads, and `make bank-port-test` shows each of them failing on a fault that it covers.
- The SRAMs' 10% derate covers their setup and hold times (55 ps) as well as their delays.

The hold stage also holds input port paths to its setup target plus the port guard, removes a
hold buffer straight after an input pin where a port path needs its delay and hold can spare it,
and moves the launching register of a register path below its target to SLVT where hold allows.
The Vt recovery holds setup to 10.5 ps.

Run rel15, a clean checkout of `5d5934e` with an empty build, ran `make signoff` in one run on
a machine where only CI ran beside it, for its first 15 minutes (`runs/rel15_present.rst`): SIGNOFF PASS `psprx`, 29 checks, record 24
of 24; SIGNOFF PASS `psprx_vt`, 30 checks, record 24 of 24; every own check, the Vt mix and the
views check passed; make exited 0 after 9,293 s. Its sign-off figures equal those of runs r13
(`psprx`, from the hold stage on r12's routed database at `12f3148`) and r14 (`psprx_vt`, at
`0fb2e5b`) in every item, and the tables below give them with rel15 as their run. CI (`.ci/run`)
passed on another clean checkout of `5d5934e` in 876 s. Later commits change only documents and
records.

The figures that changed from release 1.0 to 1.1 and to the present layout are listed in the
following table.

| Figure | Release 1.0 (rel1 at `611562a`) | Release 1.1 (r11 at `87fe6f9`) | Present layout (rel15 at `5d5934e`) |
|---|---|---|---|
| Worst static drop, `psprx` | VDD 2.40% (16.8 mV), VSS 1.80% | VDD 0.97% (6.81 mV), VSS 0.85% (5.94 mV) | VDD 0.97% (6.81 mV), VSS 0.85% (5.93 mV) |
| Worst static drop, `psprx_vt` | VDD 2.39% | VDD 0.97%, VSS 0.84% | VDD 0.97% (6.81 mV), VSS 0.83% (5.83 mV) |
| FF hold, both modes, `psprx` | +0.4 ps | +8.2 ps | +7.6 ps |
| FF hold, both modes, `psprx_vt` | +3.8 ps | +10.6 ps | +10.1 ps |
| SS setup, `func`, `psprx` (TNS) | +12.7 ps (0) | +12.3 ps (0) | +13.0 ps (0) |
| SS setup, `func`, `psprx_vt` (TNS) | +10.0 ps (0) | +6.6 ps (0) | +10.5 ps (0) |
| SRAM input setup and hold times | 50 ps | 50 ps | 55 ps (10% derate) |
| Cells placed in the final database | 58,978, no spares | 59,636, of which 516 spare cells and 43 spare tie cells | 59,673, of which 516 spare cells and 43 spare tie cells (59,114 without) |
| Standard-cell area | 8,973.1 µm² | 9,042.7 µm² | 9,045.4 µm² |
| Detailed routing, 12 threads | 2 h 2 min beside other runs | 3 h 47 min 40 s (r11) | 1 h 3 min 18 s on an idle machine, 16,060 markers after pass 0 |
| Power on the workload, `psprx` / `psprx_vt` | 55.1 / 54.7 mW | 55.2 / 54.8 mW | 55.2 / 54.8 mW |
| Vt mix of `psprx_vt` (SLVT, LVT, RVT) | 5.3%, 7.3%, 87.4% | 5.1%, 7.6%, 87.3% of 59,074 | 5.2%, 7.4%, 87.5% of 59,627 cells (5.2% SLVT and 87.4% RVT of 59,111 with spares left out) |
| TT leakage, frozen to recovered (estimate, SRAMs left out) | 102.1 to 48.6 µW | 105.4 to 47.8 µW | 105.6 to 48.3 µW |
| Wire length | 408,960 µm | 410,652 µm | 410,604 µm |

## Targets and results

The tables give the present layout's figures, judged by the sign-off command in run rel15, and
keep an earlier figure, with its run, where rel15 did not measure it again. Runs are listed in `runs/runs.rst`, with records in `runs/`.

### `psprx`

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 909 ps, setup met, 10 ps aimed at | +13.0 ps in `func`, TNS 0 (TT +100.1, FF +136.0), +135.8 ps in `shift` at 10 ns, extracted | rel15, `5d5934e` |
| Hold, both modes | met, 5 ps at FF | +7.6 ps at FF, +14.2 ps at TT, +20.6 ps at SS | rel15, `5d5934e` |
| Size | about 50,000 cells | 54,916 synthesized; 59,673 placed, of which 516 spare cells and 43 spare tie cells | rel15, `5d5934e` |
| Round units | 1 to 3, nearest 50,000 cells | 1 | r01, `6fb4fe8` |
| Decrypt rate | 12.8 bits a cycle per round unit | 10 cycles a block at 1 unit (goal value 5.0, max 5) | rel15, bench `workload` |
| Packet rate | one packet in 72 cycles | 38 cycles | rel15, bench `packet_rate` |
| Mixed 4,096 + 3 x 41-byte traffic | `mixed_rate_ratio` at most 1.0 | 0.933 (10.0 cycles a block) | rel15, bench `mixed` |
| Six short packets between large ones | `six_short_rate_ratio` at most 1.0 | 0.885 | rel15, bench `short_rate` |
| 4,096 + 41 + 2 x 65-byte traffic | stated limit | 14.71 cycles a block | rel15, bench `short_rate` |
| Key, H and mask | within 72 cycles of the SPI beat | 37 cycles | rel15, `tests/key_bound.py` |
| Outline | die at most 37,270 µm² | 193.05 µm square, 37,268 µm² | rel15, `5d5934e` |
| Utilization | 45% to 52% of the L at the floorplan | 50.0% | rel15, `flow/check_floorplan.py` |
| Port registers | within 45.5 ps of the mean clock arrival | port skew 17.9 ps | rel15, `5d5934e` |
| Clock-pin slew at TT | at most 60 ps | 26.2 ps | rel15, `5d5934e` |
| Slew and capacitance | Liberty's limits | met (`electrical` passes) | rel15, `5d5934e` |
| Power on the workload | | 55.2 mW (37.5 mW in the SRAMs) | rel15, `5d5934e` |
| Static IR drop | 3% per rail; 2% the block's own share | 0.97% on VDD (6.81 mV at a packet bank's pin), 0.85% on VSS | rel15, `5d5934e` |
| DRC, LVS | clean | no judged DRC marker (37,750 in rules that stock blocks break too); LVS traces metal to the cells' pins; router 0 violations | rel15, `5d5934e` |
| Coverage | 90% of lines and branches | 99.59% and 99.34% | rel15, `5d5934e` |
| Mutants | 85% and 70% (control) | 93.3% and 95% in sign-off; 12 and 92 caught by the configuration probe, 9 proved equivalent | rel15, `5d5934e`; `runs/r02_mutants.rst` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, record 24 of 24 | rel15, `5d5934e` |

### `psprx_vt`

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Vt mix by cell count | SLVT at most 28%, RVT at least 33% | SLVT 5.2%, LVT 7.4%, RVT 87.5% of 59,627 cells; `eco/vt_mix.py` with spare cells left out: SLVT 5.2%, RVT 87.4% of 59,111 | rel15, `5d5934e`, `eco/vt_mix.py` |
| TT leakage, standard cells (estimate, SRAMs left out) | recovered | 105.6 µW frozen, 48.3 µW after recovery, 16,022 swaps | rel15, `5d5934e` |
| Frozen database | no cell added, removed or moved, no net rerouted | `frozen` passes, 26 of 26 items | rel15, `5d5934e` |
| Setup at SS, hold at FF, both modes | met; 10 ps of setup and 5 ps of hold aimed at | setup +10.5 ps, TNS 0 (TT +100.2, FF +136.1); hold +10.1 ps at FF (TT +22.1, SS +38.1) | rel15, `5d5934e` |
| Static IR drop | 3% per rail; 2% the block's own share | VDD 0.97% (6.81 mV), VSS 0.83% (5.83 mV) | rel15, `5d5934e` |
| Power on the workload | | 54.8 mW | rel15, `5d5934e` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, record 24 of 24 | rel15, `5d5934e` |
| Hand-off views | every view built and consistent | GDS, LEF, Liberty of `func` and `shift` for SS, TT and FF, SPEF for SS, TT and FF, netlist, SDC of both modes; `tests/views_check.py` PASS with 339 signal bits | rel15, `5d5934e` |

## Closed and open

Closed in release 1.0 and kept: the specification, the reference model, the RTL (frozen at
`a25131e`), the testbench (12 runs, mutants 93.3% and 95% caught, coverage 99.59% of lines and
99.34% of branches), the constraints of both modes, the flow from RTL to a routed, filled GDS,
the Vt recovery ECO, both levels' sign-off, the Vt mix, the hand-off views and the integration
notes (`doc/integration.rst`). Closed in release 1.1 and kept: drop within the block's 2% share
(`runs/g03_grid_row_ends.rst`), the hold stage (`runs/h01_hold_margin.rst`), 516 spare cells
(`runs/s01_spare_cells.rst`), the `shift`-mode views (`runs/v05_shift_views.rst`) and the tests
for mutants 9, 12 and 92 (`runs/r02_mutants.rst`).

Closed in the present layout (`runs/r12_check_mends.rst`, `runs/rel15_present.rst`):

- Both levels built from a clean checkout in one run (rel15) and signed off, with every own check.

- The supply check at every stage and in CI, seen failing on a spare gate's VDD pin left open
  and a logic cell's VSS pin on VDD. The placement stage of `b444346`, before it, left 8,618
  supply pins on no net.
- The bank port assertions, each seen failing on its fault (9 of 9 faults caught, 12 of 12 good
  runs clean).
- The SRAM check derate (55 ps setup and hold), with hold at FF +7.6 ps and the worst SRAM input
  at +8.1 ps in the finishing stage.
- SS setup of at least 10 ps in `psprx` (+13.0 ps) and in `psprx_vt` (+10.5 ps), the aim that
  r11 (+6.6 ps) and r13 (+9.996 ps) missed.

The pending list (`signoff/pending`) is empty. The record (`runs/signoff.csv`) still holds the
figures of r11 and v06; rel15 lies within its 2% in every item (record 24 of 24 at both
levels), so it was not written again.

Open:

- Release 1.1's commit `70e1411` was never run from a clean checkout to the end.
- Detailed routing time. The first pass leaves about 16,000 markers, most on M2, at the edges of
  the router's worker grid and in the pin access of the complex AND-OR gates and the scan flop
  (`runs/r03_routing_placement.rst`). On an idle machine detailed routing took 1 h 3 min
  18 s in rel15 and 1 h 9 min 25 s in r12, where passes 4 and 5, which run on one thread, took
  3 min 2 s and 1 min 43 s (53 min in r11). M6 and M7 stay nearly empty because the global router never needs them.
- Mutants 9, 12 and 92 still survive the sign-off command's mutation check, whose bench cannot
  bind a monitor. Each is caught or proved outside it: 12 and 92 by the configuration probe,
  9 by the proof (`runs/r02_mutants.rst`).
- The cookie table's clock pin leads the registers that drive it by about 12.5 ps at SS (about
  30 ps planned). The cause is traced to the tree stage (`runs/r11_signoff.rst`, section 5). Not
  fixed; hold passes sign-off.
- Icarus Verilog, which runs the four-state test, does not evaluate the bank port assertions; they
  act in the Verilator runs.

The design is flat, so no flat timing across a hierarchy is needed. The SDC sets no slew limit on
clock paths (`set_max_transition -clock_path`), so no project script reads clock-path slew;
sign-off's own clock-pin check applies.

## Building and testing

The test command, which CI runs, is

    make test

It runs the model's self-test, `signoff run signoff/psprx.toml --only
lock,design,bench,mutants,coverage`, the key bound script (`tests/key_bound.py`), the
four-state reset simulation (`tests/four_state.py`), the bank port probe (`tb/port_probe.py`,
which binds a port monitor to the RTL bench and checks the refused reads and counts the meetings
in every run), the bank port test (`make bank-port-test`, `tests/bank_port.py`, which seeds nine
faults of the bank port into a copy of the RTL and passes only if each fires its assertion in
`psprx_buffer` and none fires on the good RTL), the configuration probe (`tb/config_probe.py`, which binds a monitor that
asserts the subkey clock gates' enables and runs a drop counter over bit 28 from a preload),
the Vt-mix check against its two bad netlists (`make vt-mix-test`) and the views check against
its good set and nine bad ones (`make views-check-test`). CI (`.ci/run`) adds `make ci-flow`:
placement, the early sign-off, the floorplan check (grid feed, spare cells, pins, macros, scan),
the same check on a database with one fault for each rule (`make check-floorplan-test`), the
supply check (`make check-supplies`, every supply pin of every cell on its net) and the same on a
spare gate's VDD pin left open and a logic cell's VSS pin on VDD (`make check-supplies-test`), and
the scan flush. The placement stage itself stops on a supply pin off its net, as does every later
stage that writes a database. `make formal formal-bad` runs the SBY proof that `egress.in_packet` never meets a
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

`make signoff` runs the whole level, then two branches side by side: the sign-off command and
the project's own checks (four-state simulation, key bound, port probe, configuration probe, the
proof and its bad case, floorplan rules, scan flush), and the ECO, its feed points, its sign-off
(`signoff/psprx_vt.toml`), its Vt mix, and the views with their check. Each fails when it cannot
run, and make fails if any did. From an empty build, run rel15 took
1 h 52 min up to the block's sign-off and 2 h 35 min in all (`THREADS` = 4, `ROUTE_THREADS` = 12,
both pinned since results depend on them).
`make drop-maps` draws both levels' drop maps from the last sign-off
runs into `doc/`. A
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
