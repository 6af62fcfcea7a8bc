# spearmint-fpi

spearmint-fpi is the fingerprint index cache that the 64 dedupe streams of the chip share. Chunking
engines probe it for a sampled fingerprint or insert one, on two 112-bit request lanes, and get
48-bit responses back. Eight cache slices, each holding 256 buckets of the DRAM index table in five
SRAM macros, sit in two columns around a spine that distributes requests, holds inserts to buckets
in transit, merges responses and talks to the chip fabric over the memory link. It is built in ASAP7
at 900 MHz as two levels: the hardened slice `fpi_slice`, placed eight times, and the top `fpi_top`.

<img src="doc/images/fpi_top_clocks.png" width="300" alt="fpi_top of the closure pass: the eight slice outlines in two columns, the spine strip between them with its clock nets, and the H-tree trunk down its middle">

*fpi_top in top layout 2 of the closure pass, which release 1.0 rebuilt unchanged: the eight slice
outlines, the spine's clock nets and the H-tree's trunk down the strip (the flow's final clock view,
written by its final report).*

<img src="doc/images/fpi_top_eco_clear.png" width="300" alt="fpi_top as signed off, after its ECO, supply feeds, flat hold swaps and wire edit: the power grid's M8 and M9 straps over the whole die, the spine strip down the middle and the token spans at the north and south edges">

*fpi_top as signed off: its ECO with the supply feeds, the flat hold swaps, and the clean-up with
the wire edit (variant eco_clear). The grid's M8 and M9 straps cover the die; the spine strip runs
down the middle (the flow's final picture of all layers, written by the clean-up stage's final
report and scaled with ImageMagick).*

<img src="doc/images/fpi_slice_eco5.png" width="300" alt="fpi_slice of the fifth ECO round: the macros along the top and the left, the logic below them and its pins on the spine edge at the right">

*fpi_slice of the fifth ECO round, the signed-off layout: the macros along the top and the left,
the logic and its routing below them, and the port pins on the spine edge at the right (the flow's
final picture of all layers, written by the round's final report and scaled to 900 pixels with
ImageMagick).*

## Targets and measured figures

**Both levels are signed off.** `signoff run signoff/fpi_slice.toml --record` on the slice of the
fifth ECO round gave SIGNOFF PASS with 29 checks passed and the rest not applicable (record
`runs/slice_eco3.rst`). `signoff run signoff/fpi_top.toml --record` on the top's ECO with the supply
feeds, the flat hold swaps and the wire edit of its spine net (variant `eco_clear`, built by
`make top-eco-clear`) gave SIGNOFF PASS with 29 checks passed and the rest not applicable (record
`runs/top_eco.rst`). Both runs wrote their figures to `runs/signoff.csv`. The project's own scripts
still fail on register skew and on the slice port budgets (below).

One `make signoff` from a clean checkout of commit 4487236 (record `runs/closure_checkout.rst`, 4 h
48 min) built both levels from the RTL through every ECO stage and gave SIGNOFF PASS at both. Its
figures lines equal the recorded rows, the top's final database is byte for byte the one that the
recorded run read, and every script log is the same line for line. Later commits change no stage
input.

Release 1.0 is commit 76bd4ea. Its figures come from one `make signoff` from a clean checkout of
that commit (record `runs/release_1_0.rst`), which built both levels from the RTL, ran `signoff run`
on each and then the project's own scripts. They equal, figure for figure, those of the closure pass
on commit d64e4ac (`runs/closure.rst`), whose stages the release rebuilt from scratch. The column
"now" gives the slice's figures from its fifth ECO round (its recorded sign-off run and the runs
named in `runs/slice_eco3.rst`), and the top's from the recorded sign-off of its ECO with the supply
feeds, the flat hold swaps and the wire edit (`make top-eco-clear`) and `make flat-timing`,
`make clock-figures`, `make budget-check`, `make cell-mix` and `make scan-shift` on it (record
`runs/top_eco.rst`). The clean-checkout run of 4487236 gave every figure of that column again.

| target | specification | release 1.0 (76bd4ea) | now | run |
| --- | --- | --- | --- | --- |
| accepted requests per cycle, 90% hits, 100-cycle memory | at least 1.9 | 1.976; 1.871 with hits on the last 32 misses (not met) | unchanged (RTL unchanged) | bench check of sign-off (`workload`), `make sim` (`workload_recent`, seed 10) |
| hit latency, handshake to handshake | at most 9 cycles | 9 | 9 | bench `uncontended` |
| clk at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns, slack >= 0 | slice -16.4 ps (1 endpoint); top -118.7 ps (225 endpoints, one response path); flat -122.8 ps (the same path) | slice +9.6 ps (met); top +8.0 ps (met; the response path +145.6 ps at TT); flat met, worst +6.2 ps inside the slices | sign-off of both levels, `make flat-timing` |
| hold at FF, every level and boundary | met | slice -28.6 ps (token inputs), -66.3 ps in shift (scan_en); top -17.4 ps (token port into u_slice_e0); flat spine to slice -19.7 ps | slice +2.6 ps in both modes (met); top +3.9 ps at FF, +1.6 ps in shift (met); flat met in both modes at SS and FF, worst +0.2 ps inside the slices and +1.9 ps at scan_out[33] in shift | as above |
| slice port budgets, all eight placements | met | 698 failures at SS, 877 at FF | 697 at SS, 1,565 at FF (the token inputs now count on the sender's guarantee, which the check's terms do not carry) | `make budget-check` |
| SLVT share of cells | at most 28% | 11.47% assembled (slice 13.00%, top 8.55%) | 11.55% (slice 12.95%, top 8.87%) | `make cell-mix` |
| hold buffers | under 10% of cell area, each level | 7.62% assembled (slice 7.49%, top 7.86%) | 8.06% (slice 8.12%, top 7.94%) | `make cell-mix` |
| insertion delay, skew, tap spread at SS | 595 ps, 100 ps, 20 ps | 641.2 ps, 204.8 ps, 18.4 ps (met) | 590.6 ps (met), 151.4 ps, 18.3 ps (met) | `make clock-figures` |
| port skew, clock pin slew | 5% of the period, 60 ps at TT | met at every corner | met (slice clock pin slew 54.9 ps at TT) | sign-off, clocks |
| global route overflow, router markers | none | slice 0 and 0, top 0 and 0 | slice 0 markers after each round's route in place; top 0 markers after its ECO's route, and none in sign-off's routing check after the wire edit | flow logs, sign-off |
| DRC | no class beyond a stock block's | slice none in 36 of 108 windows; top none in 230 of 1,147 windows (sampled by the deck) | slice passed (36 of 108 windows); top passed (0 markers beyond a stock block's) | sign-off |
| static IR drop | slice 1%, top 2% | slice 0.74%, top 4.54% VDD and 3.72% VSS (band rows) | slice 0.76%; top 1.73% VDD and 1.56% VSS (met) | sign-off |
| scan shift through every chain | all 36 pass | 36 of 36 (39,958 flops, through the test_mode gates) | 36 of 36 (39,958 flops) | `make scan-shift` |
| slice cells | about 12,500 after synthesis, at most 25,000 | 12,532 after synthesis, 16,094 placed | 12,532 after synthesis, 16,347 placed; top 68,096 placed | ORFS synthesis, sign-off |
| top cells after synthesis, slice instances included | about 54,000, at most 95,000 | 54,051 | 54,051 | ORFS synthesis of the top |
| cells in all, routed | about 208,000 (first estimate) | 196,634 | 198,872 | `make cell-mix` |
| slice outline | 119.664 x 86.4 um, at most 10,339 um2 | 10,339 um2, 57.4% of the core | 10,339 um2, 57.6% of the core | sign-off goals |
| die | at most 112,846 um2 | 307.314 x 367.2 um, 112,846 um2 | unchanged | sign-off goals |

## Closed and open

**Both levels are signed off** (SIGNOFF PASS with their records). The project's own scripts fail on
register skew and on the slice port budgets. The RTL is frozen, and later
changes need a reason from a report, a review finding or a failing test; the fill row registers and
the test_mode gates on the slices' scan ports are the two that the routed pass of 590fa7f gave.

Closed in the closure pass, each by the run that the table names:

- the fill bus to the northern slices (flat -161.3 ps before, no miss now) and the slices' scan
  paths in func (-127.3 ps before), by the fill row registers, the test_mode gates and scan_en held
  low in the top's func sign-off; shift times scan_en as data against the tester's protocol, which
  the bench checks at both clocks
- the tap spread (18.4 ps), the top's port skew and clock pin slew, by the legal H-tree rule and the
  spine's leaf balancing
- the slice's pin channels (9.956 um) and its M4 markers (0 router and 0 DRC markers)
- hold cells under 10% of cell area at each level and assembled
- the top's DRC markers of the H-tree and the stacks' M6 pads (847 before, none in the 230 windows that
  the deck ran), by the 0.16 um H-tree rule and six-row stacks
- the top's IR drop from 10.3% to 4.54%, by straps over the die-edge bands (still over its 2% share)

Passed in the release run: the top's 25 checks besides slack, electrical, IR, levels and record,
among them equivalence, RTL, LVS, routing, grid, crossings, constraints, exceptions, SDC, clocks,
power, placement, gate simulation, DRC on the windows that the deck sampled, design, bench, coverage
and mutants; the slice's 27 checks besides slack, electrical and record, among them DRC, LVS, IR,
frozen, equivalence, gate simulation and mutants; `make cell-mix`; `make scan-shift` through all 36 chains of both final netlists (39,958 flops); and
`make views`, which wrote all 27 views and their manifest. `make sim-scan-protocol`, `make check-floorplan` and
`make check-floorplan-top` pass in CI.

The mutant runs pass their bars but leave survivors. Two that the release left have tests now: 25
(the tracker's same-set memory) fails the directed run `directed_miss`, which replays an early miss
while a later miss of another set still waits for its fill, and 12 (one token bit inverted at the
token stage's register) fails the slice's own token bench (`tests/fpi_slice_token_tb.sv`), since in
the top's bench the four slices of a column invert the bit four times. That bench is an extra bench,
which sign-off does not count at a release. Still alive at the slice: 11 (a clock gate's test enable
stuck at 0, seen only with test_mode high, where the RTL has no scan chain and the specification
defines no function), 16 and 103 (the compare's wait on older entries) and 98 (the miss's pending
tag), which by our reading of the RTL each cover the other, so that no port shows either alone (25
seeds of `random_backpressure` and the new directed runs passed with each of the three), and 95
(the write queue's `last_valid` reset, which by the same reading every cycle reloads before it is
read). At the top: 17, the fault of 11 in
a slice copy. They are listed with the open items below.

Closed since the release, by the runs that the table's column "now" names:

- every timing and electrical miss of the slice (setup -16.4 ps, hold -28.6 ps at FF and -66.3 ps
  in shift, 6 slew pins), by token hold budgets that count on the sender's guarantee (tok_out
  changes no sooner than 60 ps after the slice's mean clock arrival, so tok_in may change 20 ps
  after it) and four more ECO rounds on sign-off's own extraction of the round before, each routed
  in place (records `runs/slice_eco2.rst` and `runs/slice_eco3.rst`); slice sign-off gives SIGNOFF
  PASS with its record in `runs/signoff.csv`
- the top's levels check, which now finds a passing run of the slice; the top's sign-off passes 26
  checks and stays open on slack, electrical, IR and record
- in flat timing, each slice copy's own misses (setup -19.1 ps, hold -25.9 ps at FF before), and
  the spine-to-slice hold at FF from -19.7 to -4.8 ps

- the top's setup (-118.7 ps), hold at FF (-17.6 ps), 5 slew pins and the 32 scan outputs without a
  buffer, by its ECO stage (`make top-eco`): sizing, long-wire buffers, clock delay buffers on the
  early response registers, scan-output buffers and 126 delay cells, routed in place once the two
  pins where earlier tries stopped had their nets routed again from the start (record
  `runs/top_eco.rst`)
- the top's IR drop from 4.53% and 3.72% to 1.73% and 1.56%, by supply feeds to the slices' pin
  centres, the bands' straps and the token spans' rails (`flow/top/pdn_feeds.tcl`, applied by the
  ECO stage before its route; trials in `runs/top_ir_trials.rst`) and a clean-up stage that takes
  out bars of one rail within 0.05 um of the other's (`make top-eco-clear`)
- in flat timing, the top's response path (-124.0 ps before) and the token ports' hold at FF
  (-8.9 ps before)
- the router marker on M7 that the top's ECO route left between the H-tree's spine net and its
  trunk, by a wire edit that gives the spine net the base layout's route for that step
  (`flow/top/eco_wire_edits.txt`, applied by `make top-eco-clear`); the top's sign-off then gave
  SIGNOFF PASS
- flat hold at SS from u_slice_e0 into the memory unit (-13.0 ps), at FF from the spine into
  u_slice_e0 (-4.4 ps) and at scan_out[33] in shift (-2.9 ps), and the clock insertion (640.3 ps
  against 595 ps), by threshold swaps that keep every wire (`make top-eco-flat`,
  `flow/top/flat_hold_edits.txt`): the gated tree of the latest memory row and the H-tree leaf
  ahead of it in SLVT, and three launching registers and the scan output's inverter and buffer in
  RVT, each chosen on flat what-if runs (record `runs/top_eco.rst`)

Open, each with its figure and cause in `signoff/pending`:

| pending rows | item | figure now |
| --- | --- | --- |
| `sim-workload_recent` | throughput with hits on the 32 buckets that missed last | 1.871 at seed 10 |
| (none: mutants pass their bars) | surviving mutants 11, 16, 95, 98 and 103 at the slice, 17 at the top | 6 without a killing test (12 and 25 have one since the release) |
| `clock-skew` | register skew, set by the latest memory row's gated words (561.8 to 590.6 ps, 160 ps or more after their row gate), the spine's other leaves, which span 439.2 to 566.1 ps, and at FF the spine's registers ahead of the slices', since its branches were balanced at SS only (`make clock-leaves`, record `runs/top_eco.rst`). Tried: the spine's leaves balanced to the slices' mean in the closure pass (204.8 ps), clock delay on early capturing leaves in the top's ECO (201.1 ps), the latest row's tree in SLVT (151.4 ps); next: a new tree for the spine, balanced to the slices' registers at SS and FF, with each row gate's tree built to it, and a route | 151.4 ps at SS, 137.4 ps at FF |
| `budget-check-func-SS`, `budget-check-func-FF` | slice port budgets in all eight placements: the check counts each path from its launching register's own clock with 50 ps of clock terms, against the 40 ps that the constraints share between the ends. Tried: the budget table of the closure pass (698 and 877), token budgets on the sender's guarantee with four slice ECO rounds (1,609 at FF), the top's ECO (697 and 1,565); next: one budget set from the final tree and a slice built again from placement | 697 and 1,565 failures |

## Building and testing

The project needs the tools of this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 kit with its fakeram macros, and the
`signoff` command, which is the project's sign-off. Only a run that ends in SIGNOFF PASS at every
level is signed off. `make model` also needs rumur (Debian package).

| command | what it does |
| --- | --- |
| `make test` | what CI runs: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through placement, `signoff run --early` at both levels, the top's synthesis, the floorplan and scan target check, the four-state simulation, the scan enable protocol run and the self-test of the project's sign-off scripts and of the wire edit |
| `make sim` | the twelve testbench runs on the RTL, then `workload` at seeds 13 to 15, `workload_recent` at seeds 10 and 13 to 15, and `scan_enable` |
| `make sim-scan-protocol` | the test `scan_enable` with the tester's scan enable protocol, and a run that breaks it, which the bench's check must fail |
| `make model` | the Murphi models of the protocol and the slice pipeline (outside CI) |
| `make slice`, `make slice-abstract` | the slice to GDS through five ECO rounds on its routed database (`make slice-eco` to `make slice-eco5`, each after the first on sign-off's extraction of the round before), and its LEF, Liberty views and mean clock insertion |
| `make top` | the top to GDS, timed from its tree on against the routed slice's views from before the ECO (`TOP_VIEWS_FROM=route`; `final` waits for the ECO's views, `cts` takes the slice's tree-stage views) |
| `make signoff` | both levels to GDS, `signoff run` on each, the project's scripts and `make views`; the slice's sign-off runs beside the top's layout, and the scripts beside the top's sign-off, on sign-off's own export and extraction of the same layout (`signoff run --only parasitics` into `build/signoff/fpi_top_extract`, on the final top layout of ea8a84a its netlist and SPEF files equalled the full run's but for the SPEF's date line) |
| `make top-ir-trial` | the routed top's power grid built again with other strap widths or feed points, and sign-off's drop analysis on it (record `runs/top_ir_trials.rst`) |
| `make top-eco`, `make top-eco-flat`, `make top-eco-clear` | the ECO on the routed top, on sign-off's own extraction of it: sizing, long-wire buffers, clock delay on early capturing leaves, buffers at the scan outputs, delay cells for hold and the supply feeds, routed in place; then the threshold swaps for flat hold, and the feeds' clean-up with the wire edits, whose result sign-off reads (record `runs/top_eco.rst`) |
| `make top-pdn-count` | the signal nets that the supply feeds would come within clearance of on the base layout, counted |
| `make signoff-scripts` | the project's own checks on the routed levels: flat timing with each slice copy's parasitics, clock insertion, skew and tap spread, the slice port budgets in all eight placements, SLVT share and hold-cell area, and a scan shift through all 36 chains |
| `make clock-leaves` | a report, not a check: the top's registers on `clk` by leaf driver, with their earliest and latest arrival at SS and FF, for reading register skew |
| `make views` | the hand-off views of both levels (below) |

Stages rerun when the content of their inputs changes. `build/` holds every result and can be
rebuilt from the committed files.

## Hand-off views

`make views` writes the views that chip integration needs into `build/handoff` (set `HANDOFF=` for
another folder), from the layouts that the sign-off configurations name and from the sign-off runs
under `build/signoff`. `make signoff` runs it last. The target fails, naming the file, when an input
is missing or empty, and when any view is missing at the end.

| files | content |
| --- | --- |
| `fpi_slice.gds`, `fpi_top.gds` | layouts of both levels (the slice after its fifth ECO round) |
| `fpi_slice.lef` | abstract of the slice |
| `fpi_slice_{func,shift}_{SS,TT,FF}.lib` | timing models of the slice, one openroad session each with one corner loaded, without driving cells |
| `fpi_slice_{func,shift}_{SS,TT,FF}.clock` | the slice's mean register clock arrival for each view |
| `fpi_slice.v`, `fpi_top.v` | routed netlists |
| `fpi_{slice,top}_{SS,TT,FF}.spef` | sign-off parasitics of both levels |
| `fpi_{slice,top}_{func,shift}.sdc` | constraints of both levels, each starting with its mode setting |
| `MANIFEST.txt` | the commit (`-dirty` if the checkout had changes), then the sha256 and size of every file |

The slice's layout is signed off; the top's is not (see `signoff/pending`). `doc/integration.rst` gives the pin map,
clocks, resets, power, scan, the H-tree and the open items that integration must know.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and ordering outcomes
- `doc/design_review.rst`: the review table
- `doc/protocol_model.rst`: the model-checking note
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the table of runs

## Release

Release 1.0 is commit 76bd4ea (tag `release-1.0`), the commit of the `make signoff` run of a
clean checkout recorded in `runs/release_1_0.rst`. It is **not signed off**: sign-off gives SIGNOFF
OPEN at both levels, with every failing check on the pending list, and the project's scripts fail
where `signoff/pending` says. The misses left after the closure pass stay listed with their best
figure and cause; the table above gives the release's figures.

The commits after it add four ECO rounds to the slice, whose fifth round the views, the top's final
stage and sign-off now read, and the top's ECO as a stage of its own, which nothing reads yet. The
ECO script's new steps are off unless a stage sets them, and the flow's mode and the first two
rounds keep the earlier token budgets, so the release's stages give the same layouts from these
commits; each later round ran through its make target on the results of the one before, but no
clean rebuild of a later commit has run to show the whole chain.
