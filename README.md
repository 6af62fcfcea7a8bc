# spearmint-fpi

spearmint-fpi is the fingerprint index cache that the 64 dedupe streams of the chip share. Chunking
engines probe it for a sampled fingerprint or insert one, on two 112-bit request lanes, and get
48-bit responses back. Eight cache slices, each holding 256 buckets of the DRAM index table in five
SRAM macros, sit in two columns around a spine that distributes requests, holds inserts to buckets
in transit, merges responses and talks to the chip fabric over the memory link. It is built in ASAP7
at 900 MHz as two levels: the hardened slice `fpi_slice`, placed eight times, and the top `fpi_top`.

![fpi_top routed: eight slices (abstracts) in two columns around the spine strip](doc/images/fpi_top_routed.png)

![fpi_slice routed: macro row along the north edge, M4 orange, M5 blue, the token bus at the spine edge](doc/images/fpi_slice_routed.png)

The design is **not signed off**. Both levels have been taken to GDS and through `signoff run` in
both modes at every corner, and the project's own scripts have run on the assembled design. Every
miss is listed in `signoff/pending` with its figure. The slice misses setup on its token inputs
(-48.4 ps) and hold at FF (-34.7 ps) after an ECO on the routed database. The top misses setup on
the scan inputs of the slices in func, port skew of its own tree, and IR drop in the rows along the
die edges (10.3%), and its H-tree breaks the M6 and M7 width rules. Flat timing across both levels finds the fill bus to the northern slices
161 ps short at SS, and the clock figures miss insertion (628 ps), skew (206 ps) and tap spread
(23 ps). The RTL is frozen (see below).

## Targets and results

Figures below come from the runs named, whose records are in `runs/`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| accepted requests per cycle, 90% hits, 100-cycle memory | at least 1.9 | 1.987 (1.893, not met, with hits on the last 32 misses) | `make sim`, bench `workload` (`workload_recent`, outside sign-off), seed 10 |
| hit latency, handshake to handshake | at most 9 cycles | 9 | bench `uncontended` |
| clk at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns, slack >= 0 | slice -48.4 ps (57 endpoints, token inputs); top -127.3 ps (scan inputs of the slices in func); flat -161.3 ps (fill bus) | sign-off of both levels, `make flat-timing` |
| hold at FF, every level and boundary | met | slice -34.7 ps (42 endpoints); top met (+2.4 ps); flat boundaries met (+1.7 ps) | as above |
| SLVT share of cells | at most 28% | 9.61% assembled (slice 10.24%, top 8.24%) | `make cell-mix` |
| hold buffers | under 10% of cell area | 9.52% assembled (slice 10.25%, top 8.00%) | `make cell-mix` |
| insertion delay, skew, tap spread at SS | 595 ps, 100 ps, 20 ps | 627.9 ps, 206.2 ps, 23.0 ps | `make clock-figures` |
| global route overflow, router markers | none | slice 0 and 2, top 0 and 0 | runs/slice_layout, runs/top_layout |
| static IR drop | slice 1%, top 2% | slice 0.72%, top 10.3% (die-edge rows) | sign-off |
| scan shift through every chain | all 36 pass | 36 of 36 (38,910 flops) | `make scan-shift` |
| slice cells | about 24,000 | 17,124 after the ECO (12,532 after synthesis) | runs/slice_layout |
| spine cells | about 16,000 | 63,069 routed, taps and fill excluded (52,374 in the top's synthesis) | `make cell-mix` |
| slice outline | 1.4:1 at 54% | 119.664 x 86.4 um, 54% placed | runs/slice_layout |
| die | about 320 x 385 um | 307.314 x 367.2 um | runs/top_layout |

The figures of both levels come from the sign-off runs of this pass (build/signoff/fpi_slice and
build/signoff/fpi_top, the top's function and DRC checks in a second run). `signoff/pending` lists
every known miss.

## RTL freeze

The RTL is frozen from this pass on. Later changes need a reason from a report, a review finding or
a failing test. The slice outline is 119.664 x 86.4 um (1.385:1), with cells, taps and macros at
54% of its core after placement; the die is 307.314 x 367.2 um, with the eight slices in two
columns of four around a 60 um spine strip, 4.32 um between the rows of a column. The last change
before the freeze gave each distribution queue its own write ports for the hold release and both
request heads, from the stall counts of the throughput workload.

## Using it

The project needs the tools of this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 kit with its fakeram macros, and the
`signoff` command, which is the project's sign-off. `make model` also needs rumur (Debian package).

| command | what it does |
| --- | --- |
| `make test` | what CI runs: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through placement, `signoff run --early` at both levels, the top's synthesis, the floorplan and scan target check, the four-state simulation, the scan enable protocol run and the self-test of the project's sign-off scripts |
| `make sim` | the twelve testbench runs on the RTL, then `workload` at seeds 13 to 15 and `workload_recent` at seeds 10 and 13 to 15 |
| `make sim-scan-protocol` | the test `scan_enable` with the tester's scan enable protocol, and a run that breaks it, which the bench's check must fail |
| `make model` | the Murphi models of the protocol and the slice pipeline (outside CI) |
| `make slice`, `make slice-abstract` | the slice to GDS through the ECO on its routed database (`make slice-eco`), and its LEF, Liberty views and mean clock insertion |
| `make top` | the top to GDS (`TOP_VIEWS_FROM=cts` times it against the slice's tree-stage views, so that both levels route at once) |
| `make signoff` | both levels to GDS, `signoff run` on each, then `make signoff-scripts` |
| `make signoff-scripts` | the project's own checks on the routed levels: flat timing with each slice copy's parasitics, clock insertion, skew and tap spread, SLVT share and hold-cell area, and a scan shift through all 36 chains |

Stages rerun when the content of their inputs changes. `build/` holds every result and can be
rebuilt from the committed files.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and ordering outcomes
- `doc/design_review.rst`: the review table
- `doc/protocol_model.rst`: the model-checking note
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the table of runs
