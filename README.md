# ontinyent-mru

The MRU is the multicast sprayer and resequencer of the fabric element chip. It stamps each data
cell from the west link layer with a per-flow sequence number, sprays it over four fabric planes,
holds the cells that come back in four reorder memories, and releases them in order on the west
egress bus with a 32-link mask from the group table. A 576-bit link-layer path crosses the block in
three `lnk_clk` stages. The block is one flat level, `mru`, in ASAP7 at the slow corner (SS,
0.63 V, 100 C), with nine SRAMs, `core_clk` behind four regional clock gates, `lnk_clk` at
1.25 GHz, and `scan_clk` for shift. It comes in two speed grades on one layout: `core_clk` at
1.0625 GHz (the mission grade, `signoff/mru.toml`) and at 1.25 GHz (the fast grade,
`signoff/mru_fast.toml`).

![layout](runs/layout.png)

Routed layout of release 2.1, cells coloured by unit: receive and reorder red, release and egress
orange, sprayer, ingress and configuration light blue, transmit dark blue, pass-through green (the
two columns are stages 2 and 3); SRAMs hatched; spare cells white. From the final DEF of `make
final` at commit 4176668 (`runs/19_release21.rst`).

**Status: release 2.1, open on the mutant bar at both grades, every other check passed.** The
sign-off runs with `--record` on the layout of commit 4176668 ended `SIGNOFF OPEN mru_fast (not
signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults,
record` at 1.25 GHz and `SIGNOFF OPEN mru (not signed off): 27 passed; open: mutants; not
applicable: frozen, antenna, rebuilt, levels, faults, record` at 1.0625 GHz, on the same database.
`make signoff` in a clean checkout of faff0ae (the record committed) rebuilt the same layout and
ended `SIGNOFF OPEN mru_fast (not signed off): 28 passed; open: mutants; not applicable: frozen,
antenna, rebuilt, levels, faults` and `SIGNOFF OPEN mru (not signed off): 28 passed; open: mutants;
not applicable: frozen, antenna, rebuilt, levels, faults`; its eight own checks passed, and it
printed `8 passed, 2 failed`, the two being those verdicts. The release runs (`--release`) were
not run. The hand-off's checks against release 2.0's views printed `8 passed, 1 failed`, the
database's count of nets failing as in release 2.0.
The one open item is the mutant bar (24 of 30 caught against 26), below. Timing, clocks,
constraints, power, IR drop, DRC, LVS, equivalence, the gate-level simulation and the goals passed
at both grades. Missed besides: the M5 pins at the north and south edges are release 2.0's, which
moved 956 pins of release 1.5 along their edges (0.16 um on average, 0.67 um at most), so "the same
pins" against release 1.5 holds for edges, layers and order but not for those positions. Open
besides: hold at the fast corner is thin (+1.8 ps in func, +2.2 ps in shift), survivor 34 stays
undecided, and M6 keeps no spare track in global route. See `doc/release.rst`, Known limits.

Release 2.1 repairs two rules of the interface specification that release 2.0's RTL broke:
`ing_ready` is low after the edge that first samples `core_rst_n` low (Resets), and a flow's timer
skips no sooner than `timeout_limit` prescale periods after it starts (Release). Nothing else
changed in the RTL, and the register set is release 2.0's. The block was laid out again by the same
flow, whose last hold fix now also pads paths between registers, and run through sign-off at both
grades, open on the mutant bar alone. The held testbench checks both rules and passes at both
periods; on release 2.0's RTL every one of its 24 runs fails (`runs/19_release21.rst`). The change
is covered by those runs, by sign-off's gate-level simulation at both grades and by the equivalence
of the layout's netlist with the new RTL; against release 2.0's RTL the netlist is, as it must be,
not equivalent.

Release 2.0 is the 1.25 GHz speed grade: the block of release 1.5, with its `plane_disable` register
in the RTL, closed at `core_clk` 0.800 ns in the same slot and run through sign-off on one layout at
both grades, open on the mutant bar alone. The port budgets stay in picoseconds (375, 470 and 360
ps), so only the period and the SRAM powers differ between the grades (`doc/plan.rst`, Release 2.0:
the 1.25 GHz speed grade).

The metal-only change's steps in `eco/` (`make eco-standin`, `make eco-capacity`) are not used by
release 2.1's layout and stay outside the build and CI; they ran on release 2.1's layout at commit
4176668.

## Targets and results

Figures of release 2.1 from the sign-off runs with `--record` on the layout of commit 4176668 (in
clean checkouts, `runs/19_release21.rst`), one run at each grade on the same database, and from the
project's own checks on that layout, unless the last column says otherwise. Release 2.0's figure
(commit 7ee2b79, its runs with `--record`) stands in the last figure column. The SRAM views are
typical only, so every figure that involves an SRAM is an estimate.

| target | limit | fast grade, 1.25 GHz | mission grade, 1.0625 GHz | release 2.0 | source |
|---|---|---|---|---|---|
| setup slack, func, SS / FF | >= 0 | +11.9 / +129.5 ps | +84.7 / +193.7 ps (the `lnk_rst_n` path on `lnk_clk`; `core_clk`'s own paths +152.9 ps at SS) | +22.5 / +141.2 ps fast, +81.2 / +194.7 ps mission | sign-off `slack` |
| hold slack, func / shift, FF | >= 0 | +1.8 / +2.2 ps | +1.8 / +2.2 ps | +2.5 / +5.8 ps | sign-off `slack` |
| shift mode setup, SS | >= 0 | +6.56 ns | +6.56 ns | +6.59 ns | sign-off `slack` |
| `core_rst_n` to the `ing_ready` register, setup SS / hold FF | >= 0 | +76.7 / +26.1 ps | +217.7 / +26.1 ps | not a path (the register sampled the capture flop alone) | sign-off timing reports |
| hold buffers on the worst setup path at SS | none | none | | none | `make setup-path-holds` |
| uncertainty, port budgets, derates | as specified, budgets in ps at both grades | met | met | met | sign-off `sdc` |
| core_clk insertion with the SRAM clock pins, slow / fast | <= 350 ps | 321.6 / 213.3 ps | the same tree | 320.3 / 212.5 ps | clock report with the fast run's parasitics |
| core_clk skew with the SRAM clock pins, slow / fast | <= 80 ps | 38.8 / 23.1 ps | the same tree | 41.7 / 25.4 ps | same |
| port registers from the mean arrival | <= 5% of the period | 24.3 ps early at most (limit 40 ps) | 24.3 ps (limit 47 ps) | 26.6 ps | sign-off `clocks` |
| regional gate clock pins | within 20 ps | 0.1 ps | the same tree | 0.2 ps | clock report |
| SRAM clock paths | regional gate only | all nine | all nine | all nine | same |
| lnk_clk insertion / skew, slow | <= 350 / 80 ps | 234.8 / 7.9 ps | the same tree | 227.9 / 8.3 ps | same |
| core flops behind a regional gate | >= 75% | 91.4% | 91.4% | 91.4% | same |
| gate enables, worst setup / hold | >= 0 | regional +67.6 / +183.7 ps, local +215.1 / +84.9 ps | | regional +100.2 / +191.6 ps, local +213.5 / +92.3 ps | `make gate-enables` (final database, placement estimates) |
| hold buffers | <= 11,000 | 4,745 | 4,745 | 4,810 | `make hold-buffers` |
| global route overflow | none | none, with M6 holding back 10% and M2 to M5 and M7 25% | | none | the flow stops on any |
| spare cells | as in release 1.4 | 700, 86.3 um2 | 700 | 670, 84.0 um2 | `make spare-report` |
| longest scan chain | may grow by its spare flops | 960 flops | 960 | 960 | `make scan-shift` |
| SLVT share of cells | <= 28% | 7.3% | 7.3% | 6.1% | `make vt-mix` |
| outline | 274.32 x 171.45 um | the same | the same | the same | `make check-floorplan`, sign-off `goals` |
| signal layers | M1-M7 | M2-M7, nothing above M7 | the same | the same | sign-off `routing` |
| static IR drop per rail | <= 2% | 1.49% | 1.27% | 1.49% / 1.27% | sign-off `ir` |
| ingress / egress cycles per cell | <= 2.0 | 2.00 / 2.00 | 2.00 / 2.00 | 2.00 / 2.00 | bench `workload`, `plane_disable` |
| release latency | <= 8 cycles | 6 | 6 | 6 | bench `latency` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 24 of 30 / 20 of 20, open | 24 of 30 / 20 of 20, open | 24 of 30 / 20 of 20, open | sign-off `mutants` |
| coverage, lines and branches | >= 90% | 100% / 99.1% | 100% / 99.1% | 100% / 99.1% | sign-off `coverage` |
| cells after synthesis | <= 52,500 (goal); bar 96,000 | 47,730 | 47,730 | 47,639 | sign-off `size`, `goals` |
| power, workload at TT | <= 95.4 mW at the mission grade (goal) | 105.9 mW, recorded, not bounded | 92.23 mW | 105.8 / 92.12 mW | sign-off `power`, `goals` |
| cell area | <= 11,440 um2 (goal) | 10,943 um2 | 10,943 um2 | 10,902 um2 | sign-off `goals` |
| DRC, LVS | clean | pass | pass | pass | sign-off `drc`, `lvs` |

The power at 1.25 GHz by clock (`make power-domains` on the fast run's power table): `core_clk`
91.18 mW (54.69 of cells and SRAM views, 36.49 of SRAM power that the specification adds), `lnk_clk`
13.47 mW, leakage 1.27 mW, 105.92 mW in all. By category (`make power-split`): macros 28.09 mW,
clock network 6.99, registers 14.87, combinational logic 18.12, hold buffers 1.36, of a table total
of 69.43 mW.

The mutant bar is open at both grades: the draw on release 2.1's netlist, the same as on release
2.0's, catches 24 of 30, against 26. Survivors 25 and 31 lie in the receive framing that release 2.0 restructured for 0.800 ns, and
the held testbench does not reach them. Two tests that catch them (`make mutant-tests`) stand as
patches on a copy of the testbench, for the held testbench; the pending list (`tb/pending`) names
the two rows. Survivors 11, 13 and 21 are proved equivalent, and 34 stays undecided
(`runs/17_mutants_fast.rst`).

The outline of 274.32 x 171.45 um is frozen and is also a goal of the locked limits. Release 2.0
changes the RTL for the first time since release 1.2: the plane disable register of release 1.5's
patch, and the restructured receive, release, egress and configuration logic, each change proved
equivalent to release 1.5's RTL (plan, Release 2.0: the 1.25 GHz speed grade).

### Rebuilding release 2.0

Release 2.0 is commit 1899122. In a clean checkout of it, with the sign-off command installed,
`make signoff` rebuilds its layout and runs both sign-offs, and `make handoff` writes its views.
`make final` there gave the final DEF of release 2.0's record again (MD5 87166aaf...). Its
testbench is older than the lock's, which now holds the two rules of release 2.1, so `signoff lock`
fails there.

### Rebuilding release 1.5

Release 1.5 is commit 0a818f1. In a clean checkout of it, with the sign-off command installed,
`make signoff` rebuilds release 1.4's layout, makes release 1.5's change on it and runs both
sign-offs, and `make handoff-eco` writes its views. Its testbench is older than the lock's, which
now holds the plane disable cases in `tb/`, so `signoff lock` fails there.

### Rebuilding release 1.3

Release 1.3 is commit 7c4731f. In a clean checkout of it, with the sign-off command installed,
`make signoff` rebuilds its layout and runs its sign-off, and `make handoff` writes its views. Its
layout has no spare cells, and its testbench is older than the lock's.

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
| `make ci` | the test command that CI runs: the generated constraints checked against their parts; the sign-off command on the lock, design, bench, coverage and mutants of the fast grade; the flow through placement with its stop checks; equivalence of the placed netlist; the early sign-off on the placed layout; the floorplan check |
| `make constraints`, `make check-constraints` | the mode constraints of both grades and the fast grade's design description, written from `constraints/parts` and checked against them |
| `make bench` | the twelve testbench runs on the RTL in Verilator at both grades' periods (`make bench-sim` in the four-state simulator) |
| `make place` | synthesis, floorplan, scan swap, global placement with scan stitching, detailed placement, all at 0.800 ns |
| `make final` | clock tree, global and detailed routing, the hold trim and the last hold fix, the final database and the GDS |
| `make signoff` | a clean rebuild of release 2.1 to GDS, the sign-off command at the fast grade and at the mission grade on that one layout, and the project's own checks on it |
| `make equivalence-rtl` | the synthesized netlist of today's RTL proved against the RTL of an earlier commit (release 1.5's, 1ba1971, by default) |
| `make mutant-tests` | the tests for the mutant survivors on a copy of the held testbench, each run on the RTL and on the RTL with its survivor |
| `make spare-report` | the spare cells by type, area and clock branch and those in use, failing on a spare in a keep-out or below a local gate |
| `make eco-standin`, `make eco-capacity` | the metal-only change's routing steps on a stand-in change of a layout, and the free M6 tracks over the east memory column (plan, Spare cells and metal-only changes) |
| `make handoff` | the hand-off views of both grades in `build/handoff/` and their manifest, refused for a dirty working tree or a sign-off report older than the layout; `HANDOFF_LAYOUT=FOLDER` hands off another layout (integration notes, Hand-off views) |
| `make handoff-check` | each hand-off view read as its user would, the scan chains traced again, the models held to flat timing at each grade and the grades' constraints compared (`make handoff-check-cases` shows each check failing on a bad input) |
| `make handoff-diff HANDOFF_BASELINE=FOLDER` | every difference of the hand-off's LEF and SDC files against an earlier hand-off, each given its kind |
| `make model` | the protocol models (outside CI) |
| `make proofs` | the sequential miter proofs of single RTL changes in `tests/formal` (outside CI, about 45 minutes with four at a time; it ends non-zero while survivors 13 in its first scope and 29 stay undecided) |
| `make clock-report` | the clock tree figures of a database, two levels of gating and the SRAM clock pins included |
| `make power-split`, `make power-domains` | the sign-off power check's per-instance table by category, hold buffers on a line of their own, and split between `core_clk`, `lnk_clk` and leakage |
| `make gate-enables`, `make receive-buffers`, `make register-groups` | the enable slack and clock advance of the local and regional gates, the buffers on each side of the receive pins' framing branch, the register groups of the synthesized netlist |
| `make hold-buffers` | the hold buffers of the final layout by the paths they pad, failing above their limit |
| `make setup-path-holds` | the worst setup path at SS in the fast grade's sign-off timing reports, failing if it passes a hold buffer |

Results go to `build/`. A stage of the flow is redone when the content of its inputs changes, not
their dates. The whole flow from RTL to GDS takes about four minutes on 8 threads; a full sign-off
run takes about 30 minutes at each grade, and two at once may run out of memory on a 48 GB machine.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, OpenROAD, Verilator and Python 3, and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, which also says which tool runs each step.
`make model` needs Debian's `rumur`; `make proofs` needs Yosys with its SystemVerilog front end,
ABC (`yosys-abc`) and `yosys-witness`.

## Documents

- `doc/interface.rst`: ports, cell formats, registers, reset behaviour and ordering rules; the
  specification the testbench is written from
- `doc/plan.rst`: units, clocks, floorplan, pins, timing budgets at both grades, and each release's plan
- `doc/integration.rst`: what chip integration needs: outline, constraints, trunk plan, pass-through
  stage timing, reset rules, hand-off views
- `doc/release.rst`: releases 2.1 to 1.0, their sign-off verdicts, hand-off views and known limits
- `tests/formal/README.rst`: the mutant proofs, their model and methods
- `doc/design_review.rst`: the review findings and the test or run for each
- `doc/models.rst`: the protocol models
- `runs/`: the table of runs and a record of each run that decided something
