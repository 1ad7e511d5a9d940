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
hatched. From the final DEF of the run in `runs/06_third_signoff.rst` (commit f28b3e6).

**Status: not signed off.** The last full run of the sign-off command (commit c7116fb, the layout
of f28b3e6) ends SIGNOFF OPEN: 28 checks pass, and the mutant bar is open (23 of 30 caught, 26
needed), as listed in `signoff/pending`.

## Targets and results

Figures from the full sign-off run of commit f28b3e6 (`runs/06_third_signoff.rst`) and the
project's own checks on the same layout, unless the last column says otherwise. The SRAM views are typical only, so every figure that involves an SRAM
is an estimate.

| target | limit | result | source |
|---|---|---|---|
| setup slack, func, SS / FF | >= 0 | +78.1 ps / +250.6 ps | sign-off `slack` |
| hold slack, func / shift, FF | >= 0 | +20.4 ps / +17.1 ps | sign-off `slack` |
| shift mode setup, SS | >= 0 | +6.50 ns | sign-off `slack` |
| uncertainty, port budgets, derates | as specified | met | sign-off `sdc` |
| core_clk insertion, slow / fast | <= 350 ps | 305.7 / 210.1 ps | `make clock-report` with the run's extracted parasitics |
| core_clk skew, slow / fast | <= 80 ps | 18.5 / 21.6 ps | `make clock-report` |
| lnk_clk insertion / skew, slow | <= 350 / 80 ps | 254.9 / 21.9 ps | `make clock-report` |
| regional gate clock pins | within 20 ps | 0.3 ps slow, 0.4 ps fast | `make clock-report` |
| core flops behind a regional gate | >= 75% | 91.5% | `make clock-report` |
| SLVT share of cells | <= 28% | 2.5% | `make vt-mix` |
| outline | 1.6:1 from 52% | die 274.32 x 171.45 um, netlist 51.8% of the core | `make check-floorplan` |
| pin edges and layers | as specified | met | `make check-floorplan` |
| signal layers | M1-M7 | M2-M7, nothing above M7 | sign-off `routing` |
| static IR drop per rail | <= 2% | 1.27% VDD, 1.25% VSS | sign-off `ir` |
| ingress / egress cycles per cell | <= 2.0 | 2.00 / 2.00 | bench `workload` |
| release latency | <= 8 cycles | 6 | bench `latency` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | **23 of 30** (open) / 19 of 20 | sign-off `mutants` |
| coverage, lines and branches | >= 90% | met | sign-off `coverage` |
| cells | planned 48,000, bar 96,000 | 62,283 after synthesis (FLOWS = 16) | sign-off `size` |
| power, workload at TT | | 110 mW, an estimate (SRAMs at the specification's figures) | sign-off `power` |
| DRC, LVS | clean | pass | sign-off `drc`, `lvs` |

The design is about 30% over its planned size even at the smallest accepted flow count: every scan
flop brings an inverter and every enabled register a multiplexer (`runs/01_trial_synthesis.rst`).
Flat timing across a hierarchy does not apply, because the block is one flat level.

The RTL is frozen at commit 61946f5. The 52% start utilization gave a die of 274.32 x 171.45 um
(core 272.16 x 169.29 um), which is the outline to keep.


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
