# ontinyent-mru

The MRU is the multicast sprayer and resequencer of the fabric element chip. It stamps each data
cell from the west link layer with a per-flow sequence number, sprays it over four fabric planes,
holds the cells that come back in four reorder memories, and releases them in order on the west
egress bus with a 32-link mask from the group table. A 576-bit link-layer path crosses the block
in three `lnk_clk` stages. The block is one flat level, `mru`, in ASAP7 at the slow corner (SS,
0.63 V, 100 C): about 62,000 cells after synthesis and nine SRAMs, `core_clk` at 1.0625 GHz behind
four regional clock gates, `lnk_clk` at 1.25 GHz, and `scan_clk` for shift.

![layout](runs/layout.png)

**Status: not signed off.** See the table below and `signoff/pending`.

## Targets and results

LAYOUT_TABLE

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: the sign-off command on the lock, design and bench, the flow through placement with its stop checks, the equivalence check of the placed netlist, the early sign-off on the placed layout, and the floorplan check |
| `make bench` | every testbench run on the RTL in the simulator of the sign-off command |
| `make place` | synthesis, floorplan, scan swap, global placement with scan stitching, detailed placement |
| `make final` | clock tree, routing and the final database and GDS |
| `make signoff` | a clean rebuild to GDS, then the sign-off command and the project's own checks |
| `make model` | the protocol models (outside CI) |

Results go to `build/`, which is a plain folder in a fresh checkout.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, OpenROAD, Verilator, KLayout and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs each step.
`make model` needs Debian's `rumur`.

## Documents

- `doc/interface.rst`: ports, cell formats, registers, reset behaviour and ordering rules, the
  specification the testbench is written from
- `doc/plan.rst`: units, clocks, floorplan, pins and timing budgets
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/models.rst`: the protocol models
- `runs/`: the table of runs and a record of each run that decided something
