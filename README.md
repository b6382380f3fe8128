# psprx

`psprx` is one PSP receive engine of a cloud SmartNIC, built as a flat, L-shaped ASAP7 hard
macro for 1.1 GHz (909 ps at SS, 0.63 V, 100 C). It takes PSP packets on a 128-bit AXI4-Stream
on the west edge, derives each packet's AES-128 key from an AES-256 master key by AES-CMAC,
checks the AES-GCM tag and the virtualization cookie, and sends the decrypted payload on a
128-bit AXI4-Stream on the south edge. Four 256x128 packet banks and a 256x64 cookie table are
SRAM macros.

![routed layout](doc/route.png)

## Targets and results

The figures below come from run f03. A clean checkout of commit `1d272c8` built the layout of
the RTL frozen at `a25131e` with `make route` and `make signoff` (`THREADS` = 4,
`ROUTE_THREADS` = 12), and `signoff run signoff/psprx.toml --record` at commit `bb7b923` judged
that layout in both modes at SS, TT and FF: SIGNOFF PASS, 28 checks passed, none open
(`runs/signoff.csv`). The project's own checks passed on the same layout, and a later
`make signoff` at `05ac0e8` confirmed the verdict. Runs are listed in
`runs/runs.rst`, and f03 is recorded in `runs/f03_changed_rtl.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 909 ps, setup met | +12.7 ps in `func` (TT +98.6, FF +130.3), +139.8 ps in `shift`, extracted | f03 |
| Hold, both modes | met | +0.4 ps at FF, +10.4 ps at TT, +19.4 ps at SS | f03 |
| Size | about 50,000 cells | 54,916 synthesized, 58,978 placed | f03 |
| Round units | 1 to 3, nearest 50,000 cells | 1 | r01 |
| Decrypt rate | 12.8 bits a cycle per round unit | 10 cycles a block at 1 unit (goal value 5.0, max 5) | f03, bench `workload` |
| Packet rate | one packet in 72 cycles | 38 cycles | f03, bench `packet_rate` |
| Mixed 4,096 + 3 x 41-byte traffic | `mixed_rate_ratio` at most 1.0 | 0.933 (10.0 cycles a block) | f03, bench `mixed` |
| Six short packets between large ones | `six_short_rate_ratio` at most 1.0 | 0.885 | f03, bench `short_rate` |
| 4,096 + 41 + 2 x 65-byte traffic | stated limit | 14.71 cycles a block | f03, bench `short_rate` |
| Key, H and mask | within 72 cycles of the SPI beat | 37 cycles | f03, `tests/key_bound.py` |
| Outline | die at most 37,270 µm² | 193.05 µm square, 37,268 µm² | f03 |
| Utilization | 45% to 52% of the L at the floorplan | 50.0% | f03, `flow/check_floorplan.py` |
| Port registers | within 45.5 ps of the mean clock arrival | 25.8 ps at SS, 18.2 ps at FF (flow); port skew 21.8 ps | f03 |
| Clock-pin slew at TT | at most 60 ps | met (`clocks` passes) | f03 |
| Slew and capacitance | Liberty's limits | met (`electrical` passes) | f03 |
| Power on the workload | | 55.1 mW (37.5 mW in the SRAMs) | f03 |
| Static IR drop | 3% per rail | 2.40% on VDD (16.8 mV), 1.80% on VSS | f03 |
| DRC, LVS | clean | no judged DRC marker (31,342 in rules that stock blocks break too); LVS traces metal to the cells' pins; router 0 violations | f03 |
| Coverage | 90% of lines and branches | 99.59% and 99.34% | f03 |
| Mutants | 85% and 70% (control) | 93.3% and 95% | f03 |
| Vt mix after recovery (`psprx_vt`) | SLVT at most 28%, RVT at least 33% | SLVT 5.3%, LVT 7.3%, RVT 87.4% of 58,975 cells (frozen: 10.7%, 25.3%, 64.1%) | v03, `runs/vt_f03_mix.txt` |
| TT leakage, standard cells (estimate, SRAMs left out) | | 102.1 µW frozen, 48.6 µW after recovery | v03, `runs/vt_f03_leakage.txt` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | f03 |
| Sign-off of the Vt recovery ECO | SIGNOFF PASS | SIGNOFF PASS (setup +10.0 ps at SS, hold +3.8 ps at FF) | v03 |

## Closed and open

Closed: the specification, the reference model, the RTL, the testbench (12 runs, mutants 93.3%
and 95% caught, coverage 99.59% of lines and 99.34% of branches), the constraints of both modes,
and the flow from RTL to a routed, filled GDS with a threshold-voltage ECO on the routed
database. The RTL is frozen again at commit `a25131e`: short packets now share a bank (design
review D1, E1 to E3), which brings the mixed-size traffic within the block and packet rates, and
the GHASH digit sources are held in four copies, which removed the slew misses of run f02. Run
f03 signs the block off (SIGNOFF PASS of `signoff/psprx.toml`), and the project's own checks pass
on its final database (four-state 21 of 21, key bound 4 of 4, floorplan rules, scan flush 9 of
9).

Open:

- The Vt recovery ECO ran on the frozen layout of f03 (run v03, `make eco-vt` with `FROZEN`
  pointing at that layout). `signoff run signoff/psprx_vt.toml --record` on it, at commit
  `9df29bb`, gave SIGNOFF PASS with 29 checks passed: no cell added, removed or moved, no net
  rerouted, 15,637 cells resized, setup +10.0 ps at SS, hold +3.8 ps at FF (both modes). A
  `make signoff` that builds both levels in one run has not been made. `make views` built every
  hand-off view of v03 (GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist, SDC of both
  modes); the integration notes give v03's clock latency, but still the pin table and some other
  figures of the trial on the f02 layout. Release 1.0 has not been made.
- Hold at FF is met by 0.4 ps. The route stage repairs hold to 10 ps on global routes, but
  extraction after detailed routing takes that back, and only threshold-voltage swaps follow.
- The worst static drop, 2.40%, lies at one clock buffer in the channel between banks B2 and B3
  and passes the 3% limit, but exceeds the 2% that the specification budgets for the block's own
  drop (99.9% of the cells are within 0.96%). The M9 pitch was doubled to 10.8 µm to free tracks,
  and detailed routing took 1 hour 56 minutes on 12 threads against 2 hours 3 minutes for f01,
  so the sparser grid gained little.
- Detailed routing still takes about two hours.

`make signoff` at commit `05ac0e8`, which holds the renewed `runs/signoff.csv`, was then run from
the same clean checkout. It found the layout up to date and gave SIGNOFF PASS with 29 checks
passed (the record within 2% on all 24 figures), and every own check passed; make exited 0.

The design is flat, so no flat timing across a hierarchy is needed. The SDC sets no slew limit on
clock paths (`set_max_transition -clock_path`), so no project script reads clock-path slew;
sign-off's own clock-pin check applies.

## Building and testing

The test command, which CI runs, is

    make test

It runs the model's self-test, `signoff run signoff/psprx.toml --only
lock,design,bench,mutants,coverage`, the key bound script (`tests/key_bound.py`) and the
four-state reset simulation (`tests/four_state.py`) and the Vt-mix check against its two bad
netlists (`make vt-mix-test`). `make place` runs synthesis, floorplan, power grid and placement
into `build/psprx/`, and `make ci` adds the early sign-off, the floorplan check and the scan
flush. `make cts`, `make route`, `make eco` and `make finish` continue to the GDS. `make eco-vt`
runs the Vt recovery ECO on the frozen database (`FROZEN`, by default `build/psprx/6_final.odb`)
into `build/psprx_vt/`, and `make views` builds the hand-off views from it into `build/views/`:
GDS, LEF abstract, Liberty for SS, TT and FF (one corner a session, from an SDC without
`set_driving_cell`), the netlist, SPEF for each corner and the SDC of each mode. `make signoff`
runs the whole level, the sign-off command and the project's own checks (four-state simulation,
key bound, floorplan and scan rules, scan flush), then the ECO, its sign-off
(`signoff/psprx_vt.toml`) and its Vt mix, each of which fails when it cannot run. The bank port
probe (`tb/port_probe.py`) binds a port monitor to the RTL bench outside sign-off and checks the
grant order and one grant a bank a cycle in every run (`make port-probe`, part of `make test` and `make signoff`). A trial
layout in another folder is judged with `signoff run signoff/psprx.toml -D build=FOLDER`. `make cases`
rewrites the bench vectors in `tests/cases/` from the model.

The tools needed are the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, SRAM overwrite models, key latency and bank port monitors |
| `model/` | Python reference model and its self-test |
| `tests/` | bench vector generator, vectors and project check scripts |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the make rules of the stages |
| `eco/` | Vt recovery ECO, Vt-mix check and leakage script |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records |
