# ontinyent-mru

The MRU is the multicast sprayer and resequencer of the fabric element chip. It stamps each data
cell from the west link layer with a per-flow sequence number, sprays it over four fabric planes,
holds the cells that come back in four reorder memories, and releases them in order on the west
egress bus with a 32-link mask from the group table. A 576-bit link-layer path crosses the block in
three `lnk_clk` stages. The block is one flat level, `mru`, in ASAP7 at the slow corner (SS,
0.63 V, 100 C), with nine SRAMs, `core_clk` at 1.0625 GHz behind four regional clock gates,
`lnk_clk` at 1.25 GHz, and `scan_clk` for shift.

![layout](runs/layout.png)

Routed layout of release 1.5, cells coloured by unit: receive and reorder red, release and egress
orange, sprayer, ingress and configuration light blue, transmit dark blue, pass-through green (the
two columns are stages 2 and 3); SRAMs hatched; spare cells white, and the 61 spares that release
1.5 uses magenta. From the final DEF of `make eco` at commit 840f132 (`runs/16_spares_eco.rst`).

**Status: signed off, releases 1.4 and 1.5.** `make signoff` from a clean checkout of commit
840f132 rebuilt release 1.4 and ended `SIGNOFF PASS mru: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`, made release 1.5's change on that layout and ended `SIGNOFF PASS
mru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`, and the project's own checks
on both layouts passed (`12 passed, 0 failed`). The release runs (`--release`, each in its own
`--out`) ended `SIGNOFF PASS mru: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults` and `SIGNOFF PASS mru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`, on
the figures of the runs with `--record` (commit 840f132). Release 1.5's layout freeze passed: no
cell added, removed, moved or resized, 101 nets rerouted, nothing changed from V6 up. Open, though
no check fails on them: the worst hold slack at the fast corner is +2.8 ps (release 1.4) and +3.1 ps
(release 1.5), one hold buffer pads a spare flop's scan input, the spares are 1.5% of the logic
cells rather than 1%, and mutant survivor 29 stays undecided. See `doc/release.rst`, Known limits.

Release 1.4 adds 702 spare cells to release 1.3's layout (inverters, buffers, two-input gates,
AND-OR and OR-AND, XOR, ties and 78 scan flops on the clock tree), so that a later fix can be made
in metal alone. Release 1.5 is the first such fix: the `plane_disable` register at 0x006, which
keeps a failed fabric plane out of the spray (`doc/interface.rst`, Configuration), made on release
1.4's routed layout by reconnecting 61 spares and routing 101 nets again on M1 to M6, with no cell
added, removed, moved or resized. Its sources are a patch (`eco/plane_disable.patch`) that `make`
applies to a copy, so `rtl/` and `tb/` stay release 1.4's (`doc/plan.rst`, Spare cells and
metal-only changes).

## Targets and results

Figures of release 1.4 from the sign-off run with `--record` on the layout of commit 02e64c1 (in a
clean checkout, `runs/16_spares_eco.rst`) and of release 1.5 from the run with `--record` on the
change made from it at commit 4374c11 (on the layout of 02e64c1), and from the project's own checks on those layouts, unless
the last column says otherwise. Release 1.3's figure (commit 48d7c1f) stands in brackets where it
moved. The SRAM views are typical only, so every figure that involves an SRAM is an estimate.

| target | limit | release 1.4 | release 1.5 | source |
|---|---|---|---|---|
| setup slack, func, SS / FF | >= 0 | +64.4 / +212.1 ps (+45.6 / +206.0) | +63.6 / +212.3 ps | sign-off `slack` |
| hold slack, func / shift, FF | >= 0 | +2.8 / +4.3 ps (+3.6 / +6.3) | +3.1 / +4.1 ps | sign-off `slack` |
| shift mode setup, SS | >= 0 | +6.55 ns (+6.52) | +6.54 ns | sign-off `slack` |
| hold buffers on the worst setup path at SS | none | none (one, `hold34308`) | none | `make setup-path-holds` |
| uncertainty, port budgets, derates | as specified | met | met | sign-off `sdc` |
| core_clk insertion with the SRAM clock pins, slow / fast | <= 350 ps | 333.7 / 222.3 ps (334.5 / 224.8) | 336.7 / 224.5 ps, the same tree with the change's parasitics | clock report with the run's parasitics |
| core_clk skew with the SRAM clock pins, slow / fast | <= 80 ps | 46.9 / 26.5 ps (56.8 / 37.0) | 49.9 / 28.7 ps | same |
| SRAM clock paths | regional gate only | all nine | all nine | same |
| lnk_clk insertion / skew, slow | <= 350 / 80 ps | 236.6 / 9.5 ps (221.9 / 8.5) | 236.6 / 9.5 ps | same |
| core flops behind a regional gate | >= 75% | 91.4% | 91.4% | same |
| hold buffers | <= 11,000 | 3,356 (3,182) | 3,356 | `make hold-buffers` |
| global route overflow | none | none (none) | no global route | the flow stops on any |
| spare cells | about 1% of the logic cells | 702, 1.5%, 87.0 um2 | 61 in use | `make spare-report` |
| cells added, removed, moved or resized by the change | none | | none (0, 0, 0, 0), 101 nets rerouted | sign-off `frozen`, `goals` |
| layers of the change | M1 to M6 and V1 to V5 | | M1 to M6 and V1 to V5; V6 to M9 unchanged | sign-off `frozen` |
| longest scan chain | may grow by its spare flops | 961 flops (957) | 961 | `make scan-shift` |
| SLVT share of cells | <= 28% | 3.9% (3.8%) | 3.9% | `make vt-mix` |
| outline | 1.6:1 from 52% | die 274.32 x 171.45 um, netlist 48.6% of the core | the same | `make check-floorplan`, sign-off `goals` |
| signal layers | M1-M7 | M2-M7, nothing above M7 | the same | sign-off `routing` |
| static IR drop per rail | <= 2% | 1.27% | 1.27% | sign-off `ir` |
| ingress / egress cycles per cell | <= 2.0 | 2.00 / 2.00 | 2.00 / 2.00, also with one plane disabled | bench `workload`, `plane_disable` |
| release latency | <= 8 cycles | 6 | 6 | bench `latency` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 (27 / 20) | 26 of 30 / 20 of 20 | sign-off `mutants` |
| coverage, lines and branches | >= 90% | 99.8% / 99.7% | 99.8% / 99.7% | sign-off `coverage` |
| cells after synthesis | <= 52,500 (goal); bar 96,000 | 46,010 (45,973) | 45,929 | sign-off `size`, `goals` |
| power, workload at TT | <= 93.0 mW (goal) | 92.65 mW (92.8), an estimate (SRAMs at the specification's figures) | 92.60 mW | sign-off `power`, `goals` |
| cell area | <= 11,300 um2 (goal) | 10,794 um2 (10,599) | 10,794 um2 | sign-off `goals` |
| DRC, LVS | clean | pass | pass | sign-off `drc`, `lvs` |

The power split by category (sign-off's power table of the record run, `make power-split`): macros
24.03 mW, clock network 6.12, registers 13.30 (the spare flops among them), combinational logic
16.36, hold buffers 1.85, of a table total of 61.65 mW (release 1.3: 24.08, 6.03, 13.21, 16.81,
1.64, 61.78). The block is one flat level, so no hierarchy is timed across.

The outline of 274.32 x 171.45 um is frozen and is also a goal of the locked limits. The RTL was
frozen at 61946f5 for releases 1.0 and 1.1; release 1.2 changed it at 80e38ec and bb16f19 and froze
it again at 56ba5d5, where releases 1.3 and 1.4 keep it. Release 1.5 changes it by its patch only.

### Rebuilding release 1.3

Release 1.3 is commit 7c4731f. In a clean checkout of it, with the sign-off command installed,
`make signoff` rebuilds its layout and runs its sign-off, and `make handoff` writes its views. Its
layout has no spare cells, and its lock is the one of today.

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
| `make ci` | the test command that CI runs: the sign-off command on the lock, design, bench, coverage and mutants; release 1.5's design and bench checks on the patched copy; the flow through placement with its stop checks; equivalence of the placed netlist; the early sign-off on the placed layout; the floorplan check |
| `make bench` | the twelve testbench runs on the RTL in Verilator (`make bench-sim` in the four-state simulator) |
| `make place` | synthesis, floorplan, scan swap, global placement with scan stitching, detailed placement |
| `make final` | clock tree, global and detailed routing, the final database and the GDS |
| `make signoff` | a clean rebuild of release 1.4 to GDS, the sign-off command and the project's own checks on it, then release 1.5's change on that layout, its sign-off (`signoff/mru_eco.toml`) and the same checks on the change |
| `make eco-src`, `make eco-synth`, `make eco-bench` | release 1.5's sources (the patch applied to a copy in `build/eco/src`), their synthesis, and the testbench on them |
| `make eco` | release 1.5's change on release 1.4's routed layout: the netlist change on the spares, the M6 capacity over the east memory column, the changed nets routed alone and spliced into the patched DEF, the GDS and its vias (plan, Spare cells and metal-only changes) |
| `make eco-checks`, `make handoff-eco` | the project's own checks on the change's layout, and release 1.5's hand-off views |
| `make spare-report` | the spare cells by type, area and clock branch and those in use, failing on a spare in a keep-out or below a local gate |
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
| `make eco-standin` | the routing half of `make eco` on a stand-in change of a layout: the configuration unit's nets across the east memory column, stripped and routed again |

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
- `doc/release.rst`: releases 1.5 to 1.0, their sign-off verdicts, hand-off views and known limits
- `tests/formal/README.rst`: the mutant proofs, their model and methods
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/models.rst`: the protocol models
- `runs/`: the table of runs and a record of each run that decided something
