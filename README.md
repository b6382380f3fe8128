# psprx

`psprx` is one PSP receive engine of a cloud SmartNIC, built as a flat, L-shaped ASAP7 hard
macro for 1.1 GHz (909 ps at SS, 0.63 V, 100 C). It takes PSP packets on a 128-bit AXI4-Stream
on the west edge, derives each packet's AES-128 key from an AES-256 master key by AES-CMAC,
checks the AES-GCM tag and the virtualization cookie, and sends the decrypted payload on a
128-bit AXI4-Stream on the south edge. Four 256x128 packet banks and a 256x64 cookie table are
SRAM macros. Two levels are signed off: `psprx`, the routed block, and `psprx_vt`, the
threshold-voltage recovery ECO on its frozen database, from which the hand-off views are built.

![routed layout](doc/route.png)

Static drop of release 1.1 on the sign-off workload, VDD below its supply on the left and VSS
above 0 V on the right, on one scale from 0 (dark blue) through 1% (green) to the block's 2%
share (red), one pixel a square micron (`psprx` in run r11, drawn by `flow/drop_map.py`; that of
`psprx_vt` is `doc/drop_vt.png`):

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
for the three surviving mutants. Run r11 built its layout from a clean clone of `c6ab71f`, ran its
hold stage and everything after it at `87fe6f9` (whose scripts for the stages up to routing equal
those of `c6ab71f`), and signed off both levels with `signoff run --record` (SIGNOFF PASS
`psprx`, 28 checks; SIGNOFF PASS `psprx_vt`, 29 checks; every own check passed;
`runs/r11_signoff.rst`). The figures below and the integration notes are r11's, except where v06
is named.

A clean checkout of `72c5590`, the first release commit, then ran `make signoff` from an empty
build (run rel11, `THREADS` = 4, `ROUTE_THREADS` = 12, `runs/rel11_release.rst`). It rebuilt the
block and signed it off: SIGNOFF PASS `psprx`, 29 checks, record 24 of 24, its report equal to
r11's item by item, and every own check of the block passed. The block's part alone took 6 h
38 min; the run had reached the Vt recovery's sign-off when it was last read, and its end is not
recorded. The release commit is now `70e1411`, which adds to `72c5590` the Vt recovery's port
guard (run v06, which met the 10 ps setup aim of `psprx_vt` in a whole sign-off), v06's figures
for `psprx_vt` in `runs/signoff.csv`, and 8 jobs for the sign-off command in `make signoff`;
later commits change only documents and records. Its clean-checkout run of `make signoff` is open
(section Closed and open). The README's figures come from the records of the commit that carries
this paragraph.

The figures that changed from release 1.0 to 1.1 are listed in the following table.

| Figure | Release 1.0 (rel1 at `611562a`, as f03 and v03) | Release 1.1 (r11 at `87fe6f9`; `psprx` repeated by rel11 at `72c5590`; v06 where named) |
|---|---|---|
| Worst static drop, `psprx` | VDD 2.40% (16.8 mV), VSS 1.80% | VDD 0.97% (6.81 mV), VSS 0.85% (5.94 mV) |
| Worst static drop, `psprx_vt` | VDD 2.39% | VDD 0.97% (6.81 mV), VSS 0.84% (5.85 mV) |
| FF hold, both modes, `psprx` | +0.4 ps | +8.2 ps |
| FF hold, both modes, `psprx_vt` | +3.8 ps | +10.6 ps |
| SS setup, `func`, `psprx` (TNS) | +12.7 ps (0) | +12.3 ps (0) |
| SS setup, `func`, `psprx_vt` (TNS) | +10.0 ps (0) | +6.6 ps (0) in r11, short of the 10 ps aimed at (pending); +10.0 ps (0) in v06 with the port guard |
| Cells placed in the final database | 58,978, no spares | 59,636, of which 516 spare cells and 43 spare tie cells (59,077 without) |
| Standard-cell area | 8,973.1 µm² | 9,042.7 µm² |
| Detailed routing, 12 threads | 2 h 2 min beside other runs, 14,925 markers after pass 0 | rel11: route stage 3 h 42 min 4 s at a median load of 11.7, 16,276 markers after pass 0, passes 4 to 6 on one thread; hold stage's ECO route 23 min 2 s (r11: 3 h 47 min 40 s at 12 to 20, and 19 min 16 s) |
| Power on the workload, `psprx` / `psprx_vt` | 55.1 / 54.7 mW | 55.2 / 54.8 mW |
| Vt mix of `psprx_vt` (SLVT, LVT, RVT) | 5.3%, 7.3%, 87.4% of 58,975 cells | 5.1%, 7.6%, 87.3% of 59,074 cells (spares left out) |
| TT leakage of the standard cells, frozen to recovered (estimate, SRAMs left out) | 102.1 to 48.6 µW | 105.4 to 47.8 µW |
| Wire length | 408,960 µm | 410,652 µm |

## Targets and results

The tables give release 1.1's figures from run r11, judged by `signoff run --record` at
`87fe6f9` (`runs/signoff.csv`), and keep release 1.0's figure (runs f03 and v03, repeated by rel1)
where r11 did not measure it again. Runs are listed in `runs/runs.rst`, with records in `runs/`.

### `psprx`

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 909 ps, setup met, 10 ps aimed at | +12.3 ps in `func`, TNS 0 (TT +107.2, FF +138.0), +5,527.7 ps in `shift` at 10 ns, extracted | r11, `87fe6f9` |
| Hold, both modes | met, 5 ps at FF | +8.2 ps at FF, +14.4 ps at TT, +21.4 ps at SS | r11, `87fe6f9` |
| Size | about 50,000 cells | 54,916 synthesized; 59,636 placed, of which 516 spare cells and 43 spare tie cells | r11, `87fe6f9` |
| Round units | 1 to 3, nearest 50,000 cells | 1 | r01, `6fb4fe8` |
| Decrypt rate | 12.8 bits a cycle per round unit | 10 cycles a block at 1 unit (goal value 5.0, max 5) | r11, bench `workload` |
| Packet rate | one packet in 72 cycles | 38 cycles | r11, bench `packet_rate` |
| Mixed 4,096 + 3 x 41-byte traffic | `mixed_rate_ratio` at most 1.0 | 0.933 (10.0 cycles a block) | r11, bench `mixed` |
| Six short packets between large ones | `six_short_rate_ratio` at most 1.0 | 0.885 | r11, bench `short_rate` |
| 4,096 + 41 + 2 x 65-byte traffic | stated limit | 14.71 cycles a block | r11, bench `short_rate` |
| Key, H and mask | within 72 cycles of the SPI beat | 37 cycles | r11, `tests/key_bound.py` |
| Outline | die at most 37,270 µm² | 193.05 µm square, 37,268 µm² | f03, `1d272c8` |
| Utilization | 45% to 52% of the L at the floorplan | 50.0% | f03, `flow/check_floorplan.py` |
| Port registers | within 45.5 ps of the mean clock arrival | port skew 17.1 ps at SS, 17.2 ps at TT, 18.4 ps at FF | r11, `87fe6f9` |
| Clock-pin slew at TT | at most 60 ps | 27.9 ps | r11, `87fe6f9` |
| Slew and capacitance | Liberty's limits | met (`electrical` passes), worst slew 289.4 ps against 320 | r11, `87fe6f9` |
| Power on the workload | | 55.2 mW (37.5 mW in the SRAMs) | r11, `87fe6f9` |
| Static IR drop | 3% per rail; 2% the block's own share | 0.97% on VDD (6.81 mV at a packet bank's pin), 0.85% on VSS | r11, `87fe6f9` |
| DRC, LVS | clean | no judged DRC marker (37,913 in rules that stock blocks break too); LVS traces metal to the cells' pins; router 0 violations | r11, `87fe6f9` |
| Coverage | 90% of lines and branches | 99.59% and 99.34% | r11, `87fe6f9` |
| Mutants | 85% and 70% (control) | 93.3% and 95% in sign-off; 12 and 92 caught by the configuration probe, 9 proved equivalent | r11, `87fe6f9`; `runs/r02_mutants.rst` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | r11 at `87fe6f9`; release 1.0: rel1 at `611562a` |

### `psprx_vt`

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Vt mix by cell count | SLVT at most 28%, RVT at least 33% | SLVT 5.1%, LVT 7.6%, RVT 87.3% of 59,074 cells, spare cells left out (frozen: 11.3%, 25.0%, 63.7%) | r11, `87fe6f9`, `eco/vt_mix.py` |
| TT leakage, standard cells (estimate, SRAMs left out) | recovered | 105.4 µW frozen, 47.8 µW after recovery | r11, `make vt-leakage` at `87fe6f9` |
| Frozen database | no cell added, removed or moved, no net rerouted | `frozen` passes, 26 of 26 items | r11 at `87fe6f9` |
| Setup at SS, hold at FF, both modes | met; 10 ps of setup and 5 ps of hold aimed at | setup +6.6 ps, TNS 0 (TT +102.1, FF +140.5), on an input port path; hold +10.6 ps at FF (TT +17.4, SS +23.9). With the port guard: setup +10.0 ps, TNS 0 (TT +100.1, FF +134.0), hold +10.6 ps | r11 at `87fe6f9`; v06 at `e4163b8` |
| Static IR drop | 3% per rail; 2% the block's own share | 0.97% on VDD, 0.84% on VSS | r11 at `87fe6f9` |
| Power on the workload | | 54.8 mW | r11 at `87fe6f9` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | r11 at `87fe6f9`; release 1.0: rel1 at `611562a` |
| Hand-off views | every view built and consistent | GDS, LEF, Liberty of `func` and `shift` for SS, TT and FF, SPEF for SS, TT and FF, netlist, SDC of both modes; `tests/views_check.py` PASS with 339 signal bits | r11 at `87fe6f9` |

## Closed and open

Closed in release 1.0 and kept: the specification, the reference model, the RTL (frozen at
`a25131e`), the testbench (12 runs, mutants 93.3% and 95% caught, coverage 99.59% of lines and
99.34% of branches), the constraints of both modes, the flow from RTL to a routed, filled GDS,
the Vt recovery ECO, both levels' sign-off, the Vt mix, the hand-off views and the integration
notes (`doc/integration.rst`).

Closed for release 1.1 by run r11 at `87fe6f9` (figures in the table of section Release 1.1):

- Static drop within the block's 2% share on both rails at both levels, with the M9 straps
  placed from the floorplan (`runs/g03_grid_row_ends.rst`, drop map `doc/drop.png`).
- Hold at FF at least 5 ps in both modes at both levels, and SS setup at least 10 ps with TNS 0
  in `psprx`, by the hold stage on the extracted routed database (`runs/h01_hold_margin.rst`).
  Its ECO route takes the clock trunks' spacing rule off, without which it could not converge.
- 516 spare cells in 43 groups, counted apart in every cell figure and checked by
  `flow/check_floorplan.py` (`runs/s01_spare_cells.rst`).
- Timing views of the `shift` mode at SS, TT and FF, checked by `tests/views_check.py`
  (`runs/v05_shift_views.rst`).
- Tests for mutants 9, 12 and 92 (`runs/r02_mutants.rst`).

Open:

- Release 1.1's clean-checkout run of `make signoff` at the release commit. The run of the first
  release commit `72c5590` (rel11) signed off the block and passed every own check of the block,
  but its end is not recorded. The whole run takes about eight hours at 4 sign-off jobs, so it
  now runs them at 8.
- SS setup in `psprx_vt` is +6.6 ps in sign-off, short of the 10 ps aimed at (listed in
  `signoff/pending`), on the path from the input `m_axis_tready` to
  `egress.m_axis_tdata[20]_reg/D`. The cause is traced (`runs/v06_port_guard.rst`): the port
  delays count from the register nearest the mean clock arrival of the corners loaded, and the
  recovery, timing three corners at once, took another register than sign-off's one-corner
  session, whose late arrival is 3.7 ps earlier; registers within 1 ps of the mean spread 6.5 ps
  in late arrival. The recovery now keeps port paths at their margin plus that spread (its port
  guard). Run v06 reran the recovery with the guard on r11's frozen database and signed it off
  (SIGNOFF PASS `psprx_vt`, 29 checks, record not compared) at +10.0 ps of SS setup and +10.6 ps
  of FF hold, with the same leakage (47.76 µW), drop and power; its views were not built. The
  guard came after the first release commit `72c5590` and is in the present one, whose release
  run is open. Two attempts (r11, v06).
- Detailed routing time. The first pass leaves 15,000 to 16,000 markers, most on M2. Half lie
  on the edges of the router's worker grid and are cleared by its second pass; the rest are pin
  access inside the complex AND-OR gates (AO221x1, OA33x2, AO222x2, OA222x2, AO32x1, OA211x2,
  OA22x2) and the scan flop, not density (`runs/r03_routing_placement.rst`). Synthesis without
  those gates lost 4.2 ps of setup at global route (trial exp3), and cell padding gave no fewer
  markers in a band trial, so neither is in the flow. r11's passes 4 to 7 took 66 min for 18
  markers, and rel11's 86 min. Passes 4 to 6 use one thread (as much CPU time as elapsed time),
  53 min of r11's 228 and 68 of rel11's 222, and no thread count shortens them. Whether the
  trunks' spacing rule, which stopped the ECO route, holds those workers up has not been
  measured. M6 and M7 stay nearly empty because the global router never
  needs them.
- Mutants 9, 12 and 92 still survive the sign-off command's mutation check, whose bench cannot
  bind a monitor. Each is caught or proved outside it: 12 and 92 by the configuration probe,
  9 by the proof (`runs/r02_mutants.rst`).
- The cookie table's clock pin now leads the registers that drive it by 12.5 ps at SS (38.7 ps
  in release 1.0, about 30 ps planned), read on r11's recovered database for the integration
  notes. Hold passes sign-off. The cause is traced to the tree stage (`runs/r11_signoff.rst`,
  section 5): the only ungated tree nets within reach that arrive early enough are those of two
  banks, which the stage does not share, and the next level's nets are so far from the cookie
  table's pin that wire and buffer take 44 ps instead of the 25 ps assumed. Not fixed.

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
run, and make fails if any did. From an empty build it took 4 h 55 min
for release 1.0 (rel1, beside other runs); for release 1.1, run rel11 at `72c5590` needed 6 h 38 min
for the block's part alone, with 4 sign-off jobs where the target now runs 8 (`THREADS` = 4, `ROUTE_THREADS` = 12, both pinned since
results depend on them). `make drop-maps` draws both levels' drop maps from the last sign-off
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
