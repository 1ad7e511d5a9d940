# ontinyent-mru

The MRU is the multicast sprayer and resequencer of the fabric element chip. It stamps each data
cell from the west link layer with a per-flow sequence number, sprays it over four fabric planes,
holds the cells that come back in four reorder memories, and releases them in order on the west
egress bus with a 32-link mask from the group table. A 576-bit link-layer path crosses the block in
three `lnk_clk` stages. The block is one flat level, `mru`, in ASAP7 at the slow corner (SS,
0.63 V, 100 C), with nine SRAMs, `core_clk` at 1.0625 GHz behind four regional clock gates,
`lnk_clk` at 1.25 GHz, and `scan_clk` for shift.

![layout](runs/layout.png)

Routed layout, cells coloured by unit: receive and reorder red, release and egress orange,
sprayer, ingress and configuration light blue, transmit dark blue, pass-through green; SRAMs
hatched. From the final DEF of the run in `runs/04_first_signoff.rst` (commit f989633).

**Status: not signed off.** The last full run of the sign-off command is SIGNOFF_STATUS. What is
open stands in `signoff/pending` and in the table below.

## Targets and results

RESULTS_TABLE

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: the sign-off command on the lock, design, bench, coverage and mutants; the flow through placement with its stop checks; equivalence of the placed netlist; the early sign-off on the placed layout; the floorplan check |
| `make bench` | the twelve testbench runs on the RTL in Verilator (`make bench-sim` in the four-state simulator) |
| `make place` | synthesis, floorplan, scan swap, global placement with scan stitching, detailed placement |
| `make final` | clock tree, global and detailed routing, the final database and the GDS |
| `make signoff` | a clean rebuild to GDS, then the sign-off command and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/` |
| `make model` | the protocol models (outside CI) |

Results go to `build/`. The whole flow from RTL to GDS takes about three minutes on 8 threads; a
full sign-off run takes about 45 minutes.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, OpenROAD, Verilator and Python 3, and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, which also says which tool runs each step.
`make model` needs Debian's `rumur`.

## Documents

- `doc/interface.rst`: ports, cell formats, registers, reset behaviour and ordering rules; the
  specification the testbench is written from
- `doc/plan.rst`: units, clocks, floorplan, pins and timing budgets
- `doc/integration.rst`: what chip integration needs: outline, constraints, trunk plan, pass-through
  stage timing, reset rules, hand-off views
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/models.rst`: the protocol models
- `runs/`: the table of runs and a record of each run that decided something
