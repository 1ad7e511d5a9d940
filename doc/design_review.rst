Design review
=============

The plan was first reviewed twice, each time on the requirements and the plan alone, by working
concrete cases through it. The first review (R1 to R13) came before design work. The second (S1 to
S5) arrived while the RTL was being written, so its fixes changed RTL that already existed. Each
finding below was shown with a failing case, and the plan or the interface specification was
changed. None eases a requirement. The last column names the testbench run (``+test=NAME``) or the
flow step that covers the finding. The review of release 1.2's local clock gates (L1 to L4) follows
them.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - A lone cell on plane 0 is picked and popped in cycle 3, so in cycle 4 nothing keeps the north
       gate open and the beat-1 read is lost. The release gate closes before beat 0 reaches the
       egress register, and the window return repeats.
     - A gate stays open until every operation started under it has finished.
     - ``latency``, twenty lone cells with gating, beat 1, window returns and latency checked
   * - R2
     - high
     - Credit counters in the gated transmit region miss credit pulses while it sleeps. After 16
       lone cells no plane has credit and ingress stops for good.
     - Credit and window-return captures and counters run on the ungated branch.
     - ``latency`` and ``windows``, sixteen cells leave after the lone cells with credits held
   * - R3
     - medium
     - With one retiming register after the pick, a two-cell skid frees its entry a cycle late and
       picks fall 2.5 cycles apart.
     - The skid holds half the cycles from pick to egress register, rounded up.
     - ``backpressure`` and ``workload``, egress rate with ``egr_ready`` toggling
   * - R4
     - medium
     - At full load the arbiter always has a ready flow, so a response waits without bound.
     - A waiting response makes the arbiter leave out its next pick.
     - ``config``, register reads under full load, response delay bounded
   * - R5
     - medium
     - Giving the receive port the two cycles after each beat moved the pick to cycle 4 and cut the
       latency margin to one cycle.
     - Slots of two cycles per cell, superseded by the slot rule of S2.
     - ``latency``, release latency of 6 cycles
   * - R6
     - high
     - Plane 1 is busy every other cycle pair, so the in-order head of a flow waits there, its timer
       runs out and the arrived cell is skipped.
     - The timer runs only while no head of the flow equals its expected sequence.
     - ``fullrate``, in-order cell waiting on a busy plane is released with no loss
   * - R7
     - high
     - A flow with all windows closed holds its next ingress cell, ``ing_ready`` stays low, and the
       restart that would reopen it waits behind it.
     - A data cell waiting longer than the ingress limit is dropped and counted.
     - ``windows``, closed windows, then a restart and another flow's cell get through
   * - R8
     - high
     - A restart with cells in flight zeroed sequences and counts, so a late return drove a count
       below zero and an old cell was released in the new run.
     - A restart clears only counts that stand at 4 and keeps every sequence. Counts never go below
       zero.
     - ``windows``, restart after four losses on one plane
   * - R9
     - high
     - After a core reset right after an ingress beat 0, the held beat 1 is taken as a header.
     - A beat with last high where beat 0 is expected is discarded and counted.
     - ``core_reset``, reset right after a beat 0 on ingress and on each plane
   * - R10
     - medium
     - A cell held in a plane while its flow runs on comes back looking ahead of the expected
       sequence and collides with a new cell.
     - A cell is live only within a fixed range ahead of the expected sequence, now 256 (see S5).
     - ``stale``, one cell held for 1,100 cycles during a full-rate flow is dropped as stale
   * - R11
     - high
     - Port registers sit under all five clock branches, and a gate fed from ``ing_valid`` makes a
       port endpoint clocked about 200 ps early.
     - The branches are balanced at the leaves, and every port is captured on the ungated branch
       before it reaches a gate.
     - the project's clock report (five branches within 26.6 ps, gate pins within 0.1 ps) and
       sign-off ``clocks`` for port registers at both corners, second sign-off run
   * - R12
     - medium
     - 518 receive pins per edge do not fit on M5 over a 40 um channel.
     - Receive pins on M5 and M7 over a channel widened to 100 um (see the floorplan run).
     - floorplan step and the floorplan check of pin sides
   * - R13
     - low
     - Two stacked memories with 2 um halos need 172 um against a 168.75 um core.
     - A 1 um gap that no cell uses, a core of at least 169.2 um, wider columns.
     - floorplan step and the floorplan check of keep-outs
   * - S1
     - high
     - A lost cell 0 is found from cell 4, whose gap return frees a window while the expected
       sequence is still 0. Cells sprayed 16 or more ahead are dropped as stale until the sequence
       wraps, about 1,000 good cells.
     - The gap count is stored with the cell that reveals it, and those window returns go out when
       that cell is released or dropped.
     - ``loss``, one lost cell in a flow of 40, only that cell is lost
   * - S2
     - high
     - One flow over planes with delays of 0, 2, 4 and 6 cycles: receive writes own the memories in
       a pattern that no release offset avoids, so the flow runs at one cell per four cycles.
     - Each receive port holds two cells, and the release reads first while at most one waits.
     - ``fullrate``, one flow over planes with delays of 2, 4, 6 and 8 cycles at one cell per two
       cycles
   * - S3
     - medium
     - The release gate closes while beat 1 of the last cell waits for ``egr_ready``, and the beat is
       sent again in every cycle.
     - A gate stays open while any valid output register in its region is high.
     - ``backpressure``, the last beat held by ``egr_ready`` moves exactly once
   * - S4
     - medium
     - Cells in the planes during a core reset arrive after it and are queued as new traffic.
     - The interface specification requires the resets of both plane ends to overlap for longer
       than anything can stay in the planes.
     - ``core_reset``, planes reset with the block, no cell from before the reset delivered
   * - S5
     - high
     - A flow loses all 16 outstanding cells and is restarted. The next cell is 16 ahead and is
       dropped as stale, and so are the next 1,008.
     - The live range is 256 sequences, and the summary keeps the head's full sequence so the
       timer can skip the lost ones.
     - ``windows`` and ``loss``, restart after losing all 16 outstanding cells, cells 255 ahead
       live and 256 ahead stale

The plan's live range of 16 sequences was first widened to 512 for S5. Working R10 through that
rule showed that a cell held while its flow continues on the other three planes comes back about
474 ahead, so the range was set to 256, which keeps both cases.

Review of the local clock gates
-------------------------------

Release 1.2 adds local clock gates to the wide registers (plan, Local clock gates). Its plan was
reviewed on the requirements, the plan and the released design's documents, and four faults were
shown against the released RTL. The plan was changed for each, and none eases a requirement.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - L1
     - high
     - The egress register gated by the read pipeline alone: with ``egr_valid`` high and
       ``egr_ready`` low, beat 1 of a cell at the skid head loads ``egr_data`` while ``egr_valid``
       and ``egr_last`` keep beat 0's values, so the neighbour takes beat 1's data twice and the
       header is lost. Gating it on its real load condition puts ``egr_ready`` on a gate enable,
       a port endpoint clocked 50 to 80 ps ahead of the mean.
     - The egress register keeps its multiplexer, listed as an exception with its reason.
     - ``backpressure`` (``egr_ready`` toggling with cells in flight); sign-off ``clocks`` (port
       registers near the mean arrival)
   * - L2
     - medium
     - A gate on the transmit output beat enabled by the push alone blocks the edge that loads
       beat 1, so beat 0 goes out twice and every payload is lost. Registering the pick a cycle
       earlier instead would move beat 0 on the transmit pins a cycle later than specified.
     - Each group's enable covers every load of the group and comes from flops. No group moves by
       a cycle.
     - ``workload``, ``latency`` and ``fullrate``; sign-off ``rtl`` and ``equiv``; the clock
       report traces every local gate's enable back to flops
   * - L3
     - medium
     - A 32-bit configuration register with a synchronous reset, gated by its write enable: after
       a write of 1 and a core reset the gate never opens, a read returns 1 instead of the reset
       value, and a group-table write then stores a flipped mask bit.
     - A group with a reset value has its gate opened by the reset, as the regional gates are, or
       keeps its multiplexer. ``table_flip_data``, the only such group, has its gate opened by the
       reset.
     - ``core_reset`` and ``config``; the four-state reset check on the layout
   * - L4
     - medium
     - Without the multiplexer the paths from the plane receive data pins to the ring entries lose
       about 18 ps and become the shortest hold paths. Padding them in front of the branch to the
       framing decode would add a hold buffer to the slowest path from these pins.
     - Each pin's ring entry loads get a buffer of their own after the branch, and the nets up to
       it are kept, so hold repair pads only the entry side. The buffers count in the layout and
       power figures.
     - sign-off ``slack`` (hold in both modes at the fast corner, setup at the slow corner);
       ``make receive-buffers`` counts the buffers on each side of the branch (none before it).
       The worst setup path at the slow corner still ends in one hold buffer, put there for
       another framing path to the same flop (run record, local gates)

Open risk, not a finding: ``core_clk`` insertion is estimated at 320 to 360 ps against a limit of
350 ps. The first clock tree run measures it.

Review of the hold repair and clock sinks
-----------------------------------------

Release 1.3 changes the flow only (plan, Hold repair and chain order). Its plan was reviewed against
release 1.2's layout and records, and three faults were found. The plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - H1
     - high
     - An SRAM clocked from the nearest leaf found through the local gates. Beside reorder memory 0
       that leaf sits under a ring-entry gate of plane 0, which is closed while the plane is idle.
       The arbiter's beat-0 read in c3 then sees no edge in c3 or c4, the read multiplexer passes
       the previous word, and in c6 the egress bus carries another cell's data and mask; a lone
       arriving cell also loses its beat-1 write. Timing, equivalence before the tree and shift
       (local gates held open) would all pass.
     - Each SRAM clock pin has a leaf of its own beside the pin, fed from its regional branch above
       every local gate and padded to its region's mean arrival. The clock report fails if an SRAM
       clock path passes any gate but its regional gate.
     - The clock report's SRAM path check, and its case ``clock_report_sram_local_gate.mk``, which
       fails; sign-off ``gatesim`` on the routed netlist, whose runs release cells from idle planes
   * - H2
     - high
     - One new margin taken from release 1.2's worst shift hold (+16.6 ps, a scan input whose
       neighbours split at a gate, where the 5% derate applies to tens of picoseconds of unshared
       clock path) is at least 8.4 ps plus an allowance. Neighbours on one leaf have 5 to 20 ps of
       estimated slack, so a 13.4 ps margin would still pad about 61% of them (some 7,600 scan
       inputs) and leave about 3,400 buffers of the 11,000 for group boundaries and the 3,254
       functional ones.
     - The margins are set by kind of path from a trial layout with the new chain order, each the
       worst excess of the flow's estimate over sign-off's slack plus an allowance, and the
       expected buffers of each kind are tabled against the target before the full run. Within a
       leaf group the chain runs from the latest clock arrival to the earliest, so the capturing
       flop is clocked no later than the launching one.
     - The correlation table by kind (after the tree, at global route, sign-off extraction) and the
       hold buffers by kind before and after (plan, Hold repair and chain order; run record, hold
       repair)
   * - H3
     - medium
     - Hold buffers removed from the routed database on one timing view. The kit's scan flop
       conditions its SI hold arcs on SE high and its D hold arcs on SE low, each with a default
       arc beside it, so a view with ``scan_en`` held low can find the 12,388 scan-input buffers
       unneeded and shift then fails at every group boundary; the shift view can do the same to
       the receive-pin buffers. On a +15 ps path with a string of three 11 ps buffers, each
       removal alone leaves +4 ps and all three together -18 ps.
     - The trim stage after detailed routing removes only the last buffer of a string whose loads
       are all register or SRAM data pins, so no path loses two in one round, and only where each
       mode at each corner, timed in a run of its own on extracted parasitics with the sign-off
       constraints and derates, keeps 5 ps without it. Each round is rerouted, extracted and timed
       again.
     - The trim stage checks every remaining hold buffer in all four views after its last round
       and stops the flow on a miss; sign-off ``slack`` (hold in both modes at every corner) on the
       trimmed layout

Review of the spare cells and the plane disable ECO (releases 1.4 and 1.5)
--------------------------------------------------------------------------

Release 1.4 adds spare cells to the base layers and release 1.5 makes the ``plane_disable``
register in metal alone on them (plan, Spare cells and metal-only changes). The plan was reviewed
against the RTL, the floorplan and release 1.3's layout, and four faults were found. The plan was
changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - E1
     - high
     - Every spare flop clocked from its area's regional branch, and the new flops beside the plane
       choice in the sprayer region, while the RTL puts them on the configuration unit's
       free-running clock. With the block idle, a write of 0x2 to 0x006 is taken, is pending at the
       fourth edge, and in that cycle no sprayer enable term is high, so the edge that makes the
       write never reaches the flop. The response says status 0 and plane 1 keeps getting cells.
       Equivalence fails too, since the gate is read as the register's enable.
     - Each area gets spare flops on every branch that clocks flops there, the ungated branch
       included. An ECO register uses a spare on its RTL clock's branch.
     - The testbench case that writes the register with the block idle and then sends traffic;
       equivalence of the ECO netlist with the patched RTL (``signoff/mru_eco.toml``);
       ``make spare-report`` on both layouts
   * - E2
     - high
     - The ECO aimed at M1 to M5. The configuration unit's read logic lies west of the east memory
       column and the plane choice east of it. The column blocks M1 to M4, its gap is closed on M2
       to M4, M5 runs north to south, and every wire across the column runs on M6, so a route on
       M1 to M5 fails for the nets that must cross.
     - The change uses M1 to M6 and their vias, M6's free tracks over the east column are counted
       before the route, and the layers are named before it.
     - The ``[frozen]`` layer list of the ECO's sign-off; the capacity check over the column in
       the run record
   * - E3
     - high
     - The changed nets routed on the routed database. The router there also moves neighbouring
       wires and clock trunks, whatever their wire type or ``dont_touch``, so the ``[frozen]``
       layer list fails and the clock tree is no longer the start layout's.
     - The changed nets are routed in a session of their own from the DEF, every other net held as
       special wiring, and their wiring is spliced into the patched DEF. The clock tree is kept in
       the ``[frozen]`` table.
     - The ECO's ``[frozen]`` check (base layers, clock tree, layers), ``nets_rerouted`` among its
       figures, and the comparison of the final DEF with the patched one outside the changed nets
   * - E4
     - high
     - The patch found by resynthesizing the new RTL and copying the logic that differs. One more
       term in each eligible signal changes the next state of about 277 registers (192 window
       count bits, 12 credit bits, 35 choice and stamp bits, 32 ingress queue bits, 6 response
       bits), whose fan-in covers the whole plane choice, far more than the spares of the block.
     - The netlist patch is written by hand: each plane's transmit room net feeds only its eligible
       term, so one spare gate on each room net with the inverted disable bit gives the patched
       function, beside the decode and the read and write terms. Release 1.4 keeps the four room
       nets, and the read terms, under their RTL names.
     - Equivalence of the ECO netlist with the patched RTL; the ECO's ``[frozen]`` figures (no cell
       added, removed, moved or resized)

Review of the 1.25 GHz speed grade (release 2.0)
------------------------------------------------

Release 2.0 closes the block at ``core_clk`` 1.25 GHz in the same slot and signs the one layout
off at both grades (plan, Release 2.0: the 1.25 GHz speed grade). The plan was reviewed on the
requirements and the whole plan, against the budgets, at limits and at mode changes. Two faults
were found, each checked against release 1.4's slow-corner setup report timed again at 800 ps, and
the plan was changed. Neither eases a requirement. The review recomputed and found right the slack
of the SRAM and group table paths at 800 ps, the gate enables after the gate advance (+53 ps
worst), insertion and skew against the limits, the scaled SRAM powers, the area budget against the
outline, and the skid with one retiming stage on the release side.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - id
     - severity
     - failing case
     - fix in the plan
     - test or run
   * - S1
     - high
     - The plan scaled the port budgets with the period (320 ps at ingress and egress, 400 ps at
       plane ports and ``core_rst_n``), as if the neighbours kept the same share of the cycle. The
       budgets stand for the neighbours' clock-to-output and wires, which a faster clock does not
       shorten, and the link layer already works to 360 and 470 ps at 800 ps. The worst path,
       ``pl2_rx_valid`` to ``u_rx2.entry_head[1]``, uses 376.6 ps, so with 470 ps outside it has
       300 ps and misses by 76.6 ps, not the 6.6 ps planned. Ingress and egress paths lose 55 ps
       more each. The block would sign off against budgets that the chip does not give.
     - The fast grade keeps the specified budgets in picoseconds (375, 470 and 360 ps), so only the
       period and the SRAM powers differ. The estimate is redone, and each port pin drives only the
       last select in front of its capture flops, with both next values computed the cycle before.
     - The fast grade's sign-off ``slack`` and ``sdc`` on the locked budgets; the worst plane input
       and ``egr_ready`` paths before and after the change, in the run record of release 2.0
   * - S2
     - low
     - The power targets were derived twice and disagree. A layout that meets 112.4 mW at 1.25 GHz
       can draw 95.5 mW at 1.0625 GHz and miss that target, while one that meets 95.4 mW is always
       below 112.2 mW, so the fast bound never binds. The ``lnk_clk`` part and leakage do not scale
       with ``core_clk``.
     - One bound, at the mission grade (95.4 mW, 3% over release 1.5). The power at 1.25 GHz is
       recorded and tabled with its split between ``core_clk``, ``lnk_clk`` and leakage.
     - Sign-off ``power`` and ``goals`` at both grades; the power split table in the run record of
       release 2.0
