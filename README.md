# spearmint-fpi

spearmint-fpi is the fingerprint index cache that the 64 dedupe streams of the chip share. Chunking
engines probe it for a sampled fingerprint or insert one, on two 112-bit request lanes, and get
48-bit responses back. Eight cache slices, each holding 256 buckets of the DRAM index table in five
SRAM macros, sit in two columns around a spine that distributes requests, holds inserts to buckets
in transit, merges responses and talks to the chip fabric over the memory link. It is built in ASAP7
at 900 MHz as two levels: the hardened slice `fpi_slice`, placed eight times, and the top `fpi_top`.

![fpi_top after placement: eight slices (abstracts) around the spine strip](doc/images/fpi_top_placed.png)

![fpi_slice routed: macro row along the north edge, M4 orange, M5 blue, the token bus at the spine edge](doc/images/fpi_slice_routed.png)

The design is **not signed off**. The slice has been through clock tree, routing and GDS, and
`signoff` ran on it with misses in setup, hold, slew and two router markers, listed in
`signoff/pending`. The top has its H-tree and global route; its detailed routing, GDS, sign-off and
the flat timing and clock scripts have not been run to the end. The RTL is frozen (see below).

## Targets and results

Figures below come from the runs named, whose records are in `runs/`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| accepted requests per cycle, 90% hits, 100-cycle memory | at least 1.9 | 1.987 (1.893, not met, with hits on the last 32 misses) | `make sim`, bench `workload` (`workload_recent`, outside sign-off), seed 10 |
| hit latency, handshake to handshake | at most 9 cycles | 9 | bench `uncontended` |
| clk at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns, slack >= 0 | slice -27.9 ps routed (flow's view, 6_finish report); top +8.2 ps placed | runs/slice_layout, runs/top_layout |
| SLVT share of cells | at most 28% | slice 10.5% (routed) | `scripts/cell_mix.tcl` on the routed slice |
| hold buffers | under 10% of cell area | slice 9.1% (2,329 cells, routed) | as above |
| insertion delay, skew, tap spread | 595 ps, 100 ps, 20 ps | taps 233 ps, spine and slice registers about 491 ps at SS (tree stage, estimate); skew and tap spread not measured flat yet | runs/top_layout |
| global route overflow | none | slice 0, top 0 | runs/slice_layout, runs/top_layout |
| hold on boundary paths at FF, static IR drop | met, 3% per rail | see `signoff/pending` | sign-off |
| slice cells | about 24,000 | 16,653 routed (12,532 after synthesis) | runs/slice_layout |
| spine cells | about 16,000 | 47,540 in the top's synthesis | runs/trial_synthesis |
| slice outline | 1.4:1 at 54% | 119.664 x 86.4 um, 54% placed | runs/slice_layout |
| die | about 320 x 385 um | 307.314 x 367.2 um | runs/top_layout |

`signoff run --only lock,design,bench,coverage,mutants` passes at both levels (top mutants 29 of
30, slice 27 of 30). `signoff/pending` lists every known miss.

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
| `make test` | what CI runs: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through placement, `signoff run --early` at both levels, the top's synthesis, the floorplan and scan target check, the four-state simulation and the self-test of the project's sign-off scripts |
| `make sim` | the twelve testbench runs on the RTL, then `workload` at seeds 13 to 15 and `workload_recent` at seeds 10 and 13 to 15 |
| `make model` | the Murphi models of the protocol and the slice pipeline (outside CI) |
| `make slice`, `make slice-abstract` | the slice to GDS, and its LEF, Liberty views and mean clock insertion |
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
