# ontinyent-mru

The MRU is the multicast sprayer and resequencer of the fabric element chip. It stamps each data
cell from the west link layer with a per-flow sequence number, sprays it over four fabric planes,
holds the cells that come back in four reorder memories, and releases them in order on the west
egress bus with a 32-link mask from the group table. A 576-bit link-layer path crosses the block in
three `lnk_clk` stages. The block is one flat level, `mru`, in ASAP7 at the slow corner (SS,
0.63 V, 100 C), with nine SRAMs, `core_clk` at 1.0625 GHz behind four regional clock gates,
`lnk_clk` at 1.25 GHz, and `scan_clk` for shift.

![layout](runs/layout.png)

Routed layout of releases 1.0 and 1.1, cells coloured by unit: receive and reorder red, release
and egress orange, sprayer, ingress and configuration light blue, transmit dark blue, pass-through
green (the two columns are stages 2 and 3); SRAMs hatched. From the final DEF of the fourth
sign-off (`runs/09_fourth_signoff.rst`, commit d0ce047), which the release 1.0 and 1.1 runs rebuilt
byte for byte.

**Status: signed off, release 1.1.** `make signoff` from a clean checkout of commit c3f52a9 ends
`SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, and the
project's own checks on the same layout (scan shift through all 20 chains, the four-state reset
check, the clock report, the Vt mix and the floorplan check) all pass. The release run
(`signoff run signoff/mru.toml --release` on the same build) ends with the same verdict. The mutant bar
is met at 26 of 30 (control 20 of 20). Of the four survivors, 7 and 10 are proved equivalent by
the project's own proofs (`make proofs`, `runs/10_proofs.rst`), which the sign-off command's proof
cannot decide within its limits; 13 and 29 are undecided. See `doc/release.rst`.

## Targets and results

Figures from `make signoff` of release 1.1 (commit c3f52a9), which equal those of release 1.0
and of the fourth sign-off on the same layout (commit d0ce047, `runs/09_fourth_signoff.rst`), and
from the project's own checks on that layout, unless the last column says otherwise. The SRAM
views are typical only, so every figure that involves an SRAM is an estimate.

| target | limit | result | source |
|---|---|---|---|
| setup slack, func, SS / FF | >= 0 | +71.5 ps / +194.9 ps | sign-off `slack` |
| hold slack, func / shift, FF | >= 0 | +18.8 ps / +20.8 ps | sign-off `slack` |
| shift mode setup, SS | >= 0 | +6.54 ns | sign-off `slack` |
| uncertainty, port budgets, derates | as specified | met | sign-off `sdc` |
| port registers near the mean clock arrival | as specified | within 8.8 ps (core_clk) and 11.7 ps (lnk_clk), slow | sign-off `clocks` |
| core_clk insertion, slow / fast | <= 350 ps | 311.3 / 208.6 ps | clock report of `make handoff` with the run's parasitics |
| core_clk skew, slow / fast | <= 80 ps | 16.9 / 15.8 ps | same |
| lnk_clk insertion / skew, slow | <= 350 / 80 ps | 248.8 / 17.9 ps | same |
| regional gate clock pins | within 20 ps | 0.5 ps slow, 0.6 ps fast | same |
| core flops behind a regional gate | >= 75% | 91.5% | same |
| SLVT share of cells | <= 28% | 1.3% | `make vt-mix` |
| outline | 1.6:1 from 52% | die 274.32 x 171.45 um, netlist 51.8% of the core | `make check-floorplan`, sign-off `goals` |
| pin edges and layers, pass-through stage columns | as planned | met | `make check-floorplan` |
| signal layers | M1-M7 | M2-M7, nothing above M7 | sign-off `routing` |
| static IR drop per rail | <= 2% | 1.27% VDD, 1.11% VSS | sign-off `ir` |
| ingress / egress cycles per cell | <= 2.0 | 2.00 / 2.00 | bench `workload` |
| release latency | <= 8 cycles | 6 | bench `latency` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20; survivors 7 and 10 proved equivalent, 13 and 29 undecided | sign-off `mutants`, `make proofs` |
| coverage, lines and branches | >= 90% | met | sign-off `coverage` |
| cells | bar 96,000 (plan now 62,283, first planned 48,000) | 62,283 after synthesis (FLOWS = 16) | sign-off `size` |
| power, workload at TT | | 107.9 mW, an estimate (SRAMs at the specification's figures) | sign-off `power` |
| DRC, LVS | clean | pass | sign-off `drc`, `lvs` |

The design is about 30% over its first planned size: every scan flop brings an inverter and every
enabled register a multiplexer (`doc/plan.rst`, Size). The block is one flat level, so no
hierarchy is timed across.

The RTL is frozen at commit 61946f5, and the 274.32 x 171.45 um outline with it; the outline is
also a goal of the locked limits.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: the sign-off command on the lock, design, bench, coverage and mutants; the flow through placement with its stop checks; equivalence of the placed netlist; the early sign-off on the placed layout; the floorplan check |
| `make bench` | the twelve testbench runs on the RTL in Verilator (`make bench-sim` in the four-state simulator) |
| `make place` | synthesis, floorplan, scan swap, global placement with scan stitching, detailed placement |
| `make final` | clock tree, global and detailed routing, the final database and the GDS |
| `make signoff` | a clean rebuild to GDS, then the sign-off command and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/` and their manifest, refused for a dirty working tree or a sign-off report older than the layout |
| `make handoff-check` | each hand-off view read as its user would (`make handoff-check-cases` shows each check failing on a bad input) |
| `make model` | the protocol models (outside CI) |
| `make proofs` | the sequential miter proofs of single RTL changes in `tests/formal` (outside CI, about 40 minutes with four at a time; it ends non-zero while survivors 13 and 29 stay undecided) |

Results go to `build/`. A stage of the flow is redone when the content of its inputs changes, not
their dates. The whole flow from RTL to GDS takes about four minutes on 8 threads; a full sign-off
run takes about 50 minutes, most of it in the port audit of the `clocks` and `sdc` checks.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, OpenROAD, Verilator and Python 3, and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, which also says which tool runs each step.
`make model` needs Debian's `rumur`; `make proofs` needs Yosys with its SystemVerilog front end,
ABC (`yosys-abc`) and `yosys-witness`.

## Documents

- `doc/interface.rst`: ports, cell formats, registers, reset behaviour and ordering rules; the
  specification the testbench is written from
- `doc/plan.rst`: units, clocks, floorplan, pins and timing budgets
- `doc/integration.rst`: what chip integration needs: outline, constraints, trunk plan, pass-through
  stage timing, reset rules, hand-off views
- `doc/release.rst`: releases 1.1 and 1.0, their sign-off verdicts, hand-off views and known limits
- `tests/formal/README.rst`: the mutant proofs, their model and methods
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/models.rst`: the protocol models
- `runs/`: the table of runs and a record of each run that decided something
