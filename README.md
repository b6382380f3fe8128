# psprx

`psprx` is one PSP receive engine of a cloud SmartNIC, built as a flat, L-shaped ASAP7 hard
macro for 1.1 GHz (909 ps at SS, 0.63 V, 100 C). It takes PSP packets on a 128-bit AXI4-Stream
on the west edge, derives each packet's AES-128 key from an AES-256 master key by AES-CMAC,
checks the AES-GCM tag and the virtualization cookie, and sends the decrypted payload on a
128-bit AXI4-Stream on the south edge. Four 256x128 packet banks and a 256x64 cookie table are
SRAM macros.

![routed layout](doc/route.png)

## Targets and results

The figures below come from run f02 at commit `0c64327`: `make finish` (`THREADS` = 4,
`ROUTE_THREADS` = 12) and `signoff run signoff/psprx.toml` in both modes on the routed, filled
GDS, whose verdict is SIGNOFF OPEN (26 checks passed, `clocks` and `electrical` open). Runs are
listed in `runs/runs.rst`; f01 is the same layout before the ECO. `make signoff` at commit
`9999aa0` found that layout up to date and repeated the run: SIGNOFF OPEN with 27 checks passed
(the figures now compared with `runs/signoff.csv`), and the project's own checks passed.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 909 ps, setup met | +4.6 ps in `func` (+5.52 ns in `shift`), extracted | f02 |
| Hold at FF, both modes | met | +0.1 ps | f02 |
| Size | about 50,000 cells | 50,700 synthesized, 58,784 placed | f02 |
| Round units | 1 to 3, nearest 50,000 cells | 1 | r01 |
| Decrypt rate | 12.8 bits a cycle per round unit | 10 cycles a block at 1 unit (goal value 5.0, max 5) | bench `workload` |
| Packet rate | one packet in 72 cycles | 38 cycles | bench `packet_rate` |
| Key, H and mask | within 72 cycles of the SPI beat | 37 cycles | `tests/key_bound.py` |
| Mixed 4,096 + 3 x 41-byte traffic | block and packet rates together (10.7 cycles a block) | 14.833 cycles a block | bench `mixed`, open |
| Utilization at start | 48% of the L | 47.9% | p02 |
| Port registers | within 45.5 ps of the mean clock arrival | 33.7 ps at SS, 32.4 ps at FF | f02 (flow) |
| Clock-pin slew at TT | at most 60 ps | 62.9 ps at two pins | f02, open |
| Slew | Liberty's 320 ps | 41 pins over at SS, worst 427.8 ps | f02, open |
| Power on the workload | | 54.0 mW (37.5 mW in the SRAMs) | f02 |
| Static IR drop | 3% per rail | 0.83% (5.8 mV) | f02 |
| DRC, LVS | clean | no judged DRC marker (49,210 in rules that stock blocks break too); LVS traces metal to the cells' pins | f02 |
| Coverage | 90% of lines and branches | 99.5% and 99.2% | f02 |
| Vt mix after recovery | SLVT at most 28%, RVT at least 33% | not run yet (final: SLVT 10.5%, RVT 67.3% of cells by count) | f02 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN | f02 |

## Closed and open

Closed: the specification, the reference model, the RTL, the testbench (10 runs, mutants 90%
and 95% caught, coverage 99.5% of lines and 99.2% of branches), the constraints of both modes,
and the flow from RTL to a routed, filled GDS with a threshold-voltage ECO on the routed
database. The RTL is frozen at commit `b2c8c3a`. In run f02 setup, hold, DRC, LVS, routing,
equivalence, the gate-level bench, crossings, power and IR drop pass in sign-off, and the
project's own checks pass on the final database.

Open, and listed in `signoff/pending`: two clock pins at 62.9 ps of slew against 60 ps, and 41
pins on four high-fanout GHASH nets above Liberty's slew limit, which need buffers that a
threshold-voltage ECO cannot add; the rate of mixed 4,096-byte and 41-byte traffic (design review
D1), which misses the stated rates because each bank holds one packet; the Vt recovery ECO; and
the hand-off views. Hold at FF is met by 0.1 ps only. Detailed routing takes two hours on 12
threads. So the block is not signed off.

At commit `da89790` the tree stage gives far registers a clock buffer of their own and the route
stage runs `repair_design` on the global routes, aimed at the two open items. Those scripts
have been run to global routing only (setup at SS −19.3 ps after repair, against −105.1 ps in
c02), so `make signoff` at that commit reroutes the block (about two and a half hours) and its
result is not yet known. The figures above are from the layout of `0c64327`.

The design is flat, so no flat timing across a hierarchy is needed. The SDC sets no slew limit on
clock paths (`set_max_transition -clock_path`), so no project script reads clock-path slew;
sign-off's own clock-pin check applies.

## Building and testing

The test command, which CI runs, is

    make test

It runs the model's self-test, `signoff run signoff/psprx.toml --only
lock,design,bench,mutants,coverage`, the key bound script (`tests/key_bound.py`) and the
four-state reset simulation (`tests/four_state.py`). `make place` runs synthesis, floorplan, power grid and placement into
`build/psprx/`, and `make ci` adds the early sign-off, the floorplan check and the scan flush.
`make cts`, `make route`, `make eco` and `make finish` continue to the GDS, and `make signoff`
runs the whole level, the sign-off command and the project's own checks (four-state simulation,
key bound, floorplan and scan rules, scan flush), each of which fails when it cannot run. A trial
layout in another folder is judged with `signoff run signoff/psprx.toml -D build=FOLDER`. `make cases`
rewrites the bench vectors in `tests/cases/` from the model.

The tools needed are the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, SRAM overwrite models, key latency monitor |
| `model/` | Python reference model and its self-test |
| `tests/` | bench vector generator, vectors and project check scripts |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and `flow.mk` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table and run records |
