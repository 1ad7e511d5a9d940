Protocol models
===============

We model-check the ordering rules of the MRU in two Murphi models. The message model
(``model/messages.m``) follows one flow through the sprayer, the planes and the resequencer, one
message at a time. The pipeline model (``model/pipeline.m``) follows the receive ports, reorder
memories, queue tables, summaries and the release path cycle by cycle. Both are at the smallest size
at which requests collide. ``make model`` builds every configuration with Rumur, compiles it with
``cc -O2 -mcx16`` and runs it with a five-minute limit. It runs outside CI. A run that fails, times
out or cannot be built fails the target, and so does a counterexample run that no longer finds its
counterexample.

Message model
-------------

The sprayer stamps each cell with the flow's next sequence and the (flow, plane) plane sequence and
sends it on any plane whose window count is below its limit. A plane keeps its cells in order, may
hold them for any time within the residency limit below, and may lose any of them. Window returns
travel back as a count per plane. The resequencer keeps a queue per plane, the expected sequence
``E`` and the expected plane sequence per plane. On arrival a cell is checked for a plane-sequence
gap, judged live or stale against ``E``, and queued with its gap count. A queued head equal to ``E``
is released with one return plus its gap count. A stale cell is dropped with the same returns at
once. The timer may expire in any state where it runs (cells queued, no head equal to ``E``), which
covers every programmed timeout down to one tick. A restart is allowed only when nothing of the flow
is in the planes, queued or in flight as a return, and it sets the closed window counts to zero.

We model one flow, because flows share only the planes, the transmit credits, the return ports and
the arbiter, and each of these only delays a flow's messages. The model already allows any delay,
any plane choice and any release order between flows, so a second flow adds no behaviour to the
first.

.. list-table:: Sizes
   :header-rows: 1

   * - quantity
     - design
     - model
   * - planes
     - 4
     - 2
   * - window per (flow, plane)
     - 4 cells
     - 2 cells
   * - sequence
     - 10 bits
     - 5 bits
   * - live range
     - 256
     - 8
   * - plane sequence and gap count
     - 2 bits
     - 1 bit
   * - restarts in a row with no arrival of the flow
     - 15
     - 1
   * - cells of its flow sprayed after a cell that is still in a plane
     - fewer than 768
     - fewer than 24

The live range keeps its ratio to the sequence space (a quarter). The last two rows are limits on
the environment, derived below, and the model does not go past them.

The model carries one ghost bit above the sequence, so the checks can tell a cell that is behind
``E`` from one that is ahead. The design logic in the model only uses the sequence modulo its width.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - how
   * - in order, no duplicate
     - a released cell must carry exactly ``E``, and ``E`` only moves forward
   * - no good cell lost
     - a cell dropped as stale must be one whose sequence was already skipped
   * - window counts
     - stay in 0 to 2, and a return that finds a count of zero is an error
   * - no leak
     - each count equals the cells it covers: in the plane, queued, gap counts held, lost after the
       last arrival, returns in flight. When quiescent, only lost cells remain, and only a window
       whose every cell was lost stays closed.
   * - gap count
     - the plane-sequence gap equals the number of cells lost since the last arrival
   * - unexpected messages
     - an arrival for a full queue, and two heads equal to ``E``, are errors
   * - no queued cell behind ``E``
     - every queued cell is live
   * - deadlock
     - some rule is enabled in every state that is not quiescent, and from every state a
       quiescent state can be reached

Pipeline model
--------------

One rule is one ``core_clk`` cycle. Its inputs are which planes present a beat 0, which flow timers
expire, which ready flow the arbiter picks and ``egr_ready``. Beat 1 always follows in the next
cycle, as the interface specification requires. The sprayer and the planes run between cycles, since
a plane may hold a cell for any time. A cell may go to a plane only while its (flow, plane) window
count is below the queue depth and the residency limit holds, and the count falls when the return
leaves on ``plP_win_out``.

Each receive port captures into two cell entries, each a beat-0 and a beat-1 register. A slot is two
cycles on one plane, either a write (beat 0, table read and the live and full checks in its first
cycle, beat 1 and the table write in its second) or a read (beat 0 and the table row in its first
cycle, beat 1 in its second). The release may start a slot only if no slot is in its second cycle
and at most one captured cell waits. The receive port starts a write when a cell waits, no slot is
in its second cycle and the release does not start one. The arbiter picks a ready flow and issues
the beat-0 read in the same cycle, at most once every two cycles, and only when the skid has room.
The read data passes the 4:1 mux register and reaches the egress register or the two-cell skid three
cycles after the pick. Memory rows are addressed {flow, slot, beat}, as in the design, and each beat
written holds its flow, sequence and beat number, so every read shows which beat it returned.

Every comparison of sequences in the pipeline is an equality or a difference, so the model stores
each flow's sequences relative to its ``E``. This divides the state count by up to eight per flow.
Traces therefore show ``E`` as 0 and a cell behind ``E`` with a high sequence.

.. list-table:: Sizes
   :header-rows: 1

   * - quantity
     - design
     - model
   * - planes and flows
     - 4 planes, up to 32 flows
     - 2 planes and 1 flow, or 1 plane and 2 flows
   * - queue per (flow, plane)
     - 4 cells
     - 2 cells
   * - capture buffer per plane
     - 2 cells
     - 2 cells
   * - egress skid
     - 2 cells
     - 2 cells
   * - pick to egress register
     - 3 cycles
     - 3 cycles
   * - sequence, live range
     - 1024, 256
     - 8, 4

The pipeline's live range is half its sequence space. Here the range only sorts out cells whose
sequence a timer already skipped, and the message model covers the range itself.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - how
   * - memory and table ownership
     - at most one user of a reorder memory, and of a queue table, in any cycle
   * - capture buffer
     - a beat register is never loaded while it holds a beat not yet written, and beat 1 is in
       its register when the write slot needs it
   * - data
     - each read returns the beat written for that flow and slot, queued rows hold their cell's
       two beats, and the summary head matches the queue table
   * - order
     - cells leave on egress in sequence order per flow, never split, never twice
   * - skid
     - never overflows under any ``egr_ready`` pattern
   * - no queued cell behind ``E``
     - every queued cell is live
   * - deadlock
     - from every state, a state with no cell in the planes or anywhere in the MRU can be reached
   * - full rate
     - in the rate configuration, after 16 cycles a flow is picked every two cycles

The rate configuration sends one flow at one cell every two cycles, alternating over the two planes,
with a fixed delay of 0 to 3 cycles on each plane (all 16 pairs), ``egr_ready`` high and no timer
expiry. It loads each memory twice as hard as the four-plane case, where a plane carries one cell
every eight cycles, and it meets every phase between the two planes' arrivals. It cannot reproduce
the four-plane case itself, so the testbench run ``fullrate_skewed_planes`` below must measure it.

What had to be decided
----------------------

The models rest on these choices. Each is written into the model and should match the RTL.

* A capture entry is freed one register at a time. The beat-0 register takes a new cell from the end
  of the write slot's first cycle, the beat-1 register from the end of its second. Held as a whole
  until beat 1 is written, two entries are not enough (``pipeline_capture_per_cell``).
* ``E`` advances at the end of the pick cycle. A slot updates the summary (count, head pointer and
  head sequence) at the end of its second cycle.
* A flow's timer is held while any of its cells waits in a capture entry, while a write slot of the
  flow is in its second cycle, and while a read slot of the flow is in its second cycle. The
  interface specification gets the last one by clearing the timer count whenever ``E`` moves.
* A cell counts against the skid from its pick until its beat 1 is in the egress register.
* A restart zeroes only counts of 4 (closed) and is issued only on an idle flow, so a window return
  never finds a count of zero. The model treats such a return as an error rather than ignoring it.

Two limits on the environment follow from the live range of 256. Every sequence not yet released
holds a window slot, so a flow is at most 16 ahead of ``E``. A restart gives back up to 16 slots
without moving ``E``, so up to 15 restarts in a row (240 forgiven slots) with no arrival of the flow
leave every new cell live. In the other direction, a cell that stays in a plane while 768 or more
cells of its flow are sprayed after it comes back looking live and is queued behind ``E``. At the
full rate of one flow that is 1,536 cycles, and the interface specification states both limits. A
live range of 512 would allow 31 restarts, but a cell could then stay in a plane only while fewer
than 512 cells of its flow are sprayed (1,024 cycles), which the 1,100-cycle hold of design review
R10 exceeds. The model passes with either range inside its own limits
(runs ``messages`` and ``messages_half_range``).

Results
-------

The runs below are from ``make model`` on the project machine, with four threads for the passing
runs and one thread for the counterexample runs. The times are Rumur's own, exploration and liveness
proof together, and leave out the build. A clean run of the whole target took 5 min 54 s, and most
of the time outside the runs went to compiling the nine pipeline configurations.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - result
     - states
     - time
   * - ``messages``
     - as specified
     - no error
     - 2,281,344
     - 30 s
   * - ``messages_half_range``
     - live range half the sequence space, 8 cells of residency
     - no error
     - 341,952
     - 4 s
   * - ``pipeline_planes``
     - 1 flow, 2 planes
     - no error
     - 1,298,912
     - 147 s
   * - ``pipeline_flows``
     - 2 flows, 1 plane
     - no error
     - 38,788
     - 4 s
   * - ``pipeline_rate``
     - rate configuration
     - no error
     - 384
     - 0 s
   * - ``messages_plan_rules``
     - gap returns at arrival, live range 4
     - good cell dropped as stale
     - 1,273
     - 0 s
   * - ``messages_plan_live_range``
     - live range 4
     - good cell dropped as stale
     - 1,263
     - 0 s
   * - ``messages_two_restarts``
     - two restarts in a row
     - good cell dropped as stale
     - 13,694
     - 1 s
   * - ``messages_long_residency``
     - a cell stays in a plane while 24 cells of its flow are sprayed
     - queued cell behind ``E``
     - 490,368
     - 11 s
   * - ``pipeline_rate_plan_ownership``
     - plan's ownership rule, rate configuration
     - full rate missed
     - 258
     - 0 s
   * - ``pipeline_release_first_at_two``
     - release first even with two cells waiting
     - capture buffer overwritten
     - 2,027
     - 1 s
   * - ``pipeline_capture_per_cell``
     - capture entry freed only after beat 1 is written
     - capture buffer overwritten
     - 2,744
     - 0 s
   * - ``pipeline_timer_write_slot``
     - timer not held by a write slot's second cycle
     - queued cell behind ``E``
     - 178
     - 0 s
   * - ``pipeline_timer_read_slot``
     - timer not held by a read slot's second cycle
     - queued cell behind ``E``
     - 1,919
     - 0 s

The passing runs also show that an arrival never finds its queue full and a queued cell never falls
behind ``E``, so ``cnt_full_drop`` counts only a sender that breaks its windows, and no head ever
has to be discarded as stale.

Not run to the end: the pipeline with two flows and two planes. A manual run of its safety checks
alone, without the liveness property, was stopped after ten minutes at 20.2 million states with 2.5
million still queued. It had found no error by then, which is no pass. It is left out of ``make
model``, and the two cut-down configurations cover its collisions between them: two flows on one
memory in ``pipeline_flows``, one flow across two memories and the read mux in ``pipeline_planes``.

What the models leave out
-------------------------

* Transmit credits and buffers, the ingress port and its limit, and the round-robin plane choice.
  They only delay cells, and the message model takes any delay and any plane.
* Configuration cells, responses on egress, the group table and its error correction.
* Framing, orphans, cut cells and resets (design review S4 is an integration rule).
* Regional clock gating (design review S3).
* Lost cells and gap counts in the pipeline model, and with them the queue of several window
  returns per (plane, flow). The pipeline sends one return per slot.
* Retiming stages between the pick and the egress register.
* The specification's rule that a flow is not picked in the cycle after its ``E`` changed. The
  model allows that pick, which only adds behaviour.

Counterexamples and testbench cases
-----------------------------------

Each counterexample below is kept as a ``make model`` run that must still find it, and each becomes
a testbench case. Full traces are in ``build/model/RUN.log`` after ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - case
     - what the model shows
     - testbench stimulus
   * - ``gap_return_deferred`` (design review S1, run ``messages_plan_rules``)
     - Cells 0 and 1 go to plane 0, 2 and 3 to plane 1. Cell 0 is lost, cell 1 reveals the gap and
       its return reopens the window at once. Cell 4 goes to plane 0 while ``E`` is still 0,
       arrives 4 ahead and is dropped as stale.
     - One flow at full rate on four planes, and the plane model drops cell 0. Expect
       ``cnt_lost`` = 1, ``cnt_gap`` = 1, ``cnt_stale`` = 0, every other cell released in order,
       and the returns for cells 0 and 4 on ``pl0_win_out`` only when cell 4 is released.
   * - ``restart_after_total_loss`` (design review S5, run ``messages_plan_live_range``)
     - Both cells of plane 0's window are lost and the flow is restarted. Cells 2 and 3 go to
       plane 0 and cell 4 to plane 1. Cell 4 arrives 4 ahead of ``E`` = 0 and is dropped.
     - Drop all 16 outstanding cells of a flow, wait longer than a cell can stay in the planes,
       restart it, send 40 more. Expect all 40 released, ``cnt_lost`` = 16, ``cnt_stale`` = 0.
       Repeat with only plane 0's four cells dropped.
   * - ``restart_limit`` (run ``messages_two_restarts``)
     - After a restart that forgives four slots, a second restart with no arrival between forgives
       two more. Cell 8 then arrives 8 ahead of ``E`` = 0 and is dropped.
     - Fifteen rounds of: send 16 cells of one flow, drop them all, wait, restart. Then send 40
       cells. Expect all 40 released and ``cnt_stale`` = 0.
   * - ``long_residency`` (design review R10, run ``messages_long_residency``)
     - Cells 0 and 1 stay in plane 0 while timers skip them and the flow goes on over plane 1.
       When ``E`` is 25, cell 0 arrives 7 ahead modulo 32 and is queued behind ``E``.
     - Hold one cell in plane 0 for 1,400 cycles (700 sequences) while its flow runs at full rate
       on the other planes. Expect it dropped as stale, ``cnt_stale`` = 1, all others in order.
   * - ``fullrate_skewed_planes`` (design review S2, run ``pipeline_rate_plan_ownership``)
     - With plane delays of 0 and 2 cycles both planes' arrivals land in the same cycle, the
       receive writes block every two-cycle window but one in four, and picks fall four cycles
       apart. Every pair of unequal delays misses the full rate.
     - One flow at one cell per two cycles over four planes with delays 0, 2, 4 and 6 cycles, then
       1, 0, 3 and 2, with ``egr_ready`` high. Expect ``FIGURE egress_cycles_per_cell`` of 2.0.
   * - ``capture_release_first`` (run ``pipeline_release_first_at_two``)
     - Plane 0 brings a cell every two cycles for two flows while the release takes every free
       slot. A third cell's beat 0 lands on a waiting cell.
     - Plane 0 at one cell every two cycles, alternating two flows, with cells of both flows
       already queued on plane 0 and ``egr_ready`` toggling. Expect every cell released in order,
       ``cnt_orphan`` = 0 and the capture-overflow assertion silent.
   * - ``capture_per_beat`` (run ``pipeline_capture_per_cell``)
     - With an entry freed only after its beat-1 write, a beat 0 arriving in that write's second
       cycle has no entry.
     - The stimulus of ``capture_release_first``. Full-rate arrivals on one plane bring a beat 0
       in the second cycle of a write slot, which this case needs.
   * - ``timer_write_slot`` (run ``pipeline_timer_write_slot``)
     - Cell 1 is queued on plane 1 while cell 0 is in its write slot's second cycle on plane 0. The
       timer expires, ``E`` skips 0, and cell 0 is queued behind ``E`` and blocks its queue.
     - ``timeout_prescale`` = 0 and ``timeout_limit`` = 1. Plane 0 brings cell 0 one, then two,
       cycles after plane 1 brings cell 1. Expect cells 0 and 1 released and ``cnt_lost`` = 0.
   * - ``timer_read_slot`` (run ``pipeline_timer_read_slot``)
     - Cells 1 and 2 are queued on plane 1. In the cycle after cell 1 is picked, the summary still
       shows cell 1 as head, the timer expires and ``E`` skips 2.
     - Same timer settings. Cell 0 queued on plane 0, cells 1 and 2 on plane 1. Expect 0, 1 and 2
       released in order and ``cnt_lost`` = 0.
