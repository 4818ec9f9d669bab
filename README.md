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

![Routed layout of run 048: the control region at the west end, the sixteen macros in mirrored pairs with their four pin channels, the bus band along the north edge](runs/tou_routed_048.png)

**Neither revision is signed off.** The base revision goes through every
stage to GDS. Its last layout (run 048) left 220 routing violations after
twelve route iterations, and its sign-off run missed setup by 213.1 ps at
SS, hold by 26.2 ps at FF and by 117.6 ps in shift mode, the slew limit on
1,023 pins, and DRC and LVS (29 shorts); structure, equivalence with the RTL
and the synthesized netlist, the final netlist's bench, power and IR drop
(1.65 % on VDD, 1.50 % on VSS) pass. Timing can only be repaired before the
detailed route, since the ECO's router does not fit in the machine's memory
on this design (run 048). The final revision passes its bench, coverage and
mutants, fits the 47 % utilization limit (46.58 %) and has been placed,
clocked and globally routed in the base's frozen floorplan, where its last
global route misses setup by 388.7 ps at SS (run 048; 70.7 ps in run 047);
it has not been routed. Open items are listed in `signoff/pending` and under
Status below. The figures come from commits `7916ce1` to `1912a55` (runs 033
to 048), each named with its run.

## Targets and results

| Target (specification) | Base revision | Final revision | Source |
|---|---|---|---|
| Core clock 900 MHz (1,111 ps) at SS, 0.63 V, 100 C | sign-off of run 048 after twelve route iterations, no ECO repair: setup -213.1 ps at SS (482 endpoints, TNS -18.65 ns; worst from the line buffer's `load_entry_row[4]` into lane 1's load data), L2 write data outputs -119.5 ps at SS, hold -16.3 ps at SS and -26.2 ps at FF (141 endpoints), shift-mode hold -117.6 ps at SS on AXI inputs. Global route, one corner at a time: -118.7 ps at SS (TNS -1.36 ns), +100.1 ps at FF | global route, one corner at a time: setup -388.7 ps at SS (TNS -45.2 ns) and -247.5 ps at FF, after two setup repair rounds that each ended worse than they began (run 048; -70.7 ps at SS in run 047) | runs 047 and 048 |
| AXI4-Lite at 450 MHz, divided and synchronous | generated clock on the gate output, timed with `clk`; hold on the `clk` and `axi_clk` crossings repaired with one corner loaded (+10.7 ps at FF, +41.6 ps at SS at global route); sign-off's crossings group passes | the same (+10.3 and +46.8 ps) | `constraints/tou_func.sdc`, `make grt-hold`, run 048 |
| Scan shift at 100 MHz, 16 chains | 16 chains of 770 to 771 flops stitched by clock group; shift simulation passes on the final netlist (12,326 flops, 2,529 shifts) | stitched by the same scripts; not simulated | `make check-scan`, `make final-checks`, run 048 |
| One 64-byte row per cycle | 1,020 rows per 1,000 cycles | 1,020 with forwarding off and on | bench `+test=workload` |
| Hidden L2 round trip of about 350 cycles at 24 entries | 350 cycles | 350 cycles | bench `+test=workload` |
| Dependent load request within 5 cycles, store within 7 | 4 and 5 cycles under the interface's conditions; 5 to 7 in every review round of contention; 8 behind six read responses in a row to one bank, the one listed miss | as the base with forwarding off | bench `+test=latency`, `make check-review-latency` |
| Entries 16 to 32, about 48,000 cells as placed | 24 entries: 69,595 cells at synthesis | 74,620 cells at synthesis | `make synth`, `make fwd-synth`, run 047 |
| Utilization 43 % of core minus macros (base netlist) | 43.79 % after scan replacement | 46.58 % after scan replacement, within the 47 % of the final drop; 49.71 % as placed | `make check-util`, `make check-util-fwd`, runs 047 and 048 |
| Outline about three times as wide as deep | 384.048 x 125.28 um core in a 50,332.5 um2 die (3.07) | the same, held by `make check-frozen` | `flow/scripts/outline.tcl`, runs 019 and 038 |
| SLVT at most 35 % of cells | 8.8 % (7,444 of 84,546 cells) on the final netlist | not measured | `make final-checks`, run 048 |
| Macro clock at least 60 ps ahead of the register mean at FF | 71.8 to 83.7 ps at global route | 64.8 to 87.6 ps at global route (run 047) | runs 047 and 048 |
| Port registers within 55.6 ps of the register mean | none of 4,724 over at global route, worst 45.8 ps at SS; register deviation 11.8 ps at SS and 8.7 ps at FF; sign-off's clocks group passes on the routed clock | none of 4,722 over at global route, worst 42.6 ps at SS | runs 047 and 048 |
| Signals on M1 to M7, M8 and M9 for power | global route with no overflow after 20 extra iterations; detailed route 220 violations after twelve iterations (1 h 50 min on twelve threads), 141 of them at channel C's mouth and 40 west of channel B's | global route with eight gcells over capacity after 30 extra iterations; not routed | run 048 |
| Static IR drop 3 % per rail with 2.5 mW a macro | 1.65 % on VDD and 1.50 % on VSS at SS, fed at the bump sites; 111.24 mW at SS in the workload | not measured | sign-off, run 048 |
| Setup and hold in both modes at SS and FF, DRC, LVS | sign-off of run 048: DRC 10 rules over on the windows drawn and 25 database wires missing from the GDS, LVS 29 shorts, 1,023 pins over the slew limit at SS; structure, equivalence with the RTL and the synthesized netlist, the final netlist's bench, clocks and crossings pass | not run | sign-off, run 048 |
| Coverage 90 % of lines and branches | 100 % of 692 lines and 232 branches | 100 % of 732 lines and 242 branches | `make bench`, `make fwd-bench` (commit `c1479a7`) |
| Mutants 85 % and 70 % caught | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | as above |

## Using it

The project needs these tools on the path: the sign-off command `signoff`,
which is the project's sign-off and judges every check it names, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`, default
`/opt/orfs/flow`), Verilator, Icarus Verilog, and `rumur` for the protocol
models (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both revisions, the flow of both revisions through placement, the floorplan checks, early sign-off and the own checks of both revisions with their failing inputs |
| `make bench` | `signoff run signoff/tou.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, scan replacement and stitching, placement; each stage is redone only when its inputs' content changes |
| `make cts`, `make grt`, `make grt-hold`, `make route`, `make eco`, `make final` | clock tree, global route, hold on the `clk` and `axi_clk` crossings with one corner loaded, the detailed route (to the end of its eighth iteration by default, `TOU_DRT_END_ITERATION=7`; empty for the router's own end), the ECO on the routed database (fill only by default; with `TOU_ECO_REPAIR=1` it repairs the crossings, slew, setup and hold on the extracted wires and routes again, which does not fit in 47 GB on this design), and the final database with its GDS |
| `make probe`, `make grt-repair` | a probe route of two iterations for the routed parasitics and the repair of the global route with them; the full route starts from that repair only with `TOU_PROBE_REPAIR=1` |
| `make signoff` | everything to GDS, then the whole `signoff run`, the own checks on the final database and netlist, and the final revision's placed checks |
| `make fwd-checks`, `make fwd-checks-fail` | the four-state checks (RTL, synthesized and placed netlists) and the utilization check on the final revision, and their failing inputs |
| `make views` | the hand-off views: GDS, netlist, parasitics, constraints, abstract LEF and timing models at SS and FF |
| `make checks`, `make checks-fail` | four-state, scan shift, Vt mix, utilization and review latency checks, and each on its bad input |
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
block is flat, so there is no flat-timing script for a hierarchy. Run 048's
layout is rebuilt by `make final NUM_CORES=12 TOU_DRT_END_ITERATION=11` at
commit `1912a55` (synthesis to the global route ran on eight threads, the
route on twelve; the content stamps do not record the thread count), and
`flow/scripts/density_map.tcl` prints the bus band's cell density by bin
from a placed database.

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
  (run 039) and the dispatch gate's copies took the first iteration from
  136,419 violations (run 029) to about 76,000. Runs 042 to 047 left most of
  their last violations in one 20 by 10 um window west of channel B's mouth,
  where the edge of the west half's density region piled cells up; a third
  region grades that edge (run 048), and the route then left 220 violations
  after twelve iterations (1,065 after ten in run 047), 40 of them there and
  141 at channel C's mouth. What remains west of channel B sits over a
  cluster of six-input `OA33x2` gates of the entry table's readiness logic;
  a cell padding for such gates has not been tried. A lower density over the
  channel mouths (run 043), cell padding for every cell and track reserves
  (run 039) and five global placer settings (run 041) made it worse or no
  better, and a route from the probe route's repair converged more slowly
  (run 046). No route has yet been run to the router's own end.
- Timing after routing. Run 048's sign-off run missed setup by 213.1 ps at SS
  (482 endpoints), the worst path an outlier from the line buffer's
  `load_entry_row[4]` register into lane 1's load data that the global route
  already gave at -118.7 ps, and the L2 write data outputs by 119.5 ps. The
  global route's total negative slack fell from -17.4 ns (run 047) to
  -1.36 ns with the graded band edge, so the intake's `new_load` paths into
  the dependency matrix no longer lead. Net by net, the routed capacitance
  of every net of some length is 11 to 21 % above the global route's
  estimate (run 046), because the platform's layer values come from designs
  of lower routing density; raising the layer capacitance of the global
  route's estimate to match, so that its repair works to the routed figure,
  has not been tried.
- Repair after routing. The ECO stage's repair on the extracted wires works
  up to its router: on run 047's route it took setup at SS from -201.7 to
  -59.7 ps with the placement estimate for the changed nets, and with the
  unchanged cells locked it changed 1,111 instances (run 048). Its router,
  however, takes every wire of the design again and held 34.7 GB at 20 % of
  its first iteration, more than the route itself, so on this machine's 47 GB
  it cannot finish. The repairing ECO is therefore off by default
  (`TOU_ECO_REPAIR=0` in `flow/backend.mk`), the ECO stage is fill only, and
  timing has to be met at global route, before the detailed route.
- Hold. The tree's hold buffers are delay cells (2,586 on the current
  netlist). Hold on the `clk` and `axi_clk` crossings is repaired after the
  global route with one corner loaded (`make grt-hold`), and sign-off's
  crossings group passes. Run 048's sign-off left 141 endpoints at FF
  (-26.2 ps, the L2 acknowledgment tag and read response inputs into
  their registers, and scan inputs) and shift-mode hold misses of up to 117.6 ps at SS from the AXI
  address inputs, which without a repair after routing stay open.
- The port buffers keep each output port on its own net and stop the flow
  if a net carries a port's name (commit `3ecc9ef`). Run 047's layout, made
  before that fix, merged 13 `scan_out` nets with their ports; on run 048's
  layout sign-off's structure, equivalence, final-netlist bench, power and IR
  drop checks pass.
- The cell count is about 21,000 above the planned 48,000 at synthesis, at
  the table size that meets the throughput target (runs 005 and 014).
- The final revision (store-to-load forwarding) is built as a patch on the
  base RTL (`eco/fwd`, applied by `make fwd-sources`). Its bench
  (`eco/fwd/tb.patch`) covers exact matches and near misses, fences of
  every scope, the release race, lost rows, two loads on one store, resets
  and the enable changed at every edge, and the workload with forwarding off
  and on (1,020 rows per 1,000 cycles both, since the workload's loads never
  overlap its stores). It passes bench, coverage and mutants, and runs in
  CI with its own four-state and utilization checks. It stands at 46.58 % of
  the outline after scan replacement (run 047), 0.42 points under the limit.
  Placed in the base's frozen floorplan (`make check-frozen` holds the
  outline, pins, macros and power grid to the base's), it is placed at
  49.71 % (run 048); its global placer stops at an overflow of 0.15, below which it
  diverged without being caught (runs 038 and 044). It has been taken to
  global route (runs 047 and 048) and not routed, since its route and the
  base's cannot run side by side in this machine's memory (38.3 GB at the
  peak of one). With the graded band edge (run 048) both of its global
  route's setup repair rounds ended worse than they began, and it stands at
  -388.7 ps at SS and -247.5 ps at FF, against -70.7 ps and +80.6 ps in run
  047; whether the edge or the repair is the cause has not been separated,
  and the base lost nothing with the same edge.
- A dependent store reaches the L2 port within the specification's 7 cycles
  in every review round, which run at the end of `+test=latency`: behind a
  younger store's write rows lost while the port refused writes in cycle 5
  to 7 (WR-6, 13 rounds) and 6 (CR-1), behind a held younger pick in cycle 5
  (CR-2, three rounds), and behind four or five read responses to bank 0 in cycles 6 and 7
  (CR-3). Six such responses in a row, in cycles -2 to 3, put it in cycle 8.
  A response cannot wait, so no bound holds for an unbroken run of them. That
  round is the one listed miss, run by `make check-review-latency` (Balmhorn-TOU
  verification, *Listed misses*).
- The whole sign-off run has been made three times: on the quick-pass
  layout of run 023, on run 047's layout, whose merged `scan_out` nets
  failed structure, equivalence and the final-netlist bench, and on run
  048's layout, which passes every group but routing, DRC, LVS, slack and
  electrical (slew): `SIGNOFF OPEN tou-base (not signed off): 23 passed`, in
  the run with `--record` that wrote its figures to `runs/signoff.csv`.
