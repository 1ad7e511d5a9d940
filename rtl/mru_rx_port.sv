// Plane receive port
//
// Beats are captured under the pins into a ring of four beat registers, which holds up to two
// cells while the reorder memory is busy with a release read. The ring loads the pins whenever a
// beat is due (a registered early-valid for beat 0, a registered beat 0 for beat 1), so the wide
// load enables come from flops and rx_valid only decides whether the entry is kept. Framing runs
// at capture time, so orphan beats, cut cells and non-data cells never reach a queue. The cell at
// the ring head gets a two-cycle write slot from the reorder unit, which checks it in the first
// cycle (flow, live range, plane-sequence gap) and commits it in the second.
module mru_rx_port
  import mru_pkg::*;
#(
  parameter int FLOWS = 32
) (
  input  logic                     clk_free,
  input  logic                     clk_region,
  input  logic                     reset,
  input  logic                     scan_en,

  // plane pins
  input  logic                     rx_early,
  input  logic                     rx_valid,
  input  logic                     rx_last,
  input  logic [BEAT_BITS-1:0]     rx_data,

  // expected sequences from the release unit
  input  logic [FLOWS*SEQ_BITS-1:0] expected,

  // write slot with the reorder unit
  output logic                     write_request,
  output logic [FLOW_BITS-1:0]     write_flow,
  output logic [SEQ_BITS-1:0]      write_seq,
  output logic                     write_commit,
  output logic [BEAT_BITS-1:0]     write_data,
  input  logic                     write_start,
  input  logic                     write_full,
  input  logic                     read_start,

  // state seen by the release unit
  output logic                     release_free,
  output logic [FLOWS-1:0]         hold,

  // window returns for cells dropped on arrival
  output logic                     drop_return_valid,
  output logic [FLOW_BITS-1:0]     drop_return_flow,
  output logic [2:0]               drop_return_count,

  // event pulses
  output logic                     count_stale,
  output logic                     count_full,
  output logic                     count_orphan,
  output logic                     count_flow_drop,
  output logic [1:0]               count_gap,

  output logic                     gate_share
);

  localparam int ENTRIES = 4;
  localparam int LIVE_BITS = $clog2(LIVE_RANGE);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_KEEP,
    FRAME_SKIP
  } frame_state_t;

  logic                 early;
  frame_state_t         frame_state;
  logic                 beat_due;

  logic [ENTRIES-1:0][BEAT_BITS-1:0] entry_data;
  logic [ENTRIES-1:0]   entry_load;
  logic [ENTRIES-1:0]   entry_clk;
  logic [ENTRIES-1:0]   entry_head;
  logic [ENTRIES-1:0]   entry_cut;
  logic [ENTRIES-1:0]   entry_beat1;
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;

  frame_state_t         frame_next;
  logic                 frame_keep;
  (* keep *) logic      start_due;
  (* keep *) logic      pin_data0;
  (* keep *) logic      pin_other0;
  (* keep *) logic      pin_beat1;
  (* keep *) logic      pin_rest;
  logic [1:0]           write_pointer_next;
  (* keep *) logic [1:0] pointer_if_data0;
  (* keep *) logic [1:0] pointer_if_beat1;
  (* keep *) logic [1:0] pointer_if_rest;
  (* keep *) logic      orphan_if_beat1;
  (* keep *) logic      orphan_if_other;
  logic [1:0]           open_index;
  logic [ENTRIES-1:0]   at_read;
  logic [ENTRIES-1:0]   at_write;
  logic [ENTRIES-1:0]   at_open;
  logic [ENTRIES-1:0]   head_wait;
  logic [ENTRIES-1:0]   head_start;
  logic [ENTRIES-1:0]   beat1_left;
  logic [ENTRIES-1:0]   cut_kept;
  (* keep *) logic [ENTRIES-1:0] head_if_data0_start;
  (* keep *) logic [ENTRIES-1:0] head_if_data0_wait;
  (* keep *) logic [ENTRIES-1:0] head_if_beat1_start;
  (* keep *) logic [ENTRIES-1:0] head_if_beat1_wait;
  (* keep *) logic [ENTRIES-1:0] head_if_rest_start;
  (* keep *) logic [ENTRIES-1:0] head_if_rest_wait;
  (* keep *) logic [ENTRIES-1:0] head_if_data0;
  (* keep *) logic [ENTRIES-1:0] head_if_beat1;
  (* keep *) logic [ENTRIES-1:0] head_if_rest;
  (* keep *) logic [ENTRIES-1:0] beat1_if_data0;
  (* keep *) logic [ENTRIES-1:0] beat1_if_beat1;
  (* keep *) logic [ENTRIES-1:0] beat1_if_rest;
  (* keep *) logic [ENTRIES-1:0] cut_if_data0;
  (* keep *) logic [ENTRIES-1:0] cut_if_beat1;
  (* keep *) logic [ENTRIES-1:0] cut_if_rest;
  logic [ENTRIES-1:0]   head_next;
  logic [ENTRIES-1:0]   beat1_next;
  logic [ENTRIES-1:0]   cut_next;
  logic                 heads_none;
  logic                 heads_one;
  logic                 heads_two;
  logic                 none_waiting;
  logic                 one_waiting;
  (* keep *) logic      free_if_data0_read;
  (* keep *) logic      free_if_data0_idle;
  (* keep *) logic      free_if_other_read;
  (* keep *) logic      free_if_other_idle;
  (* keep *) logic      free_if_data0;
  (* keep *) logic      free_if_other;

  logic [BEAT_BITS-1:0] head_data;
  logic [1:0]           head_plane_seq;
  logic                 head_present;
  logic                 discard;
  logic                 complete;
  logic                 write_second;
  logic                 read_second;
  logic                 slot_busy;

  logic                 flow_ok;
  logic [SEQ_BITS-1:0]  flow_expected;
  logic                 low_behind;
  logic [SEQ_BITS-LIVE_BITS-1:0] high_step;
  logic                 stale;
  logic [1:0]           plane_seq_expected [FLOWS];
  logic [1:0]           flow_plane_seq_expected;
  logic [1:0]           gap;

  logic [FLOW_BITS-1:0] slot_flow;
  logic                 slot_flow_ok;
  logic                 slot_stale;
  logic                 slot_full;
  logic [1:0]           slot_gap;
  logic [1:0]           slot_plane_seq;

  // early-valid capture
  // This flop opens the regional gate for the edge that captures beat 0, so it runs on the
  // ungated clock. It has no reset, so an early-valid seen in the last cycle of a reset lets
  // the first beat 0 after it in.
  always_ff @(posedge clk_free) begin
    early <= rx_early;
  end

  // framing at the pins
  // A beat 0 that comes with neither an early-valid nor a cell in progress is not loaded, so it
  // is ignored like a stray beat under a closed gate.
  assign beat_due = early | (frame_state != FRAME_IDLE);
  assign frame_keep = frame_state == FRAME_KEEP;
  assign start_due = beat_due & ~reset;
  assign open_index = write_pointer - 2'd1;

  // pin classes
  // Every flop that the pins reach takes one next value per class, made from registered state
  // with the reset folded in, and the class picks among them in the last gate (plP_rx_valid and
  // plP_rx_last to u_rxP.entry_head, entry_cut, entry_beat1, write_pointer and frame_state). The
  // classes and the values are kept nets, so that synthesis cannot fold a pin deeper.
  assign pin_data0 = rx_valid & ~rx_last & (rx_data[KIND_LSB +: 2] == KIND_DATA);
  assign pin_other0 = rx_valid & ~rx_last & (rx_data[KIND_LSB +: 2] != KIND_DATA);
  assign pin_beat1 = rx_valid & rx_last;
  assign pin_rest = ~(pin_data0 | pin_beat1);

  assign frame_next = frame_state_t'({pin_other0 & start_due, pin_data0 & start_due});

  always_ff @(posedge clk_region) begin
    frame_state <= frame_next;
  end

  // There is at most one event per cycle (a cut cell, an orphan beat or a non-data cell). A
  // non-data cell is counted in the cycle after its beat 0.
  assign orphan_if_beat1 = ~reset & ((frame_state == FRAME_SKIP) | (frame_state == FRAME_IDLE));
  assign orphan_if_other = ~reset & ((frame_state == FRAME_SKIP) | frame_keep);

  // capture ring
  // Every due beat is written at the write pointer, which only moves for kept beats. The slot
  // ownership rule keeps at most four beats in the ring, so the entry there is free or is
  // being written to memory in this cycle. Each entry has its own clock gate, and both terms
  // of its enable are flops.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_load[i] = beat_due & (write_pointer == 2'(i));

    mru_clock_gate u_load_gate (
      .clk         (clk_region),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .clk_gated   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_data[i] <= rx_data;
    end
  end

  assign pointer_if_data0 = reset ? 2'd0 : write_pointer + 2'(beat_due);
  assign pointer_if_beat1 = reset ? 2'd0 : write_pointer + 2'(frame_keep);
  assign pointer_if_rest = reset ? 2'd0 : write_pointer;
  assign write_pointer_next = ({2{pin_data0}} & pointer_if_data0) | ({2{pin_beat1}} & pointer_if_beat1)
                            | ({2{pin_rest}} & pointer_if_rest);

  always_ff @(posedge clk_region) begin
    write_pointer <= write_pointer_next;
  end

  // entry flags
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      at_read[i] = read_pointer == 2'(i);
      at_write[i] = write_pointer == 2'(i);
      at_open[i] = open_index == 2'(i);
      head_wait[i] = entry_head[i] & ~(at_read[i] & discard);
      head_start[i] = head_wait[i] & ~at_read[i];
      beat1_left[i] = entry_beat1[i] & ~(at_read[i] & complete);
      cut_kept[i] = entry_cut[i] | (at_open[i] & frame_keep);

      head_if_data0_start[i] = ~reset & (head_start[i] | (at_write[i] & beat_due));
      head_if_data0_wait[i] = ~reset & (head_wait[i] | (at_write[i] & beat_due));
      head_if_beat1_start[i] = ~reset & head_start[i] & ~(at_write[i] & frame_keep);
      head_if_beat1_wait[i] = ~reset & head_wait[i] & ~(at_write[i] & frame_keep);
      head_if_rest_start[i] = ~reset & head_start[i];
      head_if_rest_wait[i] = ~reset & head_wait[i];

      beat1_if_data0[i] = ~reset & beat1_left[i] & ~(at_write[i] & beat_due);
      beat1_if_beat1[i] = ~reset & (beat1_left[i] | (at_write[i] & frame_keep));
      beat1_if_rest[i] = ~reset & beat1_left[i];

      cut_if_data0[i] = ~reset & cut_kept[i] & ~(at_write[i] & beat_due);
      cut_if_beat1[i] = ~reset & entry_cut[i] & ~(at_write[i] & frame_keep);
      cut_if_rest[i] = ~reset & cut_kept[i];
    end
  end

  // The read side's write_start comes late from the arbiter through the reorder unit, so it picks
  // between finished values just before the pin classes (u_rxP.release_free to u_rxP.entry_head).
  assign head_if_data0 = write_start ? head_if_data0_start : head_if_data0_wait;
  assign head_if_beat1 = write_start ? head_if_beat1_start : head_if_beat1_wait;
  assign head_if_rest = write_start ? head_if_rest_start : head_if_rest_wait;

  assign head_next = ({ENTRIES{pin_data0}} & head_if_data0) | ({ENTRIES{pin_beat1}} & head_if_beat1)
                   | ({ENTRIES{pin_rest}} & head_if_rest);
  assign beat1_next = ({ENTRIES{pin_data0}} & beat1_if_data0) | ({ENTRIES{pin_beat1}} & beat1_if_beat1)
                    | ({ENTRIES{pin_rest}} & beat1_if_rest);
  assign cut_next = ({ENTRIES{pin_data0}} & cut_if_data0) | ({ENTRIES{pin_beat1}} & cut_if_beat1)
                  | ({ENTRIES{pin_rest}} & cut_if_rest);

  always_ff @(posedge clk_region) begin
    entry_head <= head_next;
    entry_cut <= cut_next;
    entry_beat1 <= beat1_next;
  end

  // ring head
  assign head_data = entry_data[read_pointer];
  assign head_present = entry_head[read_pointer] & ~write_second;
  assign discard = head_present & entry_cut[read_pointer];
  assign write_request = head_present & ~entry_cut[read_pointer];
  assign complete = write_second & entry_beat1[read_pointer];

  always_ff @(posedge clk_region) begin
    if (reset) begin
      read_pointer <= 2'd0;
      write_second <= 1'b0;
      read_second <= 1'b0;
    end else begin
      if (discard | write_start | complete) begin
        read_pointer <= read_pointer + 2'd1;
      end
      write_second <= write_start;
      read_second <= read_start;
    end
  end

  // release slot rule for the next cycle
  // The release unit may start a slot here only if no slot is in its second cycle and at most
  // one captured cell waits. Both parts are folded into one flop, so the arbiter sees a single
  // plane enable. A slot starts at this edge whenever the memory is free and either side asks.
  // The cells still waiting after this edge are the heads left by a discard (a slot start does
  // not count) plus a beat 0 kept now. A discard clears a head that is set, so it takes one off
  // the count of the heads, and it picks between counts made from the flags alone
  // (u_rxP.read_pointer to u_rxP.release_free).
  assign heads_none = entry_head == 4'b0000;
  assign heads_one = (entry_head == 4'b0001) | (entry_head == 4'b0010) | (entry_head == 4'b0100)
                   | (entry_head == 4'b1000);
  assign heads_two = (entry_head == 4'b0011) | (entry_head == 4'b0101) | (entry_head == 4'b0110)
                   | (entry_head == 4'b1001) | (entry_head == 4'b1010) | (entry_head == 4'b1100);
  assign none_waiting = discard ? heads_one : heads_none;
  assign one_waiting = discard ? heads_two : heads_one;

  // read_start is as late as write_start and picks in the same place (u_rxP.release_free to
  // u_rxP.release_free).
  assign slot_busy = write_second | read_second;
  assign free_if_data0_read = reset | (slot_busy & (none_waiting | (one_waiting & ~beat_due)));
  assign free_if_data0_idle = reset | (~(~slot_busy & write_request) & (none_waiting | (one_waiting & ~beat_due)));
  assign free_if_other_read = reset | (slot_busy & (none_waiting | one_waiting));
  assign free_if_other_idle = reset | (~(~slot_busy & write_request) & (none_waiting | one_waiting));
  assign free_if_data0 = read_start ? free_if_data0_read : free_if_data0_idle;
  assign free_if_other = read_start ? free_if_other_read : free_if_other_idle;

  always_ff @(posedge clk_region) begin
    release_free <= pin_data0 ? free_if_data0 : free_if_other;
  end

  // header checks in the first cycle of the slot
  assign write_flow = head_data[FLOW_LSB +: FLOW_BITS];
  assign write_seq = head_data[SEQ_LSB +: SEQ_BITS];
  assign head_plane_seq = head_data[PLANE_SEQ_LSB +: 2];
  assign flow_ok = 32'(write_flow) < FLOWS;

  always_comb begin
    flow_expected = '0;
    flow_plane_seq_expected = 2'd0;
    for (int f = 0; f < FLOWS; f++) begin
      if (write_flow == FLOW_BITS'(f)) begin
        flow_expected = expected[f*SEQ_BITS +: SEQ_BITS];
        flow_plane_seq_expected = plane_seq_expected[f];
      end
    end
  end

  // A cell is stale when it is LIVE_RANGE or more ahead of the expected sequence, that is when the
  // high bits of the difference are not zero. They are the difference of the high bits less the
  // borrow of the low ones, so the low compare only picks between two finished results
  // (u_rxP.read_pointer to u_rxP.slot_stale).
  assign low_behind = write_seq[LIVE_BITS-1:0] < flow_expected[LIVE_BITS-1:0];
  assign high_step = write_seq[SEQ_BITS-1:LIVE_BITS] - flow_expected[SEQ_BITS-1:LIVE_BITS];
  assign stale = low_behind ? (high_step != 1) : (high_step != 0);
  assign gap = head_plane_seq - flow_plane_seq_expected;

  // Beat 0 is stored with the gap count in its plane-sequence field.
  always_comb begin
    write_data = head_data;
    if (entry_head[read_pointer]) begin
      write_data[PLANE_SEQ_LSB +: 2] = gap;
    end
  end

  always_ff @(posedge clk_region) begin
    if (write_start) begin
      slot_flow <= write_flow;
      slot_flow_ok <= flow_ok;
      slot_stale <= stale;
      slot_full <= write_full;
      slot_gap <= gap;
      slot_plane_seq <= head_plane_seq;
    end
  end

  // commit in the second cycle
  assign write_commit = complete & slot_flow_ok & ~slot_stale & ~slot_full;

  always_ff @(posedge clk_region) begin
    if (reset) begin
      for (int f = 0; f < FLOWS; f++) begin
        plane_seq_expected[f] <= 2'd0;
      end
    end else begin
      for (int f = 0; f < FLOWS; f++) begin
        if (complete & (slot_flow == FLOW_BITS'(f))) begin
          plane_seq_expected[f] <= slot_plane_seq + 2'd1;
        end
      end
    end
  end

  // events and window returns of dropped cells
  always_ff @(posedge clk_region) begin
    count_orphan <= pin_beat1 ? orphan_if_beat1 : orphan_if_other;
  end

  always_ff @(posedge clk_region) begin
    if (reset) begin
      count_stale <= 1'b0;
      count_full <= 1'b0;
      count_flow_drop <= 1'b0;
      count_gap <= 2'd0;
      drop_return_valid <= 1'b0;
    end else begin
      count_stale <= complete & slot_flow_ok & slot_stale;
      count_full <= complete & slot_flow_ok & ~slot_stale & slot_full;
      count_flow_drop <= complete & ~slot_flow_ok;
      count_gap <= (complete & slot_flow_ok) ? slot_gap : 2'd0;
      drop_return_valid <= complete & slot_flow_ok & (slot_stale | slot_full);
    end
  end

  always_ff @(posedge clk_region) begin
    if (complete) begin
      drop_return_flow <= slot_flow;
      drop_return_count <= 3'd1 + 3'(slot_gap);
    end
  end

  // flows with a cell that is captured but not yet in the summary
  always_comb begin
    hold = '0;
    for (int f = 0; f < FLOWS; f++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_head[i] & (entry_data[i][FLOW_LSB +: FLOW_BITS] == FLOW_BITS'(f))) begin
          hold[f] = 1'b1;
        end
      end
      if (write_second & (slot_flow == FLOW_BITS'(f))) begin
        hold[f] = 1'b1;
      end
    end
  end

  assign gate_share = early | (frame_state != FRAME_IDLE) | (|entry_head) | (|entry_beat1) | write_second
                    | count_stale | count_full | count_orphan | count_flow_drop | (|count_gap) | drop_return_valid;

endmodule
