# ontinyent-mru

The MRU is the multicast sprayer and resequencer of the fabric element chip. It stamps each data
cell from the west link layer with a per-flow sequence number, sprays it over four fabric planes,
holds the cells that come back in four reorder memories, and releases them in order on the west
egress bus with a 32-link mask from the group table. A 576-bit link-layer path crosses the block in
three `lnk_clk` stages. The block is one flat level, `mru`, in ASAP7 at the slow corner (SS,
0.63 V, 100 C), with nine SRAMs, `core_clk` at 1.0625 GHz behind four regional clock gates,
`lnk_clk` at 1.25 GHz, and `scan_clk` for shift.

![layout](runs/layout.png)

Routed layout of release 1.3, cells coloured by unit: receive and reorder red, release and egress
orange, sprayer, ingress and configuration light blue, transmit dark blue, pass-through green (the
two columns are stages 2 and 3); SRAMs hatched. From the final DEF of commit 48d7c1f, which the
release 1.3 runs rebuilt byte for byte (`runs/13_hold_repair.rst`).

**Status: signed off, release 1.3.** `make signoff` from a clean checkout of commit 7c4731f
ends `SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, and
the project's own checks on the same layout (the clock report with the SRAM clock pins, the hold
buffers by kind, the Vt mix, scan shift through all 20 chains, the four-state reset check and the
floorplan check) all pass. The release run (`signoff run signoff/mru.toml --release` on the same
build) ends `SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`. `make handoff` wrote the views from that checkout with a clean manifest naming that run,
and `make handoff-check` passed all five checks. The goals are met: 45,973 cells after synthesis
(at most 52,500), 92.8 mW in the workload (at most 93.0) and 10,599 um2 of cells (at most 11,300).
Still open, though no check fails on them: mutant survivor 29 is neither caught nor proved, and the
worst hold slack at the fast corner is down to +3.6 ps. See `doc/release.rst`, Known limits.

Release 1.3 changes the flow only. Each SRAM clock pin gets a leaf of its own above the local
gates, the scan chains are stitched again along the clock tree, hold repair works with a margin for
each kind of path from measured correlation, and hold buffers that extraction shows unneeded come
out after routing: 3,182 hold buffers against release 1.2's 22,011 (`doc/plan.rst`, Hold repair and
chain order). Releases 1.2 and 1.1 stay buildable from their commits (see below).

## Targets and results

Figures of release 1.3 from the sign-off run with `--record` on the layout of commit 48d7c1f
(`runs/13_hold_repair.rst`), whose final DEF the release runs rebuilt byte for byte, and from the
project's own checks on that layout, unless the last column says otherwise. Release 1.2's figure
(commit bb16f19) stands in brackets where it moved. The SRAM views are typical only, so every
figure that involves an SRAM is an estimate.

| target | limit | result | source |
|---|---|---|---|
| setup slack, func, SS / FF | >= 0 | +45.6 ps / +206.0 ps (+78.2 / +200.1) | sign-off `slack` |
| hold slack, func / shift, FF | >= 0 | +3.6 ps / +6.3 ps (+18.3 / +16.6) | sign-off `slack` |
| shift mode setup, SS | >= 0 | +6.52 ns | sign-off `slack` |
| uncertainty, port budgets, derates | as specified | met | sign-off `sdc` |
| port registers near the mean clock arrival | within 47.05 ps (core_clk), 40 ps (lnk_clk) | within 34.6 ps and 5.2 ps, slow (30.8 and 4.8) | sign-off `clocks` |
| core_clk insertion with the SRAM clock pins, slow / fast | <= 350 ps | 334.5 / 224.8 ps (349.5 / 239.1, set by the group table) | clock report with the run's parasitics |
| core_clk skew with the SRAM clock pins, slow / fast | <= 80 ps | 56.8 / 37.0 ps (64.5 / 41.9) | same |
| SRAM clock paths | regional gate only | all nine | same |
| lnk_clk insertion / skew, slow | <= 350 / 80 ps | 221.9 / 8.5 ps (237.8 / 9.6) | same |
| regional gate clock pins | within 20 ps | 0.3 ps slow, 0.4 ps fast (0.2, 0.3) | same |
| core flops behind a regional gate | >= 75% | 91.5%, 10,593 of them behind a local gate | same |
| hold buffers | <= 11,000 | 3,182 (22,011) | `make hold-buffers` |
| global route overflow | none | none (124 tracks) | the flow stops on any |
| SLVT share of cells | <= 28% | 3.8% (2.6%) | `make vt-mix` |
| outline | 1.6:1 from 52% | die 274.32 x 171.45 um, netlist 48.6% of the core | `make check-floorplan`, sign-off `goals` |
| pin edges and layers, pass-through stage columns | as planned | met | `make check-floorplan` |
| signal layers | M1-M7 | M2-M7, nothing above M7 | sign-off `routing` |
| static IR drop per rail | <= 2% | 1.27% VDD, 1.11% VSS | sign-off `ir` |
| ingress / egress cycles per cell | <= 2.0 | 2.00 / 2.00 | bench `workload` |
| release latency | <= 8 cycles | 6 | bench `latency` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 20 of 20 (26 / 19); survivors 11 and 20 proved equivalent, 29 undecided | sign-off `mutants`, `make proofs` |
| coverage, lines and branches | >= 90% | 99.8% / 99.7% | sign-off `coverage` |
| cells after synthesis | <= 52,500 (goal); bar 96,000 | 45,973 | sign-off `size`, `goals` |
| power, workload at TT | <= 93.0 mW (goal) | 92.8 mW (94.8), an estimate (SRAMs at the specification's figures) | sign-off `power`, `goals` |
| cell area | <= 11,300 um2 (goal) | 10,599 um2 (12,194) | sign-off `goals` |
| DRC, LVS | clean | pass | sign-off `drc`, `lvs` |

The power split by category, before and after, with the hold buffers on a line of their own, is in
the run record of release 1.3: the hold buffers fell from 3.88 to 1.64 mW and the clock network
from 6.23 to 6.03 mW, while combinational logic rose from 16.43 to 16.81 mW with the new placement.
The block is one flat level, so no hierarchy is timed across.

The outline of 274.32 x 171.45 um is frozen and is also a goal of the locked limits. The RTL was
frozen at 61946f5 for releases 1.0 and 1.1; release 1.2 changed it at 80e38ec and bb16f19 and froze
it again at 56ba5d5, where release 1.3 keeps it.

### Rebuilding release 1.2

Release 1.2 is commit 56ba5d5. In a clean checkout of it, with the sign-off command installed,
`make signoff` rebuilds its layout and runs its sign-off, and `make handoff` writes its views. Its
testbench is the one the lock held before the idle stale-return case joined it, so `signoff lock`
fails there against today's lock.

### Rebuilding release 1.1

Release 1.1 is commit c3f52a9. In a clean checkout of it, with the sign-off command installed,
`make signoff` rebuilds its layout and runs its sign-off, and `make handoff` writes its views.
Its configuration has no release 1.2 or 1.3 goals, and its testbench is older than the lock's.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: the sign-off command on the lock, design, bench, coverage and mutants; the flow through placement with its stop checks; equivalence of the placed netlist; the early sign-off on the placed layout; the floorplan check |
| `make bench` | the twelve testbench runs on the RTL in Verilator (`make bench-sim` in the four-state simulator) |
| `make place` | synthesis, floorplan, scan swap, global placement with scan stitching, detailed placement |
| `make final` | clock tree, global and detailed routing, the final database and the GDS |
| `make signoff` | a clean rebuild to GDS, then the sign-off command and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/` and their manifest, refused for a dirty working tree or a sign-off report older than the layout; `HANDOFF_LAYOUT=FOLDER` hands off another layout, such as an ECO's (integration notes, Hand-off views) |
| `make handoff-check` | each hand-off view read as its user would, the scan chains traced again and the models held to flat timing (`make handoff-check-cases` shows each check failing on a bad input) |
| `make handoff-diff HANDOFF_BASELINE=FOLDER` | every difference of the hand-off's LEF and SDC files against an earlier hand-off |
| `make model` | the protocol models (outside CI) |
| `make proofs` | the sequential miter proofs of single RTL changes in `tests/formal` (outside CI, about 35 minutes with four at a time; it ends non-zero while survivors 13 and 29 stay undecided) |
| `make clock-report` | the clock tree figures of a database, two levels of gating and the SRAM clock pins included |
| `make power-split` | the sign-off power check's per-instance table by category, hold buffers on a line of their own |
| `make gate-enables`, `make receive-buffers`, `make register-groups` | the local gates' enable slack and clock advance, the buffers on each side of the receive pins' framing branch, the register groups of the synthesized netlist |
| `make hold-buffers` | the hold buffers of the final layout by the paths they pad, failing above their limit |
| `make setup-path-holds` | the worst setup path at SS in sign-off's timing reports, failing if it passes a hold buffer |
| `make eco` | a metal-only ECO: the M6 capacity over the east memory column, the changed nets routed alone, spliced into the patched DEF, streamed to GDS and checked (implementation plan, Metal-only ECO) |
| `make eco-standin` | the same on a stand-in change of the start layout: the configuration unit's nets across the east memory column |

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
- `doc/release.rst`: releases 1.3, 1.2, 1.1 and 1.0, their sign-off verdicts, hand-off views and known limits
- `tests/formal/README.rst`: the mutant proofs, their model and methods
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/models.rst`: the protocol models
- `runs/`: the table of runs and a record of each run that decided something
