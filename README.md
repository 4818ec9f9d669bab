# Balmhorn-TOU

Balmhorn-TOU is the tile load/store ordering unit of one core's matrix
extension. It takes tile loads, stores and fences from the matrix issue queue,
holds each access in a 24-entry table until every older access to an
overlapping line and every older fence in its scope has completed, and moves
the rows between the matrix unit, a 32 KB line buffer of sixteen
`fakeram7_64x256` macros and the core's L2 port. It is implemented flat as the
level `tou` in ASAP7 at 900 MHz.

![Placed layout of the frozen RTL (run 014): control region at the west end, the 16 macros as four mirrored pairs along the south edge with their pin channels, the bus band along the north edge](runs/tou_placed.png)

The design is **not signed off**. The base revision is placed within 5 ps of
the clock period at the slow corner (runs 016 and 019), has been through the
clock tree with hold met and the worst setup path 67 ps short (run 022), and
global routing now converges with no overflow on 20 um pin channels
(runs 019 and 021). Detailed routing, GDS and the whole sign-off run are the
next steps (see Status). The RTL is frozen at commit `588319d`.

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 900 MHz (1,111 ps) at SS, 0.63 V, 100 C | placed and repaired, ideal clocks: WNS -4.9 ps (TNS -5.6 ps), hold +6.6 ps. After the clock tree: WNS -67.1 ps (TNS -299 ps) on L2 write gate enables behind `l2_wr_req_ready`, hold +6.8 ps at SS and +4.9 ps at FF. With global route parasitics, one corner at a time: setup -64.6 ps, hold -19.9 ps at SS. No routed timing | runs 016 and 022 |
| AXI4-Lite at 450 MHz, divided and synchronous | generated clock on the gate output, timed with `clk`; its registers 7 ps from the `clk` register mean at SS | `constraints/tou_func.sdc`, run 017 |
| Scan shift at 100 MHz, 16 chains | 16 chains of 767 or 768 flops, stitched by clock group; shift simulation passes on the placed netlist | `make check-scan`, runs 012 and 014 |
| One 64-byte row per cycle | 1,020 rows per 1,000 cycles | bench `+test=workload` |
| Hidden L2 round trip of about 350 cycles at 24 entries | 350 cycles | bench `+test=workload` |
| Dependent load request within 5 cycles, store within 7 | 4 and 6 cycles | bench `+test=latency`, `+test=fences` |
| Entries 16 to 32, about 48,000 cells as placed | 24 entries: 67,445 cells synthesized, 72,630 placed | `signoff --only size`, run 016 |
| Utilization 43 % of core minus macros (base netlist) | 42.99 % of the scan netlist, 45.06 % as placed | run 019 |
| Final drop at 47 % or below | not reached (no routed database) | |
| Outline about three times as wide as deep | 384.05 x 125.28 um core, 3.07 | runs 014 and 019 |
| SLVT at most 35 % of cells | 5.9 % as placed | `make check-vt`, run 016 |
| Macro clock at least 60 ps ahead of the register mean at FF | 67.6 to 78.6 ps (88.0 to 103.2 at SS); macro input hold +44.1 ps at FF | run 022 |
| Signals on M1 to M7, M8 and M9 for power | global route on M2 to M7 with no overflow | run 021 |
| Static IR drop 3 % per rail with 2.5 mW a macro | not run (feed points at the bump sites are ready) | `flow/scripts/power_sources.tcl` |
| Setup and hold in both modes at SS and FF, DRC, LVS | not run | |
| Coverage 90 % of lines and branches | 100 % and 100 % | `make bench` |
| Mutants 85 % and 70 % caught | 30 of 30, 20 of 20 | `make bench` |

## Using it

The project needs these tools on the path: the sign-off command `signoff`,
which is the project's sign-off and judges every check it names, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`, default
`/opt/orfs/flow`), Verilator, Icarus Verilog, and `rumur` for the protocol
models (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the flow through placement, the floorplan check, early sign-off and the own checks with their failing inputs |
| `make bench` | `signoff run signoff/tou.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, scan replacement and stitching, placement; each stage is redone only when its inputs' content changes |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree, global route, detailed route, the ECO on the routed database, and the final database with its GDS |
| `make signoff` | everything to GDS, then the whole `signoff run` and the own checks on the final database and netlist |
| `make views` | the hand-off views: GDS, netlist, parasitics, constraints, abstract LEF and timing models at SS and FF |
| `make checks`, `make checks-fail` | four-state, scan shift, Vt mix and utilization checks, and each on its bad input |
| `make timing-place`, `make picture` | placed timing at the slow corner, and the layout picture |
| `make model` | the two Murphi models (outside CI, about 13 minutes) |

Build output goes to `build/`, which may be a link to a cache folder. The
block is flat, so there is no flat-timing script for a hierarchy.

## RTL freeze

The RTL is frozen at commit `588319d`. From here an RTL change needs a reason
from a report, a review or a failing test, given in its commit message and in
`runs/`. The last changes before the freeze came from the clock tree runs: the
read response register lost its clock gate, the stale answer count gained a
register (runs 012 and 013), and the stepped next-row line was registered
(run 009).

## Documents

- `doc/interface.rst`: ports, registers and the behaviour seen at them
- `doc/plan.rst`: the specification of the internals, floorplan and clocking
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`, `doc/protocol_models.rst`, `doc/checks.rst`: what was run and what it showed
- `runs/`: one record per deciding run, and `runs/runs.csv`

## Status

Open items are listed in `signoff/pending`. In brief:

- Global routing converges on the 20 um channel floorplan: no overflow after
  21 extra iterations (run 021). On 14 um channels it did not (runs 011 to
  018), because each channel carries about 1,000 vertical nets past the north
  macro row and the rest stepped out over the macros on M6 (run 019).
- After the tree, setup misses by 41 to 83 ps at SS on L2 write gate
  enables behind `l2_wr_req_ready`, which cross about 300 um from the pin
  (runs 020 and 022). Hold is met at both corners, and every macro clock is
  at least 64.7 ps ahead of the register mean at FF.
- The flow's global route step showed hold misses of up to 260 ps on 3,632
  read registers that our own timing with global route parasitics does not
  show, one corner or both corners loaded (+75 to +99 ps on the worst of
  them, run 022). The cause is not found. Global route now runs
  `flow/scripts/global_route.tcl`, which repairs setup only and leaves hold
  to the routed database. Its first run routed with no overflow after 23
  extra iterations and was stopped during setup repair, at −90.1 ps
  (run 022), before it wrote a database.
- Detailed routing, the ECO stage, GDS, the hand-off views (`make views`),
  extracted timing, power, IR drop, DRC, LVS and the whole sign-off run in
  either mode have not run yet.
- The synthesized netlist passes the bench from every start
  (`signoff --only gatesim`); the final netlist does not exist yet.
- The cell count is about 24,600 above the planned 48,000 as placed, at the
  table size that meets the throughput target (runs 005 and 014).
- The final revision (store-to-load forwarding) is not built.
