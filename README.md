# Balmhorn-TOU

Balmhorn-TOU is the tile load/store ordering unit of one core's matrix
extension. It takes tile loads, stores and fences from the matrix issue queue,
holds each access in a 24-entry table until every older access to an
overlapping line and every older fence in its scope has completed, and moves
the rows between the matrix unit, a 32 KB line buffer of sixteen
`fakeram7_64x256` macros and the core's L2 port. It is implemented flat as the
level `tou` in ASAP7 at 900 MHz.

![Placed layout: control region at the west end, the 16 macros as four mirrored pairs along the south edge, the bus band along the north edge](runs/tou_placed.png)

The design is **not signed off**. The base revision is placed, 216 ps short
of setup with ideal clocks; the clock tree, routing and the whole sign-off
run are still to come (see Status).

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 900 MHz (1,111 ps) at SS, 0.63 V, 100 C | placed, ideal clocks: WNS -216 ps (TNS -6.9 ns) on the load next-row step adder, hold +4.3 ps; a three-thread placement of the same RTL met setup by 11.6 ps | run 008 (`runs/008_clean_checkout.rst`) and run 007, RTL of commit `cea6e62` |
| AXI4-Lite at 450 MHz, divided and synchronous | generated clock on the gate output, timed with `clk` | `constraints/tou_func.sdc` |
| Scan shift at 100 MHz, 16 chains | 16 chains of 759 or 760 flops, shift simulation passes | `make check-scan`, run 008 database |
| One 64-byte row per cycle | 1,020 rows per 1,000 cycles | bench `+test=workload` |
| Hidden L2 round trip of about 350 cycles at 24 entries | 350 cycles | bench `+test=workload` |
| Dependent load request within 5 cycles, store within 7 | 4 and 6 cycles | bench `+test=latency`, `+test=fences` |
| Entries 16 to 32, about 48,000 cells as placed | 24 entries: 67,583 cells synthesized (run 007), 72,327 as placed (run 004) | runs 004, 005, 007 |
| Utilization 43 % of core minus macros (base netlist) | 42.99 % of the scan netlist, 45.67 % as placed | run 008 |
| Outline about three times as wide as deep | 382.00 x 125.28 um core, 3.05 | run 008 |
| SLVT at most 35 % of cells | 5.3 % | `make check-vt`, run 008 database |
| Signals on M1 to M7, M8 and M9 for power | set in the flow, not routed yet | `flow/config.mk` |
| Static IR drop 3 % per rail with 2.5 mW a macro | not run | |
| Setup and hold in both modes at SS and FF, DRC, LVS | not run | |

## Using it

The project needs these tools on the path: the sign-off command `signoff`,
which is the project's sign-off and judges every check it names, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`, default
`/opt/orfs/flow`), Verilator, Icarus Verilog, and `rumur` for the protocol
models (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, flow through placement, early sign-off and the own checks |
| `make bench` | `signoff run signoff/tou.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, scan insertion and placement, each stage redone only when its inputs' content changes |
| `make checks`, `make checks-fail` | four-state, scan shift and Vt mix checks, and each on its bad input |
| `make model` | the two Murphi models (outside CI, about 13 minutes) |
| `make cts`, `make grt`, `make route`, `make final` | clock tree and routing stages; a first trial, the tree's setup repair does not finish yet (run 006) |

Build output goes to `build/`, which may be a link to a cache folder.

## Documents

- `doc/interface.rst`: ports, registers and the behaviour seen at them
- `doc/plan.rst`: the specification of the internals, floorplan and clocking
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`, `doc/protocol_models.rst`, `doc/checks.rst`: what was run and what it showed
- `runs/`: one record per deciding run, and `runs/runs.csv`

## Status

Open items are listed in `signoff/pending`. In brief:

- The clock tree has been built once (run 006, on the run 004 netlist): the
  macros sit 64 to 112 ps ahead of the register mean at FF and meet their hold
  with no buffer, but setup repair after the tree does not finish, because the
  flow constraints give `scan_en` 500 ps of the cycle. Routing, GDS and the
  whole sign-off run in both modes have not run, so slack, power, IR drop, DRC
  and LVS are unmeasured.
- The block is flat, so there is no flat-timing script for a hierarchy.
- Placed setup misses by 216 ps at the flow's eight threads (run 008) on the
  load next-row step adder and its bypass, which a three-thread placement met
  (run 007); the fix is in the RTL. The macro inputs are expected to lose
  about 110 ps once the macro clock is advanced.
- Coverage (100 % of lines and branches) is checked by make bench.
- The cell count is about 24,000 above the planned 48,000 at the table size
  that meets the throughput target.
- The final revision (store-to-load forwarding) is not built.
