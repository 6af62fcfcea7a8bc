# spearmint-fpi

spearmint-fpi is the fingerprint index cache that the 64 dedupe streams of the chip share. Chunking
engines probe it for a sampled fingerprint or insert one, on two 112-bit request lanes, and get
48-bit responses back. Eight cache slices, each holding 256 buckets of the DRAM index table in five
SRAM macros, sit in two columns around a spine that distributes requests, holds inserts to buckets
in transit, merges responses and talks to the chip fabric over the memory link. It is built in ASAP7
at 900 MHz as two levels: the hardened slice `fpi_slice`, placed eight times, and the top `fpi_top`.

![fpi_top after placement: eight slices (abstracts) around the spine strip](doc/images/fpi_top_placed.png)

The design is **not signed off**. Both levels are placed; clock trees, routing, GDS and the full
`signoff` run have not been done yet.

## Targets and results

Figures below come from the runs named, whose records are in `runs/`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| accepted requests per cycle, 90% hits, 100-cycle memory | at least 1.9 | 1.987 (1.893, not met, with hits on the last 32 misses) | `make sim`, bench `workload` (`workload_recent`, outside sign-off), seed 10 |
| hit latency, handshake to handshake | at most 9 cycles | 9 | bench `uncontended` |
| clk at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns, slack >= 0 | slice +52.8 ps, top +2.9 ps (placed, ideal clocks) | runs/slice_placement, runs/top_placement (run 2) |
| placed slack within 5% of the period | -55.5 ps or better | met at both levels | as above |
| SLVT share of cells | at most 28% | slice 12.2% (placed) | runs/slice_placement |
| insertion delay, skew, tap spread | 595 ps, 100 ps, 20 ps | not built yet | |
| hold on boundary paths at FF, hold buffers | met, under 10% of cell area | not built yet | |
| static IR drop | 1.0% slice, 2.0% top | not run yet | |
| slice cells | about 24,000 | 12,532 after synthesis, 13,644 placed | runs/trial_synthesis |
| spine cells | about 16,000 | 47,540 in the top's synthesis (estimate 37,400 mapped) | runs/trial_synthesis |
| slice outline | 1.4:1 at 54% | 119.664 x 86.4 um, 54% | runs/slice_placement |
| die | about 320 x 385 um | 307.314 x 370.710 um | runs/top_placement |

`signoff run --only lock,design,bench` passes at both levels. Coverage passed at `fpi_top`.
Mutants are open at both levels in the last CI trial (25 of 30 caught against 26).
`signoff/pending` lists every known miss.

## Using it

The project needs the tools of this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 kit with its fakeram macros, and the
`signoff` command, which is the project's sign-off. `make model` also needs rumur (Debian package).

| command | what it does |
| --- | --- |
| `make test` | what CI runs: `signoff run --only lock,design,bench,mutants` at both levels, the slice flow through placement, `signoff run --early` at both levels, the floorplan and scan target check, the four-state simulation |
| `make sim` | the twelve testbench runs on the RTL, then `workload` at seeds 13 to 15 and `workload_recent` at seeds 10 and 13 to 15 |
| `make model` | the Murphi models of the protocol and the slice pipeline (outside CI) |
| `make slice-place`, `make slice-abstract` | the slice through placement, and its LEF and Liberty views |
| `make top-place` | the top through placement |

Stages rerun when the content of their inputs changes. `build/` holds every result and can be
rebuilt from the committed files.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and ordering outcomes
- `doc/design_review.rst`: the review table
- `doc/protocol_model.rst`: the model-checking note
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the table of runs
