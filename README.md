# Balmhorn-TOU

Balmhorn-TOU is the tile load/store ordering unit of one core's matrix
extension. It takes tile loads, stores and fences from the matrix issue queue,
holds each access in a 24-entry table until every older access to an
overlapping line and every older fence in its scope has completed, and moves
the rows between the matrix unit, a 32 KB line buffer of sixteen
`fakeram7_64x256` macros and the core's L2 port. It is implemented flat as the
level `tou` in ASAP7 at 900 MHz, in two revisions that share one outline,
pinout, macro placement and power grid: the base, and the final revision,
which adds store-to-load forwarding behind an enable bit
(`CTRL.FWD_ENABLE`, reset 0).

![Routed layout of run 049, base revision: the control region at the west end, the sixteen macros in mirrored pairs with their four pin channels, the bus band along the north edge](runs/tou_routed_049.png)

**Neither revision is signed off.** Both revisions go through every stage to
GDS (run 049, from commits `c1479a7` to `2d18783`), and one `make signoff`
takes both through sign-off (run 050, commit `5693fc1`, on run 049's
layouts). The base's route left 606 violations after eight iterations, and
its sign-off run is `SIGNOFF OPEN` with 24 groups passing: it misses setup
by 128.4 ps at SS, hold by 27.9 ps at FF and by 111.7 ps in shift mode, the
slew limit on 1,038 pins, and DRC and LVS (77 shorts); structure,
equivalence with the RTL and the synthesized netlist, the final netlist's
bench, clocks, crossings, power and IR drop (1.65 % on VDD, 1.41 % on VSS)
pass. The final revision's route left 2,705 violations after eight
iterations, and its sign-off run is `SIGNOFF OPEN` with 24 groups passing:
it misses setup by 207.7 ps at SS, hold by 76.9 ps at SS behind a clock that
came late out of its global route, the port registers' clock skew (229
registers), the slew limit, and DRC and LVS (179 shorts). Timing can only be
repaired before the detailed route, since the ECO's router does not fit in
the machine's memory on this design (run 048). Sign-off's DRC reads only a
sample of the die's windows, and its deck passes metal gaps beside short
edges, so the project's whole-die DRC (`make check-drc-final`) stands in for
it. On the base's layout, rebuilt in run 051, it fails with 201,948 markers
of 28 rules, among them 24 M3 and 15 M2 markers of gaps under 18 nm; on the
final revision's, rebuilt in run 052, with 217,161 markers of 34 rules,
among them 148 M3 and 84 M2 markers of gaps under 18 nm. Open items are
listed in `signoff/pending` and under Status below. The figures come from
commits `7916ce1` to `ba9d0e6` (runs 033 to 052), each named with its run.

## Targets and results

| Target (specification) | Base revision | Final revision | Source |
|---|---|---|---|
| Core clock 900 MHz (1,111 ps) at SS, 0.63 V, 100 C | sign-off of run 049 after eight route iterations, no ECO repair: setup -128.4 ps at SS (605 endpoints, TNS -16.02 ns; worst from the intake's `new_valid` into a slot's field clock gate enable), L2 write data outputs -93.6 ps at SS, hold -13.8 ps at SS, -19.6 ps at TT and -27.9 ps at FF (136 endpoints), shift-mode hold -111.7 ps at SS on AXI inputs; TT setup passes. Global route, one corner at a time: -28.8 ps at SS (TNS -0.48 ns), +113.7 ps at FF | sign-off of run 049 after eight route iterations, no ECO repair: setup -207.7 ps at SS (1,206 endpoints, TNS -34.03 ns; worst from the release unit's `response_claim[2]` into bank 2's macro write data) and -13.9 ps at TT, L2 write data outputs -86.8 ps at SS, hold -76.9 ps at SS, -64.6 ps at TT and -68.8 ps at FF, shift-mode hold -108.2 ps at SS. Global route, one corner at a time: -64.3 ps at SS (TNS -1.14 ns), +80.0 ps at FF | run 049 |
| AXI4-Lite at 450 MHz, divided and synchronous | generated clock on the gate output, timed with `clk`; hold on the `clk` and `axi_clk` crossings repaired with one corner loaded (+9.7 ps at FF, +39.7 ps at SS at global route); sign-off's crossings group passes | the same (+10.3 and +45.3 ps); crossings group passes | `constraints/tou_func.sdc`, `make grt-hold`, run 049 |
| Scan shift at 100 MHz, 16 chains | 16 chains of 770 to 771 flops stitched by clock group; shift simulation passes on the final netlist (12,326 flops, 2,529 shifts) | 16 chains of 782 flops by the same scripts; shift simulation passes on the final netlist (12,512 flops, 2,562 shifts) | `make check-scan`, `make final-checks`, `make fwd-final-checks`, run 049 |
| One 64-byte row per cycle | 1,020 rows per 1,000 cycles | 1,020 with forwarding off and on | bench `+test=workload` |
| Hidden L2 round trip of about 350 cycles at 24 entries | 350 cycles | 350 cycles | bench `+test=workload` |
| Dependent load request within 5 cycles, store within 7 | 4 and 5 cycles under the interface's conditions; 5 to 7 in every review round of contention; 8 behind six read responses in a row to one bank, the one listed miss | as the base with forwarding off | bench `+test=latency`, `make check-review-latency` |
| Entries 16 to 32, about 48,000 cells as placed | 24 entries: 69,938 cells at synthesis | 74,005 cells at synthesis | `make synth`, `make fwd-synth`, run 049 |
| Utilization 43 % of core minus macros (base netlist) | 43.91 % after scan replacement, 46.66 % as placed, 52.50 % routed | 46.42 % after scan replacement, within the 47 % of the final drop; 49.51 % as placed, 56.21 % routed | `make check-util`, `make check-util-fwd`, run 049 |
| Outline about three times as wide as deep | 384.048 x 125.28 um core in a 50,332.5 um2 die (3.07) | the same, held by `make check-frozen` | `flow/scripts/outline.tcl`, runs 019 and 038 |
| SLVT at most 35 % of cells | 8.8 % (7,517 of 84,939 cells) on the final netlist | 10.3 % (9,224 of 89,947 cells) on the final netlist | `make final-checks`, `make fwd-final-checks`, run 049 |
| Macro clock at least 60 ps ahead of the register mean at FF | 66.4 to 84.0 ps at global route | 61.7 to 87.5 ps at global route | run 049 |
| Port registers within 55.6 ps of the register mean | sign-off's clocks group passes on the routed clock: none of 4,723 over, worst 53.2 ps at SS; at global route none of 4,724, worst 46.0 ps | sign-off's clocks group fails: 229 of 4,725 port registers over at SS, worst 138.1 ps (bank 2's read registers), 216 at TT and FF; at global route 216 of 4,726, worst 130.1 ps, with the register spread at 176.3 ps at SS | run 049 |
| Signals on M1 to M7, M8 and M9 for power | global route with no overflow after 23 extra iterations; detailed route 606 violations after eight iterations (1 h 16 min on twelve threads), 324 of them at channel C's mouth and 157 west of channel B's | global route with 64 gcells over after 30 extra iterations and 5 after the repairs; detailed route 2,705 violations after eight iterations (1 h 40 min on twelve threads), 2,406 of them around the bin west of channel B's mouth | run 049 |
| Static IR drop 3 % per rail with 2.5 mW a macro | 1.65 % on VDD and 1.41 % on VSS at SS, fed at the bump sites; 110.7 mW at SS in the workload | 1.65 % on VDD and 1.38 % on VSS at SS; 111.8 mW at SS in the workload | sign-off, run 049 |
| Setup and hold in both modes at SS and FF, DRC, LVS | sign-off of run 049's layout (run 050): `SIGNOFF OPEN`, 24 groups pass; DRC 12 rules over on the windows drawn and 19 database wires missing from the GDS, LVS 77 shorts, 1,038 pins over the slew limit at SS; structure, equivalence with the RTL and the synthesized netlist, the final netlist's bench, clocks and crossings pass. Whole-die DRC (run 051): 201,948 markers of 28 rules | sign-off of run 049's layout (run 050): `SIGNOFF OPEN`, 24 groups pass. DRC 17 rules over on the windows drawn and 12 database wires missing from the GDS, LVS 179 shorts, 1,432 pins over the slew limit at SS, port register skew; structure, equivalence, the final netlist's bench, the frozen floorplan and crossings pass. Whole-die DRC (run 052): 217,161 markers of 34 rules | sign-off, runs 049 and 050; `make check-drc-final`, runs 051 and 052 |
| Coverage 90 % of lines and branches | 100 % of 692 lines and 232 branches | 100 % of 732 lines and 242 branches | `make bench`, `make fwd-bench` (commit `c1479a7`) |
| Mutants 85 % and 70 % caught | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | as above |

## Using it

The project needs these tools on the path: the sign-off command `signoff`,
which is the project's sign-off and judges every check it names, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`, default
`/opt/orfs/flow`), Verilator, Icarus Verilog, KLayout for the whole-die
DRC, and `rumur` for the protocol models (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both revisions, the flow of both revisions through placement, the floorplan checks, early sign-off and the own checks of both revisions with their failing inputs |
| `make bench` | `signoff run signoff/tou.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, scan replacement and stitching, placement; each stage is redone only when its inputs' content changes |
| `make cts`, `make grt`, `make grt-hold`, `make route`, `make eco`, `make final` | clock tree, global route, hold on the `clk` and `axi_clk` crossings with one corner loaded, the detailed route (to the end of its eighth iteration by default, `TOU_DRT_END_ITERATION=7`; empty for the router's own end), the ECO on the routed database (fill only by default; with `TOU_ECO_REPAIR=1` it repairs the crossings, slew, setup and hold on the extracted wires and routes again, which does not fit in 47 GB on this design), and the final database with its GDS |
| `make probe`, `make grt-repair` | a probe route of two iterations for the routed parasitics and the repair of the global route with them; the full route starts from that repair only with `TOU_PROBE_REPAIR=1` |
| `make signoff` | both revisions to GDS, one after the other, each with its whole `signoff run` and the own checks on its final database and netlist (the final revision's through `make signoff-fwd`); it fails if either fails |
| `make fwd-checks`, `make fwd-checks-fail` | the four-state checks (RTL, synthesized and placed netlists) and the utilization check on the final revision, and their failing inputs |
| `make views` | the hand-off views: GDS, netlist, parasitics, constraints, abstract LEF and timing models at SS and FF |
| `make checks`, `make checks-fail` | four-state, scan shift, Vt mix, utilization and review latency checks, and each on its bad input, with the bench on an intake mutant and the whole-die DRC on two small layouts |
| `make check-drc-final`, `make drc-stock` | the whole-die DRC of `6_final.gds`, which stands in for sign-off's DRC: the flow's KLayout deck's rules from M2 up over the whole die and every metal gap measured against the layer's smallest spacing (`make final-checks`, `make fwd-final-checks`); and the list of the deck's rules that the flow's own `gcd` design breaks, which the check counts and does not fail |
| `make check-review-latency` | the CR-3 round with six read responses, which misses the store latency bound. It runs here and not in `design.json`, because the sign-off mutant check needs every listed run to pass. The target passes only while the round gives the figure and verdict in `tests/cases/review_latency.txt` (2 to 3 minutes, mostly the Verilator build) |
| `make timing-place`, `make picture` | placed timing at the slow corner, and the layout picture |
| `make model` | the three Murphi models (outside CI, about 18 minutes) |
| `make fwd-sources` | the final revision's sources in `build/fwd`: copies of `rtl`, `model` and `tb` with `eco/fwd/rtl.patch` and then `eco/fwd/tb.patch` applied |
| `make fwd-bench` | `signoff run signoff/tou_fwd.toml --only lock,design,bench,coverage,mutants` on those sources |
| `make fwd-synth`, `make fwd-floorplan` | synthesis, and floorplan with scan replacement, of the final revision in `build/fwd_flow` |
| `make fwd-place`, `make fwd-cts`, `make fwd-grt`, `make fwd-grt-timing` | the final revision's later stages with the base's scripts, outline, pins, macros and grid, on six threads; its setup repair at global route removes no buffers (`TOU_GRT_KEEP_BUFFERS=1`, counted in the global route's hash) |
| `make fwd-route`, `make fwd-eco`, `make fwd-final` | the final revision's detailed route, ECO and final database with its GDS, on twelve threads |
| `make signoff-fwd`, `make fwd-final-checks` | the final revision's whole `signoff run` (`signoff/tou_fwd.toml`), its own checks on the final database and netlist, and its placed checks; `make fwd-final-checks` runs the own checks alone |
| `make check-frozen`, `make check-frozen-fails` | the final revision's placed floorplan (outline, pins, macros, power grid) against the base's, and the same with one macro moved, which must fail |

Build output goes to `build/`, which may be a link to a cache folder. The
block is flat, so there is no flat-timing script for a hierarchy. Run 049's
layouts are rebuilt by `make grt-timing` and `make final NUM_CORES=12` for
the base (eight threads to the global route, twelve for the route), then by
`make signoff`, which goes on to the final revision (six threads to its
global route, twelve for its route, as the Makefile sets them); the content
stamps do not record the thread count, and the stages repeat exactly only at
the same count. Synthesis to the global route of run 049, made twice on two
machines, gave the same figures. `flow/scripts/density_map.tcl` prints the
bus band's cell density by bin from a placed database.

## RTL freeze

The RTL was frozen at commit `588319d`. From there an RTL change needs a
reason from a report, a review or a failing test, given in its commit message
and in `runs/`. Three changes have been made since. The first is the L2 write
request output (commits `bfaca17` and `e8649c1`, merged in `baf7022`), because
run 040's global route timed `l2_wr_req_ready` into lane 0's write gate
enables at -158.2 ps at SS. The queue head now goes to the pins and a refused
row is parked, so the ready reaches one flop per lane group and the release
unit's count, and a dependent store's first request comes in cycle 5 (run 044,
and the fourth review in `doc/design_review.rst`). The second is the write
path of commits `cf6f43d` and `63e0ba2`, because a dependent store reached
the L2 port in cycles 15 to 18 behind a younger store's write rows that load
deliveries had overwritten while the port refused writes (WR-6 in
`doc/design_review.rst`, run 047). A queued write row now keeps its bank from
other reads while the port takes rows, lost rows are read again together, an
older ready store takes the store pick from a younger held row, and a store
row can be drained in the cycle after its write. The third is the store pick
of commit `c1479a7`, because a dependent store reached the port in cycle 8
behind a younger store's last written row, held in the store pick register by
read responses to its bank: the younger slot no longer requested, so the
older store could not take the register. A second oldest-first picker now
compares the held slot with the requesting ones. The final revision inherits
both write path changes through its patch. The last changes before the freeze came from the clock tree runs: the
read response register lost its clock gate, the stale answer count gained a
register (runs 012 and 013), and the stepped next-row line was registered
(run 009).

## Documents

- `doc/interface.rst`: ports, registers and the behaviour seen at them
- `doc/plan.rst`: the specification of the internals, floorplan and clocking
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/revision_cost.rst`: what the final revision costs against the base, stage by stage
- `doc/verification.rst`, `doc/protocol_models.rst`, `doc/checks.rst`: what was run and what it showed
- `runs/`: one record per deciding run, and `runs/runs.csv`

## Status

Open items are listed in `signoff/pending`, each with its best figure. In
brief:

- Routing. The pin channels, their mouths and the bus band are crowded, and
  the detailed route converges slowly. Density limits at placement for the
  band's west half and the control region (run 034), delay cells for hold
  (run 039), the dispatch gate's copies and a graded edge for the west half's
  density region (run 048) took the first iteration from 136,419 violations
  (run 029) to 72,380 (run 049). Both revisions are routed to the end of the
  eighth iteration, so that both fit in one session one after the other: the
  base left 606 (324 at channel C's mouth, 157 in the bin west of channel
  B's mouth, where run 048 found its last violations over a cluster of
  six-input `OA33x2` gates of the entry table's readiness logic), the final
  revision 2,705, 2,406 of them around that bin. A cell padding for such
  gates has not been tried. A
  lower density over the channel mouths (run 043), cell padding for every
  cell and track reserves (run 039) and five global placer settings (run 041)
  made it worse or no better, and a route from the probe route's repair
  converged more slowly (run 046). No route has yet been run to the router's
  own end; twelve iterations took the base to 220 in run 048.
- Timing after routing. Run 049's sign-off run of the base misses setup by
  128.4 ps at SS (605 endpoints), the worst path from the intake's
  `new_valid` into a slot's field clock gate enable, and the L2 write data
  outputs by 93.6 ps; its global route stood at -28.8 ps. Net by net, the
  routed capacitance of every net of some length is 11 to 21 % above the
  global route's estimate (run 046), because the platform's layer values
  come from designs of lower routing density; raising the layer capacitance
  of the global route's estimate to match, so that its repair works to the
  routed figure, has not been tried.
- Repair after routing. The ECO stage's repair on the extracted wires works
  up to its router: on run 047's route it took setup at SS from -201.7 to
  -59.7 ps with the placement estimate for the changed nets, and with the
  unchanged cells locked it changed 1,111 instances (run 048). Its router,
  however, takes every wire of the design again and held 34.7 GB at 20 % of
  its first iteration, more than the route itself, so on this machine's 47 GB
  it cannot finish. The repairing ECO is therefore off by default
  (`TOU_ECO_REPAIR=0` in `flow/backend.mk`), the ECO stage is fill only, and
  timing has to be met at global route, before the detailed route.
- Hold. The tree's hold buffers are delay cells (2,576 on the base's
  netlist, 2,466 on the final revision's). Hold on the `clk` and `axi_clk`
  crossings is repaired after the global route with one corner loaded (`make
  grt-hold`), and sign-off's crossings group passes on both revisions. Run
  049's base sign-off left 136 endpoints at FF (-27.9 ps, the line buffer's
  load tags and `mx_ld_ready` into their registers) and shift-mode hold
  misses of up to 111.7 ps at SS from the AXI address inputs, which without
  a repair after routing stay open.
- The port buffers keep each output port on its own net and stop the flow
  if a net carries a port's name (commit `3ecc9ef`). Run 047's layout, made
  before that fix, merged 13 `scan_out` nets with their ports; on run 048's
  layout and on both of run 049's, sign-off's structure, equivalence,
  final-netlist bench, power and IR drop checks pass.
- The cell count is about 21,000 above the planned 48,000 at synthesis, at
  the table size that meets the throughput target (runs 005 and 014).
- The final revision (store-to-load forwarding) is built as a patch on the
  base RTL (`eco/fwd`, applied by `make fwd-sources`). Its bench
  (`eco/fwd/tb.patch`) covers exact matches and near misses, fences of every
  scope, the release race, lost rows, two loads on one store, resets and the
  enable changed at every edge, and the workload with forwarding off and on
  (1,020 rows per 1,000 cycles both, since the workload's loads never
  overlap its stores). It passes bench, coverage and mutants, and runs in CI
  with its own four-state and utilization checks. It stands at 46.42 % of
  the outline after scan replacement (run 049), 0.58 points under the limit.
  Placed in the base's frozen floorplan (`make check-frozen` holds the
  outline, pins, macros and power grid to the base's), it is placed at 49.51
  %; its global placer stops at an overflow of 0.15, below which it diverged
  without being caught (runs 038 and 044). Its setup repair at global route
  removes no buffers (`TOU_GRT_KEEP_BUFFERS=1`), since a removal in run 048
  took its first round from -347.6 to -812.0 ps at SS; without it both
  rounds gain and the global route ends at -64.3 ps at SS (run 049). Its
  clock did not come through the global route intact: the register spread at
  SS grew from 58.6 ps after the tree to 176.3 ps, 216 port registers lie
  over 55.6 ps from the mean, and hold misses by 81.6 ps at SS on the
  macros' read data into bank 2's read registers, behind leaf nets of the
  tree that come out far slower than after the tree. The cause has not been
  established (run 049). It was routed after the base, since the two routes
  cannot run side by side in this machine's memory (39.8 GB at its peak).
  Its route left 2,705 violations after eight iterations, and its sign-off
  run misses setup by 207.7 ps at SS and hold by 76.9 ps at SS.
- A dependent store reaches the L2 port within the specification's 7 cycles
  in every review round, which run at the end of `+test=latency`: behind a
  younger store's write rows lost while the port refused writes in cycle 5
  to 7 (WR-6, 13 rounds) and 6 (CR-1), behind a held younger pick in cycle 5
  (CR-2, three rounds), and behind four or five read responses to bank 0 in cycles 6 and 7
  (CR-3). Six such responses in a row, in cycles -2 to 3, put it in cycle 8.
  A response cannot wait, so no bound holds for an unbroken run of them. That
  round is the one listed miss, run by `make check-review-latency` (Balmhorn-TOU
  verification, *Listed misses*).
- DRC. Sign-off's DRC runs the flow's deck on 102 of the die's 10 um
  windows, and the deck drops every M1 to M3 spacing marker that touches an
  edge of another length class, so a gap of 14 nm beside a 30 nm edge passes
  it. `make check-drc-final` runs the deck's rules from M2 up over the whole
  die and measures every metal gap against the layer's smallest spacing
  (Balmhorn-TOU project checks, *Whole-die DRC*). On the base's layout (run
  051, 18 minutes) it fails with 201,948 markers of 28 rules: 24 M3, 15 M2,
  10 M4 and one M5 and M6 markers of gaps under the smallest spacing, the
  `V6.S.1-2-3` and `M6.S.2` faults at (262.4, 96.8) um, and tens of
  thousands of M2 via enclosure, corner spacing, V6 and V7 width markers.
  It fails on any marker outside four rules that the flow's own `gcd` design
  breaks, which it counts, so `make signoff` now ends with a failing status.
  On the final revision's layout (rebuilt in run 052, with run 049's
  `6_final.v` and `6_final.odb` byte for byte; 30 minutes beside other
  runs) it fails with 217,161 markers of 34 rules: 148 M3, 84 M2, 57 M4, 13 M5, 4 M6 and
  2 M7 markers of gaps under the smallest spacing, among them the two M2
  and five M3 places found in that layout, `M4.W.5` at (159.756, 70.380)
  um, and the same kinds of via enclosure, corner spacing, V6 and V7 width
  markers as on the base. Sign-off's DRC, run again on both layouts with
  sign-off 1.6d (run 052), still reads 102 of the die's 507 windows.
- The whole sign-off run has been made on the quick-pass layout of run 023,
  on run 047's layout, whose merged `scan_out` nets failed structure,
  equivalence and the final-netlist bench, on run 048's, and on both
  revisions of run 049, the last time by one `make signoff` (run 050). It
  passes every group of the base but routing, DRC, LVS, slack and
  electrical (slew): `SIGNOFF OPEN tou-base (not signed off): 24 passed`.
  The final revision passes the same number of groups, the frozen floorplan
  among them, and its routing, DRC, LVS, slack, clocks and electrical
  misses are listed in `signoff/pending`: `SIGNOFF OPEN tou-fwd (not signed
  off): 24 passed`. Run 049's sign-off runs, made with `--record`, wrote
  the figures to `runs/signoff.csv`; run 050's record groups compared them
  and found them unchanged.
