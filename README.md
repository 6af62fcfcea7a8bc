# spearmint-fpi

spearmint-fpi is the fingerprint index cache that the 64 dedupe streams of the chip share. Chunking
engines probe it for a sampled fingerprint or insert one, on two 112-bit request lanes, and get
48-bit responses back. Eight cache slices, each holding 256 buckets of the DRAM index table in five
SRAM macros, sit in two columns around a spine that distributes requests, holds inserts to buckets
in transit, merges responses and talks to the chip fabric over the memory link. It is built in ASAP7
at 900 MHz as two levels: the hardened slice `fpi_slice`, placed eight times, and the top `fpi_top`.

Release 1.1 gives SIGNOFF PASS at fpi_slice and fpi_top from a clean checkout, but two of the
project's own scripts fail (register skew and the slice port budgets), so the design is not signed
off. The main branch carries the rework of release 1.2: a new clock plan (specification, Clock tree),
one set of slice port budgets with the clock terms derived once, the supply feeds in the top's
floorplan grid, a second reset register stage to each slice and a flush walk that starts only while
the slice is idle. It also lets a lane go on beside the other lane's request to the same slice
when that request writes no queue, routes the H-tree on M6 and M7 alone and keeps the supply feeds'
V7 cuts clear of pdngen's stacks. Its slice is rebuilt and gives SIGNOFF PASS. Its top (commit
e36986d) is routed with 0 markers, and its ECO stage now swaps cells to their SLVT twins in place.
After the ECO the top meets setup, hold and the clock checks in sign-off, which still fails on two
pins' slew and five M6 spacings beside the H-tree (below). The ECO stage has been changed for both
and has not run since. The design of the main branch is not signed off, and the table therefore
still gives release 1.1's figures.

<img src="doc/images/fpi_top_release.png" width="460" alt="fpi_top as released: eight slice outlines in two columns, the spine's cells and clock nets between them, the H-tree in white down the spine to each row of slices, and coloured bars over the pin spans on the die edges and the slices' edges">

*fpi_top as released, drawn by `make top-picture` from the layout that sign-off reads: the slice
outlines, the spine's cells and clock nets, and the H-tree (white) from the clock port at the south
edge to the slices' clock pins. Bars mark the pin spans: requests, responses and the slices' spine
edges in blue, the token buses in orange, the memory link in green, and APB, clock, reset and scan
in magenta.*

## Targets and measured figures

| target | specification | measured | run | commit |
| --- | --- | --- | --- | --- |
| accepted requests per cycle, 90% hits, 100-cycle memory | at least 1.9 | 1.976 (`workload`); 1.871 with hits on the last 32 misses (open) | sign-off's bench check; `make sim` (`workload_recent`, seed 10) | 4487236 |
| hit latency, handshake to handshake | at most 9 cycles | 9 | sign-off's bench check (`uncontended`) | 4487236 |
| setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1.111 ns | slice +9.6 ps, top +8.0 ps, flat met | sign-off of both levels; `make flat-timing` | 4487236 |
| hold at FF, every level and boundary | met | slice +2.6 ps, top +1.6 ps (shift), flat met | sign-off of both levels; `make flat-timing` | 4487236 |
| slice port budgets, all eight placements | met | 697 failures at SS, 1,565 at FF (open) | `make budget-check` | 4487236 |
| insertion delay, register skew, tap spread at SS | 595 ps, 100 ps, 20 ps | 590.6 ps, 151.4 ps (137.4 ps at FF; open), 18.3 ps | `make clock-figures` | 4487236 |
| port skew, clock pin slew | 5% of the period, 60 ps at TT | met (slice clock pin slew 54.9 ps at TT) | sign-off, clocks | 4487236 |
| static IR drop | slice 1%, top 2% | slice 0.76%; top 1.73% VDD, 1.56% VSS | sign-off, ir | 4487236 |
| DRC, LVS, routing | no class beyond a stock block's; clean | passed at both levels | sign-off | 4487236 |
| SLVT share of cells | at most 28% | 11.55% | `make cell-mix` | 4487236 |
| hold buffers | under 10% of cell area, each level | 8.06% (slice 8.12%, top 7.94%) | `make cell-mix` | 4487236 |
| scan shift through every chain | all 36 pass | 36 of 36 (39,958 flops) | `make scan-shift` | 4487236 |
| cells | slice at most 25,000, top at most 95,000 after synthesis | slice 12,532, top 54,043; 198,872 in all, routed | sign-off, `make cell-mix` | 4487236 |
| slice outline, die | at most 10,339 um2 and 112,846 um2 | 10,339 um2, 112,846 um2 | sign-off goals | 4487236 |
| mutants caught (all, control) | 26 of 30, 14 of 20 | slice 29 and 18, top 30 and 20 | sign-off's mutants check in CI | release-1.1 |

All but the last row come from one `make signoff` from a clean checkout of commit 4487236 (record
`runs/closure_checkout.rst`). No later commit changes an input of a stage, so they stand for
release 1.1, whose own record is `runs/release_1_1.rst`. The setup, hold and slice port budget
figures are estimates, because the fakeram macros have a typical timing view only (integration
notes, section Hand-off views).

## Closed and open

Closed: setup and hold at both levels and flat in both modes, the top's IR drop, DRC, LVS and
routing at both levels, clock insertion and tap spread, cell mix and the scan shift, each by the run
that the table names. How each closed is told in the run records (`runs/index.rst` lists them).

On the latest build:

- The slice, built again from its RTL through its seven ECO rounds, gives SIGNOFF PASS with 29
  checks, setup +4.5 ps at SS and hold +3.0 ps at FF (`signoff run signoff/fpi_slice.toml
  --record`, record `runs/steering_htree.rst`).
- The RTL registers the lock and hold buffer checks of each lane head a cycle ahead, so the
  steering lets a younger lane head go on beside an older head of its slice whenever the older head
  writes no queue, from the first cycle of its stall (review row D1, record `runs/early_check.rst`).
  The request ports' compares are registered before their reduction (commit a6fbdbb), and the
  lane checks are clocked with the rest of the spine.
- The top of commit e36986d holds the response merge's port registers below their pins through
  global placement and aims setup repair 25 ps above zero. Its global route ends with no overflow
  and its detailed route with 0 markers. Before its ECO, sign-off fails setup at SS by 45.7 ps
  from the request ports into the port compare registers, hold at FF by 9.6 ps on scan inputs,
  one clock pin's slew at TT and the scan outputs' missing buffers (record
  `runs/top_port_registers.rst`).
- The top's ECO stage (flow/top/eco.tcl) keeps the routed database. It gives each cell on a path
  under 10 ps of setup slack its SLVT twin (167 cells, same footprint and pins), adds 63 delay
  cells for hold, moves the one register with too much clock pin slew to its leaf and buffers the
  scan outputs. Only 99 nets route again (record `runs/top_threshold_eco.rst`).
- `signoff run signoff/fpi_top.toml --record` on the first version of that stage gives SIGNOFF
  FAIL with 27 checks passed: setup +10.4 ps at SS, hold +2.8 ps at FF, clock pin slew 57.2 ps at
  TT, and DRC, LVS, IR drop (1.42%), levels, the bench, mutants and gate-level simulation pass.
  It fails electrical, because its scan output buffers stood at the pins and took up to 0.75 ns
  of slew on their inputs, and routing, with four M6 spacings to the H-tree's row wires.
- `make signoff` from a clean checkout of commit bce1456, whose stage puts each scan output buffer
  beside its gate, fails the top on the slew of `u_memory_unit.g_column[1].g_row[0].u_row.word[268]`'s
  scan input (0.4265 ns at SS in both modes, limit 0.32 ns) and of the delay cell `hold22328` that
  drives it (0.4251 ns), and on five M6 spacings between rerouted nets and the H-tree's row wires.
  They stand as misses until the committed stage has run and been signed off.
- The committed ECO stage moves that register before its hold step and puts a buffer after its
  delay cell and its data input's inverter, routes the changed nets on M2 to M5, below the
  H-tree, with repeaters on the scan outputs' wires, and keeps the nets on M6 and M7 when a
  DRT-1231 retry frees the nets around a pin. Its slew step leaves drivers on the clock network
  as they are. On the rebuilt top (both levels built again from commit ef50baa; the slice gives
  SIGNOFF PASS with 30 checks, and the top's detailed route ends with 0 markers), its edits and
  global route ran, with 14 rerouted nets above M5, all scan outputs, but its detailed route
  stopped on DRT-1231 at two untouched pins after about 55 minutes, and its retry had not ended
  when this was written. The stage now frees those pins' nets before its route
  (`ECO_ACCESS_PINS`); it has not been signed off. A probe of its edits and global route on the rebuilt top's global route database,
  with placement estimates, read the moved register's scan input at 64.4 ps of slew behind its new
  buffer (312.7 ps without it) and the scan output pins at up to 171.6 ps with their repeaters
  (814.7 ps without them) at SS, and put every new net's guides on M1 to M3 (record
  `runs/top_threshold_eco.rst`).
- The project's scripts on the first version: flat timing passes in both modes at SS and FF,
  `make clock-figures` passes (insertion 553.6 ps, register skew 96.3 ps, tap spread 5.8 ps at
  SS; 65.1 ps of skew at FF) and `make cell-mix` passes (SLVT 13.45%, hold cells 9.29%). The
  budget check fails 164 times at SS and 367 at FF, mostly the token inputs of u_slice_e0 and
  u_slice_w0.
- The slice's sign-off was run again for the top's RTL change and gives SIGNOFF PASS, so the top's
  levels check passes.
- The routed top of commit 6831b1b, with the earlier steering, has the eight H-tree nets on M6 and
  M7 apart from pin access jogs of at most 3.9 um a net, and `make clock-figures` on it gives
  527.8 ps of insertion, 77.1 ps of register skew and 6.5 ps of tap spread at SS (record
  `runs/routed_top_htree.rst`).

On the earlier release 1.2 rebuild (record `runs/rebuild_1_2.rst`):

- The rebuilt slice (ECO round 7) gave SIGNOFF PASS with 29 checks, setup +7.9 ps at SS and hold
  +0.3 ps at FF. Its last setup miss, a payload gate's enable 88 um from its logic, was met by
  delaying that gate's clock about 42 ps; round 7 now stops that delay at the first buffer.
- On the routed top before its ECO, `make clock-figures` gives 610.1 ps of insertion, 115.0 ps of
  register skew and 24.1 ps of tap spread at SS (89.0 ps of skew at FF). The latest registers are
  the 97 behind that payload gate in u_slice_e0; the spine spans 526.7 to 586.6 ps. The east taps
  arrive later than the west ones in every row (review row K8).
- On the top's ECO, sign-off fails setup at SS by 28.5 ps on 49 spine endpoints (flat timing:
  -29.5 ps, the other modes and corners pass), and the ECO's route in place ended with 3,376
  markers, mostly on M1 and M2 beside the clock gates' root nets; `make clock-figures` gives
  611.5 ps, 116.4 ps and 25.5 ps at SS there, `make cell-mix` passes (SLVT 11.88%, hold cells
  9.50% of cell area) and `make scan-shift` passes (36 of 36 chains).
- The budget check on the routed top fails 185 times at SS and 397 at FF (398 after the ECO). The token inputs from the top's ports
  into the first slice of each column, now delayed by SLVT buffers in place of HB4xp67 cells, still
  fail at both corners: 44 of them arrive too late at SS and too early at FF at once, so no delay
  meets both ends with these clock terms.

Open at release 1.1 (the first three stand in `signoff/pending` with their causes and attempts):

- register skew, 151.4 ps at SS and 137.4 ps at FF (`clock-skew`): the latest memory row's gated
  words, the spine's leaf buffers balanced on placement estimates, and the spine's branches, which
  scale differently from the slices' from SS to FF (`make clock-leaves`, `runs/top_eco.rst`)
- slice port budgets, 697 failures at SS and 1,565 at FF (`budget-check-func-SS`,
  `budget-check-func-FF`)
- throughput with hits on the 32 buckets that missed last, 1.871 against 1.9 (`sim-workload_recent`;
  on the main branch 1.892 with seed 10 and 1.897 with seed 15)
- release 1.1's slice starts its flush walk on a `flush_start` pulse while it is busy, which the
  specification says it ignores; the main branch fixes it (review row V1)
- slice mutants 16 and 103 (the wait on older entries of a set) survive: with the walk fixed, the
  traces that disproved them are gone and no proof has completed (`make mutant-proofs-open`, record
  `runs/mutant_proofs.rst`)

Of the other survivors of release 1.0, a clock gate's test enable stuck at 0 (slice 11, top 17) is
killed by the test-mode check of `directed_resets`, the lost tag write of a miss (98) by the cycle
check of a hit behind a miss in `directed_miss`, and the lost reset of `last_valid` (95) is proved
equivalent at every port while rst_n is high by `make mutant-proofs`.

## Building and testing

The project needs the tools of this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, Verilator, Icarus Verilog, KLayout, SymbiYosys, the ASAP7 kit with its fakeram
macros, and the `signoff` command, which is the project's sign-off. Only a run that ends in
SIGNOFF PASS at every level is signed off. `make model` also needs rumur (Debian package), and
`make top-picture` ImageMagick.

| command | what it does |
| --- | --- |
| `make test` | what CI runs: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through placement, `signoff run --early` at both levels, the top's synthesis, the floorplan and scan target check, the four-state simulation, the scan enable protocol run, the mutant proofs and the self-test of the project's scripts |
| `make signoff` | both levels from the RTL to GDS with every ECO stage, `signoff run` on each, the project's scripts and `make views` (about 5 hours) |
| `make slice`, `make top`, `make top-eco` | the slice to GDS through its seven ECO rounds, with its views; the top to GDS; the top through its ECO stage |
| `make signoff-scripts` | flat timing, clock figures, budget check, cell mix and scan shift on the routed levels |
| `make clock-leaves` | a report: the top's registers by clock leaf, with their arrivals at SS and FF |
| `make sim` | the testbench runs on the RTL, with more workload seeds and `scan_enable` |
| `make mutant-proofs` | the equivalence proof and the counterexample search for the slice's surviving mutants 95 and 98, and the checks of the miters themselves (about 5 minutes); `make mutant-proofs-open` tries to prove 16 and 103 |
| `make tree-judge` | clock figures and clock leaves on the top's tree stage and the routed slice, at SS and FF, before the top routes |
| `make check-supply-top` | clearance of the top's VDD and VSS shapes at the floorplan |
| `make model` | the Murphi models of the protocol and the slice pipeline |
| `make views` | the hand-off views below |
| `make top-picture` | the picture above, from the top's final layout |

Stages rerun when the content of their inputs changes. `build/` holds every result and can be
rebuilt from the committed files.

## Hand-off views

`make views` writes into `build/handoff`, from the layouts and the sign-off runs under
`build/signoff`. It fails, naming the file, when an input or a view is missing or empty.
`doc/integration.rst` gives the pin map, clocks, resets, power, scan, the H-tree and the open items.

| files | content |
| --- | --- |
| `fpi_slice.gds`, `fpi_top.gds` | layouts of both levels |
| `fpi_slice.lef` | abstract of the slice |
| `fpi_slice_{func,shift}_{SS,TT,FF}.lib`, `.clock` | timing models of the slice, one corner per session, and its mean register clock arrival |
| `fpi_slice.v`, `fpi_top.v` | routed netlists |
| `fpi_{slice,top}_{SS,TT,FF}.spef` | sign-off parasitics |
| `fpi_{slice,top}_{func,shift}.sdc` | constraints by mode |
| `MANIFEST.txt` | the commit, then the sha256 and size of every file |

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers, ordering outcomes and test mode
- `doc/design_review.rst`: the review table
- `doc/protocol_model.rst`: the model-checking note
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the table of runs and their records

## Releases

| tag | commit | status | record |
| --- | --- | --- | --- |
| `release-1.1` | the tagged commit | SIGNOFF PASS at both levels; register skew and the slice port budgets fail (not signed off) | `runs/release_1_1.rst` |
| `release-1.0` | 76bd4ea | SIGNOFF OPEN at both levels (not signed off) | `runs/release_1_0.rst` |
