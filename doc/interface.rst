MRU interface specification
===========================

The MRU takes cells of two 256-bit beats from the west link layer, stamps each data cell with a
per-flow sequence number and sprays it over four fabric planes. Cells that come back from the
planes are held per flow and per plane in four reorder memories and released in order on the west
egress bus, each with a 32-link mask from the group table. Configuration requests arrive as cells on
the ingress bus and are answered by response cells on the egress bus. A 576-bit link-layer path
crosses the block on its own clock and has no logical connection to the rest.

This document is what the testbench is written from. Every number that verification needs is
given here once. Where two requests can meet on one resource, the outcome is stated, or the order
is stated to be free.

Speed grades
------------

The block comes in two grades that differ only in the period of ``core_clk``. One layout serves
both, so the ports, their cycles and every count below are the same at each. The mission grade runs
the fabric PLL at 1.0625 GHz. The fast grade runs it at 1.25 GHz, the link layer's rate, for a
faster part of the fabric element.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - mission grade
     - fast grade
   * - ``core_clk`` period
     - 0.941 ns (1.0625 GHz)
     - 0.800 ns (1.25 GHz)
   * - ``lnk_clk`` period
     - 0.800 ns
     - 0.800 ns
   * - cell rate on ingress and egress (one cell every two cycles)
     - 531 million cells/s
     - 625 million cells/s
   * - release latency (at most 8 cycles)
     - 7.5 ns
     - 6.4 ns
   * - outside budget at ingress and egress pins
     - 375 ps
     - 375 ps
   * - outside budget at plane pins, early-valid and both resets
     - 470 ps
     - 470 ps
   * - outside budget at each end of the pass-through
     - 360 ps
     - 360 ps

The outside budgets are the neighbours' clock-to-output and wire delays, which a faster clock does
not shorten, so they stay in picoseconds at both grades. A plane input thus has 300 ps inside the
block at the fast grade (800 - 470 ps, less 30 ps of setup uncertainty).

Ports
-----

The level is ``mru``, with the parameter ``FLOWS`` (default 16). Port widths do not depend on
``FLOWS``. Every output is driven from a flop. In the table, ``P`` is the plane number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 14 44

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 0.941 ns (mission grade) or 0.800 ns (fast grade)
   * - ``lnk_clk``
     - in
     - 1
     -
     - link clock, 0.800 ns, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 10 ns
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - synchronous reset of the core, active low
   * - ``lnk_rst_n``
     - in
     - 1
     - lnk_clk
     - synchronous reset of the pass-through, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` at both clock roots
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 20
     - scan_clk
     - chain inputs, bits 15:0 core chains, bits 19:16 link chains
   * - ``scan_out``
     - out
     - 20
     - scan_clk
     - chain outputs, stitched by the flow; low in the RTL and unspecified in functional mode
   * - ``ing_valid``, ``ing_last``
     - in
     - 1
     - core_clk
     - ingress beat valid, last beat of a cell
   * - ``ing_data``
     - in
     - 256
     - core_clk
     - ingress beat
   * - ``ing_ready``
     - out
     - 1
     - core_clk
     - ingress ready
   * - ``egr_valid``, ``egr_last``, ``egr_resp``
     - out
     - 1
     - core_clk
     - egress beat valid, last beat, response cell
   * - ``egr_mask``
     - out
     - 32
     - core_clk
     - egress link mask of the cell
   * - ``egr_data``
     - out
     - 256
     - core_clk
     - egress beat
   * - ``egr_ready``
     - in
     - 1
     - core_clk
     - egress ready
   * - ``plP_tx_valid``, ``plP_tx_last``
     - out
     - 1
     - core_clk
     - plane transmit beat valid, last beat
   * - ``plP_tx_data``
     - out
     - 256
     - core_clk
     - plane transmit beat
   * - ``plP_tx_credit``
     - in
     - 1
     - core_clk
     - one transmit credit returned per cycle high
   * - ``plP_rx_early``
     - in
     - 1
     - core_clk
     - a beat 0 is at the receive pins in the next cycle
   * - ``plP_rx_valid``, ``plP_rx_last``
     - in
     - 1
     - core_clk
     - plane receive beat valid, last beat
   * - ``plP_rx_data``
     - in
     - 256
     - core_clk
     - plane receive beat
   * - ``plP_win_out_valid``
     - out
     - 1
     - core_clk
     - one window slot of ``plP_win_out_flow`` returned to the remote sprayer
   * - ``plP_win_out_flow``
     - out
     - 5
     - core_clk
     - flow of the returned window slot
   * - ``plP_win_in_valid``
     - in
     - 1
     - core_clk
     - one window slot of ``plP_win_in_flow`` returned by the remote receiver
   * - ``plP_win_in_flow``
     - in
     - 5
     - core_clk
     - flow of the returned window slot
   * - ``pt_in``
     - in
     - 576
     - lnk_clk
     - pass-through input, west edge
   * - ``pt_out``
     - out
     - 576
     - lnk_clk
     - pass-through output, east edge

Cells
-----

A cell is two beats: beat 0 with ``last`` low, then beat 1 with ``last`` high. Beat 0 carries the
header in its low bits. Beat 1 is payload and passes through the block unchanged.

.. list-table:: Data cell, beat 0
   :header-rows: 1

   * - bits
     - field
     - notes
   * - 1:0
     - kind
     - 0 data, 1 configuration request, 2 configuration response, 3 reserved
   * - 6:2
     - flow
     - source element in 6:4, group class in 3:2
   * - 16:7
     - sequence
     - stamped by the sprayer, zero on ingress
   * - 18:17
     - plane sequence
     - stamped by the sprayer, zero on ingress
   * - 29:19
     - group
     - index into the group table
   * - 255:30
     - payload
     - unchanged

The sprayer overwrites bits 18:7 and never reads them. On egress, bits 16:7 hold the cell's
sequence and bits 18:17 are zero, because the receiver keeps its gap count there while the cell is
queued.

.. list-table:: Configuration request, beat 0 (beat 1 is ignored)
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - kind = 1
   * - 2
     - 1 write, 0 read
   * - 3
     - 1 group table, 0 register
   * - 15:8
     - tag
   * - 26:16
     - address (register address or group number)
   * - 63:32
     - write data

Other bits of beat 0 are ignored.

.. list-table:: Configuration response, beat 0 (all other bits and beat 1 are zero)
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - kind = 2
   * - 2
     - write, as in the request
   * - 3
     - table, as in the request
   * - 15:8
     - tag, as in the request
   * - 17:16
     - status: 0 done, 1 corrected, 2 uncorrectable, 3 bad address
   * - 63:32
     - read data (zero for a write, a bad address or an uncorrectable word)

Ingress
-------

A beat moves when ``ing_valid`` and ``ing_ready`` are both high at a rising edge of ``core_clk``.
The MRU may lower ``ing_ready`` in any cycle, including between the two beats of a cell. It accepts
one cell every two cycles while the planes have room.

The port expects beat 0 after reset. A beat with ``ing_last`` high where beat 0 is expected is an
orphan and is discarded. A beat 0 where beat 1 is expected discards the held beat 0 and starts a new
cell. Both are counted in ``cnt_orphan``, as is a whole cell of kind 2 or 3, which is then dropped. A data cell whose flow is at
or above ``FLOWS`` is dropped and counted in ``cnt_flow_drop``. None of these enters the ingress
queue, so none delays the cells behind it.

A data cell is sent to a plane ``P`` only when the transmit port ``P`` has room for a cell, plane
``P`` has a credit, and the window count of (flow, ``P``) is below 4. The plane is chosen round
robin among the eligible ones, starting after the plane used last by any cell. The cell gets the
flow's next sequence number and the next plane sequence of (flow, ``P``); both then increment
modulo their width, the window count increments and the credit decrements. When no plane is
eligible, the cell waits and ``ing_ready`` falls. A data cell that has waited at the head of the
ingress queue for ``ingress_limit`` + 1 cycles without a plane taking it is dropped at the end of that
cycle and counted in ``cnt_ingress_drop``, so that a flow whose windows stay closed cannot block the
configuration cells behind it. A plane choice in that last cycle wins. Lowering the register drops a
cell that has already waited longer at once. Configuration requests have no limit.

The ingress port holds up to two cells, configuration requests included; a request that the
configuration unit has taken no longer counts. With no contention, a beat 0 transferred at edge
``n`` is on ``plP_tx_data`` after edge ``n`` + 4. The round-robin pointer starts at plane 3 after reset, so the
first cell goes to plane 0.

The choice is fixed to the cycle, where cycle ``k`` is the clock period that starts at edge ``k``.
A cell whose beat 1 is transferred at edge ``m`` is at the head of the ingress queue from cycle
``m`` + 1, or from the cycle after the cell ahead of it leaves the head (taken by a plane, dropped,
or taken by the configuration unit), whichever is later. A data cell at the head in cycle ``k`` is
taken in cycle ``k`` if any plane is eligible in that cycle, by the plane that the round robin
gives. Its beat 0 is on ``plP_tx_data`` in cycle ``k`` + 2 or in the cycle after the beat 1 of the
cell ahead of it in the transmit port, whichever is later.

A transmit port has room in cycle ``k`` when fewer than two cells count against it in that cycle.
A cell counts from the cycle after it is taken through the cycle in which its beat 0 is on
``plP_tx_data``. A choice in cycle ``k`` lowers the credit and raises the window count from cycle
``k`` + 1. A credit or window-return pulse at the pins in cycle ``k`` is captured at edge ``k`` + 1
and changes the count from cycle ``k`` + 2.

Configuration requests take the same path and are handled one at a time. The next request waits at
the head of the ingress queue until the egress port has taken the response to the previous one,
which it does in the cycle in which that response's beat 0 is first offered on ``egr_data``, whether
or not it moves; the request can be taken from the next cycle.

Transmit
--------

Each transmit port holds two cells in flops and sends a cell's beats in two consecutive cycles,
with ``plP_tx_valid`` high in both and ``plP_tx_last`` high in the second. There is no ready
signal. ``plP_tx_last`` is high only with ``plP_tx_valid``. Outside core reset, ``plP_tx_data``
changes only at an edge after which ``plP_tx_valid`` is high, so while ``plP_tx_valid`` is low it
holds the last beat sent. A core reset that cuts a cell may leave that cell's beat 1 on it. Credits are per plane: 4 after reset, one more for each cycle in which ``plP_tx_credit`` is
high, one less for each cell sent to the plane. The count stops at 7, and a pulse that finds it at 7
is lost. Window counts are per (flow, plane), from 0 to 4.
Each cycle with ``plP_win_in_valid`` high lowers the count of (``plP_win_in_flow``, ``P``) by one. A
return that finds the count at zero is ignored, also when a send to the same (flow, plane) happens
in that cycle (the count becomes 1). Returns for a flow at or above ``FLOWS`` are ignored. Credit and
window pulses are captured at the pins and applied one edge later. A return and a send for one
(flow, plane) in the same cycle both take effect, and the send is judged on the count before the
return. The same holds
for a credit pulse and a send on one plane.

Receive and reorder
-------------------

Plane ``P`` receives cells with ``plP_rx_valid`` and ``plP_rx_last``, and raises ``plP_rx_early``
one cycle before every beat 0, also between back-to-back cells. Beat 1 must follow beat 0 in the next
cycle. There is no ready signal. A beat received during core reset is ignored. Framing is as on
ingress: orphans, cut cells (beat 0 not followed at once by beat 1) and cells of any kind other than
data are discarded and counted once each in ``cnt_orphan``. A cut cell's window slot comes back as a
gap return with the next cell of its (flow, plane). Planes 0 and 1 share one regional
clock, and planes 2 and 3 another. A pair's clock runs during core reset and while either plane of
the pair has an early-valid in the cycle before, a cell in progress or captured, a write or release
slot, or a cell queued in its memory; otherwise it is stopped. A stray beat (a beat 1 with no beat 0
before it, or a beat 0 with no early-valid) that arrives while its pair's clock is stopped passes
unseen and is not counted. While the clock runs, a beat 1 with no beat 0 before it is an orphan and
is counted, and a beat 0 with no early-valid while no cell is in progress is ignored and not
counted. A data cell of a flow at or above ``FLOWS`` still takes a write slot, is
counted in ``cnt_flow_drop`` and sends no window return.

Each receive port holds up to two captured cells. Memory ``P`` and queue table ``P`` are
single-port and are used in two-cycle slots, either by a receive write of one cell or by a release
read of one cell. The release stage may start a slot on plane ``P`` only if no slot is in its
second cycle and at most one captured cell is waiting. The receive port starts a write slot
whenever it holds a captured cell and the plane is not taken by a slot in its second cycle or by a
release slot starting in the same cycle. With two cells waiting, the receive port goes first.

In the first cycle of a write slot the cell is judged against its flow's expected sequence ``E`` and
its (flow, plane) queue:

* A cell is live when (sequence - ``E``) modulo 1024 is below 256. Any other cell is stale. It is
  dropped and counted in ``cnt_stale``.
* A live cell for a (flow, plane) queue that already holds 4 cells is dropped and counted in
  ``cnt_full_drop``. A cell that is both stale and full counts as stale.
* Otherwise it is written at the queue's tail and queued.

The live range of 256 sequences covers a flow that has been restarted up to 15 times in a row after
losing all 16 of its outstanding cells. In the other direction, a cell must not stay in a plane while
its flow advances by 768 sequences or more (1,536 cycles at the full rate of one flow), or it would
come back looking live.

Every cell also updates the expected plane sequence of its (flow, plane). A difference ``d`` from the
expected value (modulo 4) means that ``d`` cells were lost on that plane. They are counted in
``cnt_gap`` and stored with the cell in bits 18:17 of beat 0. The window returns for these ``d``
cells are sent together with the cell's own return: when it is released, or at once when it is
dropped as stale or full. In this way every sequence that has not been released keeps its window
slot on the sprayer side. If all four cells of a window are lost, no gap can be seen and the
(flow, plane) window stays closed until the flow is restarted.

Release
-------

Each flow has an expected sequence ``E``, zero after reset. A flow is ready when one of its plane
queues has a head whose sequence equals ``E`` and that plane may start a release slot in this cycle.
The arbiter picks a ready flow round robin and issues the read of beat 0 in the same cycle, and of
beat 1 in the next. The round robin starts after the flow picked last and passes over a flow that is
not ready in that cycle, so under contention the order between flows is free and the wait of a flow
is not bounded. ``E`` then advances, the queue pops, and one window return plus the stored
number of missing cells go out on ``plP_win_out`` of the plane that held the cell, one per cycle.
The arbiter picks only when the egress buffer has room for the cell. It may pick in consecutive
cycles on different planes; the egress buffer then holds the second cell while the first leaves. A flow cannot be picked in the cycle after its ``E`` changed. Window returns are kept as a count
per (plane, flow), and each plane sends the lowest flow with a return pending first, one return per
cycle. Outside core reset, ``plP_win_out_flow`` changes only at an edge after which
``plP_win_out_valid`` is high, so it holds the last flow returned while the valid is low.

A flow's timer runs while the flow has queued cells, none of its heads equals ``E``, and none of its
cells is waiting in a receive port or in the second cycle of its write slot. It also does not
expire in the cycle after its flow was picked, while the summary still shows the popped head. A head that equals ``E`` but waits for a busy memory does not
run the timer, so an arrived cell is never skipped. Timers share one prescaler that ticks every
``timeout_prescale`` + 1 cycles. Each flow counts ticks while its timer runs. The count is
cleared when ``E`` moves or the flow has nothing queued, and it is held, not cleared, while a cell of
the flow waits in a receive port or is being written. A cell waits in a receive port from the edge
that captures its beat 0 through the second cycle of its write slot. The first tick can fall
anywhere in the prescale period, so the timer expires at the tick that finds the count already at ``timeout_limit``
(0 acts as 1): ``E`` advances by one, the skipped sequence is counted in ``cnt_lost``, and the count
restarts from zero. A skip therefore comes between ``timeout_limit`` and ``timeout_limit`` + 1
prescale periods after its timer starts or restarts. A tick that comes while the count is held is
not counted, so each hold can delay the skip by its own cycles and one more period. At most one flow skips in a cycle, the lowest first.

Latency: with no contention, an in-order cell whose beat 0 is at the plane pins in cycle 0 has its
beat 0 on ``egr_data`` with ``egr_valid`` high in cycle 6. The limit is 8.

Egress
------

A beat moves when ``egr_valid`` and ``egr_ready`` are both high. The beats of a cell go out as two
consecutive transfers, which may be separated by cycles with ``egr_ready`` low, and nothing else is
sent between them. ``egr_mask`` and ``egr_resp`` stay the same on both beats.

Once ``egr_valid`` is high, it stays high and ``egr_last``, ``egr_resp``, ``egr_mask`` and
``egr_data`` stay unchanged until the beat is transferred. Only a core reset withdraws a beat that
has been offered. While ``egr_valid`` is low, ``egr_last`` and ``egr_resp`` are low, and
``egr_mask`` and ``egr_data`` are unspecified. A released cell has
``egr_resp`` low and the mask of its group. A response has ``egr_resp`` high and a zero mask.

The group table word is 39 bits: the mask in bits 31:0 and a SECDED code in bits 38:32. The code is
a Hamming code over positions 1 to 38, with the check bits at positions 1, 2, 4, 8, 16 and 32 and
data bits 0 to 31 at the other positions in rising order (bit 0 at position 3, bit 1 at 5, bit 2 at
6, bit 3 at 7, bit 4 at 9 and so on). Check bit ``i`` (0 to 5) is the XOR of the data bits whose
position has bit ``i`` set. Check bit 6 is the XOR of all 32 data bits and check bits 0 to 5. Check
bit ``i`` is stored in bit 32 + ``i``, and bit ``i`` of ``table_flip_check`` flips it. On a
read, the syndrome ``s`` is the recomputed check bits 0 to 5 XOR the stored ones, and ``p`` is the XOR
of all 39 stored bits:

* ``p`` = 0 and ``s`` = 0: no error.
* ``p`` = 1: one error. ``s`` = 0 or a power of two names a check bit and the data is good. ``s``
  naming a data position flips that data bit. The word counts as corrected. An ``s`` above 38 is
  uncorrectable.
* ``p`` = 0 and ``s`` not 0: two errors, uncorrectable.

A released cell whose word is corrected goes out with the corrected mask and counts in
``cnt_corrected``. A cell whose word is uncorrectable is not sent, counts in ``cnt_uncorrected``, and
its window returns still go out. It does not count in ``cnt_released``, which counts a data cell
when its beat 1 is transferred.

A response waiting at egress makes the arbiter leave out its next pick. The response then leaves
after the cells already picked and before any cell picked later, within 8 cycles of being ready
while ``egr_ready`` stays high.

Configuration
-------------

Registers are 32 bits wide on the bus. Unused bits read as zero and are ignored on a write. A request
for an unlisted register address is answered with status 3 and changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``timeout_prescale``
     - rw, 15:0
     - 0x000F
     - flow timer tick every value + 1 cycles
   * - 0x001
     - ``timeout_limit``
     - rw, 3:0
     - 0xF
     - prescale periods before a skip (0 acts as 1)
   * - 0x002
     - ``ingress_limit``
     - rw, 9:0
     - 0x3FF
     - cycles a data cell may wait at ingress
   * - 0x003
     - ``flow_restart``
     - w, 4:0
     -
     - restarts the flow written, reads as zero; a flow at or above ``FLOWS`` is ignored
   * - 0x004
     - ``table_flip_data``
     - rw, 31:0
     - 0
     - XORed into the mask of every group table write
   * - 0x005
     - ``table_flip_check``
     - rw, 6:0
     - 0
     - XORed into the check bits of every group table write
   * - 0x006
     - ``plane_disable``
     - rw, 3:0
     - 0
     - bit ``P`` keeps data cells off plane ``P``
   * - 0x010
     - ``cnt_sprayed``
     - r, 15:0
     - 0
     - data cells sent to a plane
   * - 0x011
     - ``cnt_released``
     - r, 15:0
     - 0
     - cells sent on egress
   * - 0x012
     - ``cnt_lost``
     - r, 15:0
     - 0
     - sequences skipped on timeout
   * - 0x013
     - ``cnt_stale``
     - r, 15:0
     - 0
     - stale cells dropped
   * - 0x014
     - ``cnt_gap``
     - r, 15:0
     - 0
     - missing cells found from plane sequence gaps
   * - 0x015
     - ``cnt_corrected``
     - r, 15:0
     - 0
     - group table words corrected, cells and configuration reads
   * - 0x016
     - ``cnt_uncorrected``
     - r, 15:0
     - 0
     - uncorrectable group table words, cells and configuration reads
   * - 0x017
     - ``cnt_orphan``
     - r, 15:0
     - 0
     - orphan beats, cut cells, kind 3 cells, non-data cells from planes
   * - 0x018
     - ``cnt_ingress_drop``
     - r, 15:0
     - 0
     - data cells dropped after ``ingress_limit``
   * - 0x019
     - ``cnt_full_drop``
     - r, 15:0
     - 0
     - arrivals for a full (flow, plane) queue
   * - 0x01A
     - ``cnt_flow_drop``
     - r, 15:0
     - 0
     - cells of a flow at or above ``FLOWS``, ingress and receive

Counters wrap at 16 bits and are cleared only by a core reset. A counter shows an event two cycles
after it happens. A write to a counter is ignored and answered with status 0, and a write is always
answered with zero data. A register request is answered one cycle after it is taken from the
ingress queue. A register read taken from the ingress queue in cycle ``t`` returns the register's
value in cycle ``t`` + 1. A group table write is answered one cycle after its table access, and a
read two cycles after it.

A group table request uses the group number as its address. A write stores the mask XOR
``table_flip_data`` and the SECDED code of the written data XOR ``table_flip_check``, so errors can
be planted. A read returns the corrected mask with status 0 or 1, or zero with status 2. A table
access waits for a cycle that the release stage does not use. A cell lookup issued before the write
is done reads the old word. For cells released between the request and its response the order is
free. Every cell picked after the response has left the egress port uses the new word.

Writing ``flow_restart`` sets to zero the window counts of the flow that stand at 4 (the closed
planes) and keeps every sequence and plane sequence, so the next cell on a reopened plane carries a
plane sequence four on, which the receiver reads as no gap. Software must restart a flow only when
nothing of it is left in the planes or queued at the remote receiver: after the flow has been idle
for longer than a cell, credit or window return can stay in the planes, and the remote receiver has
released or skipped every cell sent before. Its skips alone can take 16 x (``timeout_limit`` + 1)
prescale periods at its settings, a limit of 0 counted as 1. A restart changes nothing on the
receive side.

Setting bit ``P`` of ``plane_disable`` keeps plane ``P`` out of the spray without stopping the
block, for example after the plane has failed. While the bit is set, plane ``P`` is not eligible for
a data cell, on top of the three conditions of the plane choice (room in the transmit port, a credit
and a window count below 4). The round robin still starts after the plane used last by any cell and
passes over a disabled plane like any other plane that is not eligible. For example, with plane 2
disabled and the other planes eligible, the cell after one sent to plane 1 goes to plane 3. A cell
already chosen for plane ``P`` is sent in full. Credits, window returns and the receive side of
plane ``P`` carry on as before, so cells still in flight on ``P`` are released in order, or skipped
on timeout if the plane has lost them.

A write to ``plane_disable`` is applied in the cycle after its request is taken from the ingress
queue. If the request is taken in cycle ``t``, the register holds the new value from edge ``t`` + 2,
and the first plane choice that sees it is the one in cycle ``t`` + 2. A choice in cycle ``t`` + 1,
the write's own cycle, uses the old value. Only the data cell right behind the request in the
ingress queue can be at the head in that cycle, so at most that one cell can still go to a plane
that the write disables. With the configuration unit idle, a request whose beat 1 moves at edge
``m`` and that has nothing ahead of it in the queue is taken in cycle ``m`` + 1, and the new value
is used from cycle ``m`` + 3. The response comes later, with its beat 0 on ``egr_data`` in cycle
``t`` + 4 at the earliest, so every choice made while the response is offered or after it uses the
new value. Every other register written by a request taken in cycle ``t`` holds its new value from
edge ``t`` + 2, as ``plane_disable`` does, and a ``flow_restart`` reopens windows for the plane
choices from cycle ``t`` + 3.

With all four bits set, no plane is eligible. A data cell at the head of the ingress queue then
waits, is dropped after ``ingress_limit`` + 1 cycles and is counted in ``cnt_ingress_drop``, as a
cell whose windows are closed would be. Configuration requests behind it are taken and answered once
the data cells ahead of them have been dropped, a write that clears the bits included. A plane whose
bit is cleared is eligible again from cycle ``t`` + 2 of that write.

With one plane disabled, the block still takes one data cell every two cycles with the testbench's
plane model at its default settings, so the rate stays at 2.0 cycles per cell. The model delivers a
cell's beat 0 on ``plP_rx_data`` 6 cycles after its beat 1 left on ``plP_tx_data`` and returns a
credit 2 cycles after delivering the beat 1. A credit taken by a choice in cycle ``k`` then goes
round as follows: beat 1 leaves in cycle ``k`` + 3, the plane delivers beat 0 in cycle ``k`` + 9 and
beat 1 in cycle ``k`` + 10, ``plP_tx_credit`` is high in cycle ``k`` + 12, and the credit counts
again from cycle ``k`` + 14. Each plane can therefore take 4 cells in every 14 cycles, and three
planes take 12, or one cell every 1.17 cycles. That is faster than the ingress port, which accepts
one cell every two cycles, so the ingress port sets the rate. The credit loop is the limit only for
a plane delay ``D`` above 16 cycles, where the round trip of ``D`` + 8 cycles exceeds the 24 cycles
that 12 cells take at the ingress rate. Three planes then take one cell every (``D`` + 8) / 12
cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a configuration write and a cell lookup of one group
     - lookups before the write read the old word, order free until the response, new word after it
   * - a receive write and a release read on one plane
     - slots never overlap; release first with at most one cell waiting, receive first with two
   * - a timer skip and the arrival of that sequence
     - the timer holds while the cell waits in the receive port, so the cell is queued and released
   * - a flow restart during traffic
     - not allowed; counts at 4 are cleared, counts never go below zero
   * - a response and a cell at egress
     - the response goes after cells already picked, before cells picked later
   * - a window return and a send on one (flow, plane)
     - both take effect, the send judged on the count before the return
   * - a credit pulse and a send on one plane
     - both take effect
   * - a ``plane_disable`` write and a plane choice in the write's own cycle
     - the choice uses the old value, and choices from the next cycle use the new one

Resets
------

Both resets are synchronous and active low. Each is captured by a flop and passed through one more
register stage. If edge ``n`` is the first rising edge of the domain's clock that
samples the reset low, the reset acts at edge ``n`` + 2. If edge ``m`` is the first that samples it
high again, edge ``m`` + 2 is the first at which the domain runs. A beat captured at edge ``m`` + 2 is
accepted (a plane beat 0 needs its early-valid at edge ``m`` + 1). Credit and window-return pulses
count from the capture at edge ``m`` + 2; the early-valid captured at edge ``m`` + 1 is the only
plane input that counts before it. ``ing_ready`` is low after edge
``n`` and rises after edge ``m`` + 1 at the earliest, so no ingress beat is transferred at an edge
that acts in reset and the first transfer after it can be at edge ``m`` + 2.

A core reset clears all core state except the contents of the SRAMs: queues, summaries, expected
sequences, sequences, window counts, credits (back to 4), counters and registers. While it is
active, ``ing_ready``, ``egr_valid``, every ``plP_tx_valid`` and ``plP_win_out_valid`` are low, every
plane input is ignored, and every regional clock gate is held open. The pass-through keeps running.

A link reset clears the three pass-through stages to zero and leaves the core running.

Every flow restarts at sequence 0 after a core reset, so the remote ends of the planes must be
reset with the MRU. The resets of both ends must overlap, and both must be held for longer than any
cell, credit or window return can stay in the planes, so that everything in flight is lost during
the reset and nothing sent before it arrives after it.

Pass-through
------------

``pt_out`` is ``pt_in`` delayed by exactly three ``lnk_clk`` cycles. There is no other function.

Test mode and scan
------------------

With ``test_mode`` high, both clock roots take ``scan_clk``, and ``core_clk`` and ``lnk_clk`` are
ignored. With ``scan_en`` low as well, the block works exactly as in functional mode with
``scan_clk`` in place of both clocks: every rule of this document holds in ``scan_clk`` cycles,
including the reset rules, and ``pt_out`` is ``pt_in`` delayed by three ``scan_clk`` cycles. This
is the capture mode of a scan test, and it can carry traffic at the scan clock's period.

``test_mode`` is static within a mode and may change only while ``core_clk``, ``lnk_clk`` and
``scan_clk`` are all low. No clock edge then reaches a flop, so every flop keeps its state and
traffic can go on across the change. ``scan_en`` must be low in functional mode.

With ``scan_en`` high, every regional clock gate is open and the flops shift from ``scan_in`` to
``scan_out`` through 16 core chains and 4 link chains. ASAP7's scan flop has an inverting output,
so a chain may invert the shifted data. The chains are stitched by the flow and their order and
inversion are listed by it. The list is ``scan_chains.txt`` among the hand-off views, traced in
the final layout from each ``scan_out`` back to its ``scan_in``. Its first line states the format,
and every other line is one flop of a chain in shift order, with the chain's ``scan_out`` as its
last line. The columns are separated by tabs:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - column
     - contents
   * - chain
     - chain number ``k``, 0 to 19, the index of its ``scan_in`` and ``scan_out``
   * - position
     - 0 for the flop next to ``scan_in[k]``, then counting up; the ``scan_out[k]`` line holds the
       chain's length
   * - flop
     - instance name of the flop, or ``scan_out[k]``
   * - clock
     - the flop's functional clock, ``core_clk`` or ``lnk_clk`` (``-`` for ``scan_out``)
   * - region
     - the regional gate above the flop (``north``, ``south``, ``spray``, ``release``) or
       ``ungated`` (``-`` for ``scan_out``)
   * - x, y
     - centre of the flop, or of the port's pin, in um from the die's lower left corner
   * - inverting
     - inverting cells between ``scan_in[k]`` and the flop's scan input: each earlier flop's
       output and every inverter on the way; buffers and hold buffers do not count
   * - value
     - ``scan_in`` if the flop holds the bit shifted in at ``scan_in[k]``, ``~scan_in`` if it holds
       its complement (an odd count of inverting cells)

For example, in release 1.3 the line
``0  1  u_rx2.entry_data\[238\]$_DFF_P_  core_clk  south  54.621  17.955  1  ~scan_in``
says that the second flop of chain 0 holds the complement of the bit that was shifted in, because
the first flop's inverting output lies between them. A chain whose ``scan_out`` line says
``~scan_in`` returns every bit inverted.

Each scan pin pair serves one clock region, the same in every layout since release 1.3, and a
chain holds that region's flops, spare flops included:

.. list-table::
   :header-rows: 1

   * - chains (``scan_in[i]`` to ``scan_out[i]``)
     - clock
     - region
   * - 0, 1, 9
     - ``core_clk``
     - south receive and reorder (planes 2 and 3)
   * - 2, 3, 5, 7, 10, 11
     - ``core_clk``
     - sprayer and transmit
   * - 4, 8
     - ``core_clk``
     - release and egress
   * - 6, 12
     - ``core_clk``
     - ungated branch
   * - 13, 14, 15
     - ``core_clk``
     - north receive and reorder (planes 0 and 1)
   * - 16 to 19
     - ``lnk_clk``
     - pass-through
