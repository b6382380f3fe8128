# psprx

`psprx` is one PSP receive engine of a cloud SmartNIC, built as a flat, L-shaped ASAP7 hard
macro for 1.1 GHz (909 ps at SS, 0.63 V, 100 C). It takes PSP packets on a 128-bit AXI4-Stream
on the west edge, derives each packet's AES-128 key from an AES-256 master key by AES-CMAC,
checks the AES-GCM tag and the virtualization cookie, and sends the decrypted payload on a
128-bit AXI4-Stream on the south edge. Four 256x128 packet banks and a 256x64 cookie table are
SRAM macros.

![placed layout](doc/place.png)

## Targets and results

The figures below come from commit `81ae3a2`, run by `.ci/run` on a clean clone (23 minutes).
Bench figures are from `signoff run signoff/psprx.toml --only lock,design,bench,mutants`, layout
figures from `make place` at `THREADS` = 4 (run p02 in `runs/runs.rst`). The clock tree trial
c01 ran the scripts of commit `221af61` on an earlier placement of the same flow.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 909 ps, setup met | WNS +8.0 ps, TNS 0 after placement (ideal clock) | p02 |
| Size | about 50,000 cells | 50,705 synthesized | p02 |
| Round units | 1 to 3, nearest 50,000 cells | 1 | r01 |
| Decrypt rate | 12.8 bits a cycle per round unit | 10 cycles a block at 1 unit (goal value 5.0, max 5) | bench `workload` |
| Packet rate | one packet in 72 cycles | 38 cycles | bench `packet_rate` |
| Key, H and mask | within 72 cycles of the SPI beat | 37 cycles | `tests/key_bound.py` |
| Mixed 4,096 + 3 x 41-byte traffic | block and packet rates together (10.7 cycles a block) | 14.833 cycles a block | bench `mixed`, open |
| Utilization at start | 48% of the L | 47.9% | p02 |
| Hold at FF, both modes | met | +3.5 ps after the tree, −50.0 ps after global route (trial) | c01 |
| Static IR drop | 3% per rail | not measured (0.68% estimated with assumed power) | |
| Vt mix after recovery | SLVT at most 28%, RVT at least 33% | not run yet (placed: SLVT 9.4%, RVT 66.3%) | p01 |
| Sign-off | SIGNOFF PASS | not run on a routed layout yet | |

## Closed and open

Closed: the specification, the reference model, the full RTL, the testbench (10 runs, all
passing, mutants 27 of 30 and 19 of 20 caught, coverage 99.5% of lines and 99.2% of branches),
the constraints of both modes, and the flow through placement, which meets setup at SS before the
clock tree.

Open: routing, GDS and the full sign-off, so the block is not signed off. A first clock tree
(trial c01) met setup at SS and hold at FF before routing, but after global routing it read
−50.5 ps of setup at SS and −50.0 ps of hold at FF, port registers lay up to 58 ps from the mean
clock arrival against a window of 45.5 ps, and detailed routing did not finish in 74 minutes.
Also open are the Vt recovery ECO, the hand-off views and the rate of mixed 4,096-byte and
41-byte traffic (design review D1), which misses the stated rates because each bank holds one
packet. Every open item is listed in `signoff/pending`.

The design is flat, so no flat timing across a hierarchy is needed.

## Building and testing

The test command, which CI runs, is

    make test

It runs the model's self-test, `signoff run signoff/psprx.toml --only lock,design,bench,mutants`
and the key bound script (`tests/key_bound.py`). `make place` runs synthesis, floorplan, power grid and placement into
`build/psprx/`, and `make ci` adds the early sign-off, the floorplan check and the scan flush.
`make cts`, `make route` and `make finish` continue to the GDS, and `make signoff` runs the whole
level and the sign-off command with the project's own checks. `make cases`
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
