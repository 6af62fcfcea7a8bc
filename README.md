# spearmint-fpi

spearmint-fpi is the fingerprint index cache that the 64 dedupe streams of the chip share. Chunking
engines probe it for a sampled fingerprint or insert one, on two 112-bit request lanes, and get
48-bit responses back. Eight cache slices, each holding 256 buckets of the DRAM index table in five
SRAM macros, sit in two columns around a spine that distributes requests, holds inserts to buckets
in transit, merges responses and talks to the chip fabric over the memory link. It is built in ASAP7
at 900 MHz as two levels: the hardened slice `fpi_slice`, placed eight times, and the top `fpi_top`.

<img src="doc/images/fpi_top_routed.png" width="300" alt="fpi_top routed in top layout 1: eight slices (abstracts) in two columns around the spine strip">

*fpi_top in top layout 1, the routed pass before closure: eight slices (abstracts) in two columns
around the spine strip.*

## Targets and measured figures

The closure pass is being built, so most of its figures are pending. The column beside it holds the
routed pass before it (slice ECO round 3 and top layout 1, commit 590fa7f), whose records are in
`runs/`. Its figures of both levels come from the sign-off runs of that pass, with the top's function
and DRC checks in a second run. Figures of the RTL come from `make sim` on the closure pass's RTL
(commit 7fe9257).

| target | specification | closure pass | routed pass of 590fa7f | run |
| --- | --- | --- | --- | --- |
| accepted requests per cycle, 90% hits, 100-cycle memory | at least 1.9 | 1.976; 1.871 with hits on the last 32 misses (not met) | 1.987; 1.893 (not met) | `make sim`, bench `workload` and `workload_recent` (outside sign-off), seed 10 |
| hit latency, handshake to handshake | at most 9 cycles | 9 | 9 | bench `uncontended` |
| clk at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns, slack >= 0 | pending | slice -48.4 ps (57 endpoints, token inputs); top -127.3 ps (scan inputs of the slices in func); flat -161.3 ps (fill bus) | sign-off of both levels, `make flat-timing` |
| hold at FF, every level and boundary | met | pending | slice -34.7 ps (42 endpoints); top met (+2.4 ps); flat boundaries met (+1.7 ps) | as above |
| slice port budgets, all eight placements | met | pending | 1,427 failures at SS and 803 at FF, on budgets newer than that layout | `make budget-check` |
| SLVT share of cells | at most 28% | pending | 9.61% assembled (slice 10.24%, top 8.24%) | `make cell-mix` |
| hold buffers | under 10% of cell area | pending | 9.52% assembled (slice 10.25%, top 8.00%) | `make cell-mix` |
| insertion delay, skew, tap spread at SS | 595 ps, 100 ps, 20 ps | pending | 627.9 ps, 206.2 ps, 23.0 ps | `make clock-figures` |
| global route overflow, router markers | none | pending | slice 0 and 2, top 0 and 0 | runs/slice_layout, runs/top_layout |
| DRC | no class beyond a stock block's | pending | top 847 markers on the H-tree (M6.W.2, M6.W.3, M7.W.3) | sign-off |
| static IR drop | slice 1%, top 2% | pending | slice 0.72%, top 10.3% (die-edge rows) | sign-off |
| scan shift through every chain | all 36 pass | pending | 36 of 36 (38,910 flops) | `make scan-shift` |
| slice cells | about 12,500 after synthesis, at most 25,000 | 12,532 after synthesis | 12,532 after synthesis, 17,124 after the ECO | ORFS synthesis, `make cell-mix` |
| top cells after synthesis, slice instances included | about 54,000, at most 95,000 | 54,051 | 52,382 | ORFS synthesis of the top |
| spine cells, routed | | pending | 63,069, taps and fill excluded | `make cell-mix` |
| cells in all, routed | about 208,000 (first estimate) | pending | 200,061 | `make cell-mix` |
| slice outline | 1.4:1 at 54% | 119.664 x 86.4 um, utilization pending | 119.664 x 86.4 um, 54% placed | runs/slice_layout |
| die | about 320 x 385 um | 307.314 x 367.2 um | 307.314 x 367.2 um | runs/top_layout |

The slice outline is 119.664 x 86.4 um (1.385:1), with cells, taps and macros at 54% of its core after
placement. The die is 307.314 x 367.2 um, with the eight slices in two columns of four around a 60 um
spine strip and 4.32 um between the rows of a column.

## Closed and open

The design is **not signed off**. The RTL is frozen, and later changes need a reason from a report,
a review finding or a failing test. The last change before the freeze gave each distribution queue
its own write ports for the hold release and both request heads, from the stall counts of the
throughput workload. The fill row registers and the test_mode gates on the slices' scan ports came
afterwards from the flat timing and sign-off reports of the routed pass. Both levels of the routed
pass of 590fa7f went to GDS and through `signoff run` in both modes at every corner, and the
project's own scripts ran on the assembled design.

Passed in the last runs, which the closure run repeats:

- the testbench on the RTL of 7fe9257, 16 of 20 runs of `make sim`, with `workload_recent` at seeds 10
  and 13 to 15 failing (open below); the workload gives 1.976 requests per cycle and the hit takes 9
  cycles
- `make sim-scan-protocol` on the testbench of 9ed070a, whose check also fails a run that breaks the
  protocol
- the Murphi models of `make model`, with no error
- in top layout 1, the top's equivalence, LVS, routing, grid, placement, crossings, constraints,
  exceptions, bench, coverage and gate simulation checks, hold at every corner, and a global and
  detailed route with no overflow and no marker
- scan shift through all 36 chains of both final netlists of that pass

The closure pass carries the fixes of the review of the closure plan (C1 to C9 in the design
review): a register on the fill bus for each row of slices, the slices' scan ports gated by
test_mode, scan_en held low in the top's func sign-off and timed as data in shift, a hold margin
shared by sender and receiver at the slice ports, a legal routing rule for the H-tree, a shallower
slice tree, the spine's leaves balanced to the slices' registers, M5 and M6 straps over the die-edge
bands, and the slice's pin channels rounded down to the site grid (10.010 um before). Their results
are pending the closure run.

Open, each with its figure and cause in `signoff/pending`:

| pending rows | item | figure in the routed pass of 590fa7f |
| --- | --- | --- |
| `sim-workload_recent` | throughput with hits on the 32 buckets that missed last | 1.893 at seed 10 (1.871 on the RTL of 7fe9257) |
| `fpi_slice:slack:setup/func/SS` | setup on the slice's token inputs | -48.4 ps |
| `fpi_slice:slack:hold/*` | hold in func and shift at TT and FF | -11.5 ps at TT, -34.7 ps at FF |
| `fpi_slice:electrical:slew/*` | slew at SS | 2 pins over 0.32 ns |
| `fpi_slice:routing:rules/*` | one M4 marker at way 3's clock-side pin edge, counted under two rules | 1 marker |
| `fpi_top:slack:setup/func/SS`, `fpi_top:slack:output_setup/func/SS` | setup on the slices' scan ports in func | -127.3 ps, -33.2 ps |
| `fpi_top:electrical:slew/*` | slew at SS | 26 pins over 0.32 ns |
| `fpi_top:clocks:port_skew/*`, `fpi_top:clocks:slew/*` | port skew of the spine's registers, one clock pin's slew at TT | 1,676 registers over at SS, 96.6 ps against 60 ps |
| `fpi_top:ir:drop/*` | IR drop in the die-edge rows | 10.3% on VDD, 9.2% on VSS |
| `fpi_top:drc:rule/*` | width rules on the H-tree | 847 markers |
| `fpi_top:levels:fpi_slice` | the slice's GDS has no passing run | |
| `fpi_slice:record:run`, `fpi_top:record:run` | no row yet in runs/signoff.csv | |
| `flat-timing-setup-func-SS`, `flat-timing-hold-func-FF`, `flat-timing-hold-shift-FF` | flat timing | fill bus -161.3 ps at SS; hold inside each slice copy -35.2 ps at FF |
| `clock-insertion`, `clock-skew`, `clock-tap-spread` | clock figures at SS | 627.9 ps, 206.2 ps, 23.0 ps |

## Building and testing

The project needs the tools of this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 kit with its fakeram macros, and the
`signoff` command, which is the project's sign-off. Only a run that ends in SIGNOFF PASS at every
level is signed off. `make model` also needs rumur (Debian package).

| command | what it does |
| --- | --- |
| `make test` | what CI runs: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through placement, `signoff run --early` at both levels, the top's synthesis, the floorplan and scan target check, the four-state simulation, the scan enable protocol run and the self-test of the project's sign-off scripts |
| `make sim` | the twelve testbench runs on the RTL, then `workload` at seeds 13 to 15, `workload_recent` at seeds 10 and 13 to 15, and `scan_enable` |
| `make sim-scan-protocol` | the test `scan_enable` with the tester's scan enable protocol, and a run that breaks it, which the bench's check must fail |
| `make model` | the Murphi models of the protocol and the slice pipeline (outside CI) |
| `make slice`, `make slice-abstract` | the slice to GDS through the ECO on its routed database (`make slice-eco`), and its LEF, Liberty views and mean clock insertion |
| `make top` | the top to GDS (`TOP_VIEWS_FROM=cts` times it against the slice's tree-stage views, so that both levels route at once) |
| `make signoff` | both levels to GDS, `signoff run` on each, then `make signoff-scripts` and `make views` |
| `make signoff-scripts` | the project's own checks on the routed levels: flat timing with each slice copy's parasitics, clock insertion, skew and tap spread, the slice port budgets in all eight placements, SLVT share and hold-cell area, and a scan shift through all 36 chains |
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
| `fpi_slice.gds`, `fpi_top.gds` | layouts of both levels (the slice after its ECO) |
| `fpi_slice.lef` | abstract of the slice |
| `fpi_slice_{func,shift}_{SS,TT,FF}.lib` | timing models of the slice, one openroad session each with one corner loaded, without driving cells |
| `fpi_slice_{func,shift}_{SS,TT,FF}.clock` | the slice's mean register clock arrival for each view |
| `fpi_slice.v`, `fpi_top.v` | routed netlists |
| `fpi_{slice,top}_{SS,TT,FF}.spef` | sign-off parasitics of both levels |
| `fpi_{slice,top}_{func,shift}.sdc` | constraints of both levels, each starting with its mode setting |
| `MANIFEST.txt` | the commit (`-dirty` if the checkout had changes), then the sha256 and size of every file |

The layouts are not signed off (see `signoff/pending`). `doc/integration.rst` gives the pin map,
clocks, resets, power, scan, the H-tree and the open items that integration must know.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and ordering outcomes
- `doc/design_review.rst`: the review table
- `doc/protocol_model.rst`: the model-checking note
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the table of runs

## Release

Release 1.0 is not yet tagged. It is tagged from a `make signoff` run that gives SIGNOFF PASS at both
levels with the project's own checks passing. A target that three well-founded attempts have missed
stays in `signoff/pending` with its best figure and cause, the release then goes on from the best
routed database, and this README says that the design is not signed off.
