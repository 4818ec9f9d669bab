# Balmhorn-TOU

Balmhorn-TOU is the tile load/store ordering unit of one core's matrix
extension. It takes tile loads, stores and fences from the matrix issue queue,
holds each access in a 24-entry table until every older access to an
overlapping line and every older fence in its scope has completed, and moves
the rows between the matrix unit, a 32 KB line buffer of sixteen
`fakeram7_64x256` macros and the core's L2 port. It is implemented flat as the
level `tou` in ASAP7 at 900 MHz.

![Layout of run 027 after the clock tree: control region at the west end, the 16 macros as four mirrored pairs along the south edge with their pin channels, the bus band along the north edge with the clock trunk's buffers in it](runs/tou_placed_027.png)

The design is **not signed off**. The base revision is placed within 5 ps of
the clock period at the slow corner (runs 016 and 019), and has been taken
once through every later stage to GDS and a whole sign-off run in both
modes (run 023). That pass was a quick one: the router was stopped after
two iterations with 31,997 violations and nothing was repaired after
routing, so routing, DRC, LVS, timing, clock skew and slew are
open. The static drop passes on that layout with the widened mesh of run
025. Its main finding is that global routing detoured the clock nets,
which cost 378 ps of hold at SS. Run 027 replaces the top of the clock tree
with a trunk of our own in the bus band, judged at global route (see
Status). The RTL is frozen at commit `588319d`. The final revision with
store-to-load forwarding is built as a patch on it and passes its bench, but
has not been placed.

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 900 MHz (1,111 ps) at SS, 0.63 V, 100 C | placed and repaired, ideal clocks: WNS -4.9 ps (TNS -5.6 ps), hold +6.6 ps. After the clock tree: WNS -67.1 ps, hold +6.8 ps at SS and +4.9 ps at FF. Quick-pass layout, sign-off: setup -201.9 ps at SS, -9.5 ps at FF; hold -378.3 ps at SS and -318.8 ps at FF, behind the clock tree's wide delay nets | runs 016, 022 and 023 |
| AXI4-Lite at 450 MHz, divided and synchronous | generated clock on the gate output, timed with `clk`; its registers 7 ps from the `clk` register mean at SS | `constraints/tou_func.sdc`, run 017 |
| Scan shift at 100 MHz, 16 chains | 16 chains of 767 or 768 flops, stitched by clock group; shift simulation passes on the placed netlist and on the final netlist of the quick pass | `make check-scan`, `make check-scan-final`, runs 012, 014 and 023 |
| One 64-byte row per cycle | 1,020 rows per 1,000 cycles | bench `+test=workload` |
| Hidden L2 round trip of about 350 cycles at 24 entries | 350 cycles | bench `+test=workload` |
| Dependent load request within 5 cycles, store within 7 | 4 and 6 cycles in every run of the bench; a store misses in three cases of the third review, at 13 cycles (CR-1), 8 (CR-2), and 8 and 7 (CR-3) | bench `+test=latency`, `+test=fences`; `make check-review-latency` on commit `71f0406` |
| Entries 16 to 32, about 48,000 cells as placed | 24 entries: 67,445 cells synthesized, 72,630 placed | `signoff --only size`, run 016 |
| Utilization 43 % of core minus macros (base netlist) | 42.99 % of the scan netlist, 45.06 % as placed | run 019 |
| Final drop at 47 % or below | 46.83 % for the final revision's netlist after scan replacement, 7,399 cells over the base against about 4,000 planned; the base revision reached 51.60 % on its quick-pass layout | `make fwd-floorplan`, run 028; `make check-util-final`, run 023 |
| Outline about three times as wide as deep | 384.048 x 125.28 um core in a 50,332.5 um2 die, 3.07, fixed for both revisions | runs 014 and 019, `flow/scripts/outline.tcl` |
| SLVT at most 35 % of cells | 5.9 % as placed, 6.3 % on the quick-pass layout | `make check-vt`, runs 016 and 023 |
| Macro clock at least 60 ps ahead of the register mean at FF | trunk tree, estimate: 72.0 to 99.1 ps at FF. Its global route: twelve macros 62.5 to 102.7 ps ahead, the four south macros of pairs 0 and 1 13 to 172 ps behind, their clock nets detoured through the channels | run 027 |
| Port registers within 55.6 ps of the register mean | trunk tree, estimate: none over (worst 50.6 ps at SS). Its global route, before repair: 68 over at SS and 41 at FF, worst 171.2 ps (623 for tree F of run 024) | run 027 |
| Signals on M1 to M7, M8 and M9 for power | global route on M2 to M7 with no overflow; quick-pass detailed route on M2 to M7 with 31,997 violations left | runs 021 and 023 |
| Static IR drop 3 % per rail with 2.5 mW a macro | 1.64 % on VDD and 1.51 % on VSS at SS on the quick-pass layout with the widened mesh, fed at the bump sites (3.37 % and 4.41 % with the earlier mesh) | sign-off, runs 023 and 025 |
| Setup and hold in both modes at SS and FF, DRC, LVS | run once on the quick-pass layout: shift setup met (+977 ps at SS), hold missed in both modes; DRC 21 rules over, LVS 1,455 shorts, from the unfinished route | sign-off, run 023 |
| Coverage 90 % of lines and branches | 100 % and 100 % (639 lines, 205 branches) | `make bench` on commit `620deb8` |
| Mutants 85 % and 70 % caught | 30 of 30, 20 of 20 | as above |

## Using it

The project needs these tools on the path: the sign-off command `signoff`,
which is the project's sign-off and judges every check it names, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`, default
`/opt/orfs/flow`), Verilator, Icarus Verilog, and `rumur` for the protocol
models (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both revisions, the flow through placement, the floorplan check, early sign-off and the own checks with their failing inputs |
| `make bench` | `signoff run signoff/tou.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, scan replacement and stitching, placement; each stage is redone only when its inputs' content changes |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree, global route, detailed route, the ECO on the routed database, and the final database with its GDS |
| `make signoff` | everything to GDS, then the whole `signoff run` and the own checks on the final database and netlist |
| `make views` | the hand-off views: GDS, netlist, parasitics, constraints, abstract LEF and timing models at SS and FF |
| `make checks`, `make checks-fail` | four-state, scan shift, Vt mix, utilization and review latency checks, and each on its bad input |
| `make check-review-latency` | CR-1, CR-2 and CR-3 of the third review, which miss the store latency bound. They run here as listed misses and not in `design.json`, because the sign-off mutant check needs every listed run to pass. The target passes only while each case misses with the figure in `tests/cases/review_latency.txt` (2 to 3 minutes, mostly the Verilator build) |
| `make timing-place`, `make picture` | placed timing at the slow corner, and the layout picture |
| `make model` | the three Murphi models (outside CI, about 18 minutes) |
| `make fwd-sources` | the final revision's sources in `build/fwd`: copies of `rtl`, `model` and `tb` with `eco/fwd/rtl.patch` and then `eco/fwd/tb.patch` applied |
| `make fwd-bench` | `signoff run signoff/tou_fwd.toml --only lock,design,bench,coverage,mutants` on those sources |
| `make fwd-synth`, `make fwd-floorplan` | synthesis, and floorplan with scan replacement, of the final revision in `build/fwd_flow` |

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

- Run 023 took the design once through detailed routing, GDS, the hand-off
  views and the whole sign-off run in both modes (`make signoff
  TOU_DRT_END_ITERATION=1 TOU_ECO_REPAIR=0`, a quick pass: the router was
  stopped after two iterations and nothing was repaired after routing).
  Sign-off passes the final netlist's bench from every start, equivalence
  with the RTL, structure, crossings, placement, macros, grid, antennas,
  power (116.08 mW on the workload), corners, parasitics, constraints and
  goals. Open on that layout: routing (31,997 violations left), DRC and LVS
  (from the unfinished route), slack, clock skew at the ports, slew, IR
  drop (3.14 % on VDD, 3.68 % on VSS at TT) and utilization (51.60 %). Its
  figures are recorded in `runs/signoff.csv`.
- The M8 and M9 mesh was widened to 1.8 um straps at a 10.8 um pitch
  (run 025), and sign-off now judges the drop at SS. On the layout of run
  023 with the new mesh the drop at SS is 1.64 % on VDD and 1.51 % on VSS,
  against 3.37 % and 4.41 % before. Only the floorplan has been built with
  it so far.

  ![Routed layout of the quick pass (run 023): the router's markers crowd the four pin channels and the north bus band](runs/tou_routed_quick.png)

- The routed clock departs from the tree that was built: on the
  quick-pass layout every register is clocked 144 to 584 ps later than the
  tree's estimate, because the negotiated global route sent the tree
  builder's long root and delay nets round congested gcells at up to 2.8
  times their length (run 024). That gives the 378 ps hold miss and the
  368 ps port register spread. Run 027 replaces the top of the tree with a
  trunk of our own along the bus band (a root at the west pin, two
  repeaters, and a balanced binary trunk to a register tap and a gate tap in
  each 48 um slice, on double-width wires), delays the register taps to the
  gated groups, and copies the slot field gates as well. On the placement
  of run 024 that tree estimates a register spread of 63.1 ps at SS and
  59.6 ps at FF, a standard deviation of 11.1 ps, and no port register
  beyond 50.6 ps of the mean. Its negotiated global route (no overflow,
  23 extra iterations) keeps the register clock mean within 0.5 ps of the
  estimate at SS (run 024's was about 190 ps late), with a standard
  deviation of 20.5 ps at SS and 17.2 at FF (77.4 in run 024) and 68 port
  registers over 55.6 ps at SS (623), worst 171.2 ps, before any repair.
  The rest comes from leaf and macro clock nets routed through the
  congested channels: the south macros of pair 0 arrive 172 ps after the
  register mean at FF. Hold at SS is -144.4 ps there (-377.5 in run 024).
- Fencing each bank's channel logic into its pin channel during global
  placement was tried in run 027 and taken out again: it pushed the write
  crossbar's registers out of the channels and tripled the global route's
  overflow (7,138 gcells after five extra iterations, against 1,113).
- Setup at SS misses by 202 ps on the quick-pass layout, on an entry table
  register into a bank 0 macro write enable through a crowded channel, and
  on the L2 write gate enables behind `l2_wr_req_ready` (runs 020 to 023).
- The ECO stage now times the routed wires at each corner: in run 023, with
  both corners loaded, its extraction did not replace the placement
  estimate, and it printed hold figures that sign-off does not confirm.
- A full detailed route takes about 45 minutes an iteration at first on
  twelve threads (82,221 violations after the first, run 023).
- The cell count is about 24,600 above the planned 48,000 as placed, at the
  table size that meets the throughput target (runs 005 and 014).
- The final revision (store-to-load forwarding) is built as a patch on the
  frozen RTL (`eco/fwd`) and taken through synthesis and scan replacement, at
  46.83 % of the outline against the 47 % limit (run 028). Its bench is a
  patch too (`eco/fwd/tb.patch`): `test=forwarding` covers exact matches and
  near misses, fences of every scope, the release race, lost rows, two loads
  on one store, resets and the enable changed at every edge, and the
  workload prints its figure with forwarding off and on (1,020 rows per
  1,000 cycles both, since the workload's loads never overlap its stores).
  `make fwd-bench` passes bench, coverage (679 of 679 lines, 216 of 216
  branches) and mutants (30 of 30, 20 of 20), and runs in CI. The final
  revision has not been placed.
- Three cases of the third review miss the store latency bound. A
  dependent store reaches the L2 port in 13 cycles behind a younger store's
  lost write rows (CR-1), and in 8 behind a held younger pick (CR-2) or four
  read responses to bank 0 (CR-3, 7 with three), where the interface gives 6
  and the specification requires 7. The sign-off mutant check needs every
  run in `design.json` to pass, and coverage and mutants would not run at all
  with these cases there. They are therefore run by their own check, `make
  check-review-latency`, as listed misses, and the twelfth run of the bench
  keeps CR-5, which passes (Balmhorn-TOU verification, *Listed misses*).
