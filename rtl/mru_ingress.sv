// Ingress port, cell framing and kind split
//
// Beats are captured on the ungated clock, then a beat 0 waits in the framing register until
// its beat 1 completes the cell. Complete data cells and configuration requests enter a
// two-cell queue whose head is offered to the sprayer or to the configuration unit. The sprayer
// reads a taken cell from its queue entry in the cycle after the choice, before the entry can be
// refilled. Orphan beats, cut cells, responses, reserved kinds and flows at or above FLOWS never
// enter the queue, and a data cell that stays at the head past the ingress limit is dropped.
module mru_ingress
  import mru_pkg::*;
#(
  parameter int FLOWS = 32
) (
  input  logic             clk_free,
  input  logic             clk_spray,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             hold,

  // ingress pins
  input  logic             ing_valid,
  input  logic             ing_last,
  input  logic [255:0]     ing_data,
  output logic             ing_ready,

  input  logic [9:0]       ingress_limit,

  // data cell to the sprayer
  output logic             cell_valid,
  output logic [FLOWS-1:0] cell_select,
  input  logic             cell_taken,
  output logic [255:0]     taken_beat0,
  output logic [255:0]     taken_beat1,

  // configuration request
  output logic             request_valid,
  output logic [63:0]      request_word,
  input  logic             request_ready,

  output logic             inc_orphan,
  output logic             inc_flow_drop,
  output logic             inc_ingress_drop,
  output logic             gate_en
);

  logic             capture_valid;
  logic             capture_last;
  logic [255:0]     capture_data;

  logic             first_valid;
  logic [255:0]     first_beat;
  logic [1:0]       first_kind;
  logic [4:0]       first_flow;

  logic [1:0][255:0] entry_beat0;
  logic [1:0][255:0] entry_beat1;
  logic [1:0]       entry_request;
  logic             first_load;
  logic             clk_first;
  logic [1:0]       entry_load;
  logic [1:0]       entry_clk;
  logic             head;
  logic             tail;
  logic             taken_slot;
  logic [1:0]       count;
  logic [9:0]       held_cycles;

  logic             beat0_in;
  logic             beat1_in;
  logic             complete;
  logic             keep_data;
  logic             keep_request;
  logic             bad_kind;
  logic             push;
  logic             pop;
  logic             drop;
  logic             head_valid;
  logic             head_request;
  logic             incoming_data;
  logic [FLOWS-1:0] incoming_select;
  logic             other_data;
  logic [FLOWS-1:0] other_select;
  logic             data_if_kept;
  logic             data_if_popped;
  logic [FLOWS-1:0] select_if_kept;
  logic [FLOWS-1:0] select_if_popped;

  // pin capture
  always_ff @(posedge clk_free) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= ing_valid & ing_ready;
    end
  end

  always_ff @(posedge clk_free) begin
    capture_last <= ing_last;
    capture_data <= ing_data;
  end

  // Ready allows for one more complete cell besides the queue and a cell completing now,
  // because at most one cell can complete from the two beats that may still arrive.
  always_ff @(posedge clk_free) begin
    ing_ready <= ~hold & ~count[1] & ~(count[0] & complete);
  end

  // framing
  assign beat0_in = capture_valid & ~capture_last;
  assign beat1_in = capture_valid & capture_last;
  assign complete = beat1_in & first_valid;

  assign first_kind = first_beat[KIND_LSB +: 2];
  assign first_flow = first_beat[FLOW_LSB +: FLOW_BITS];
  assign keep_data = (first_kind == KIND_DATA) & ({1'b0, first_flow} < 6'(FLOWS));
  assign keep_request = first_kind == KIND_REQUEST;
  assign bad_kind = (first_kind == KIND_RESPONSE) | (first_kind == KIND_RESERVED);
  assign push = complete & (keep_data | keep_request);

  always_ff @(posedge clk_spray) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else if (capture_valid) begin
      first_valid <= ~capture_last;
    end
  end

  assign first_load = beat0_in;

  mru_clock_gate u_first_gate (
    .clk         (clk_spray),
    .enable      (first_load),
    .test_enable (scan_en),
    .clk_gated   (clk_first)
  );

  always_ff @(posedge clk_first) begin
    first_beat <= capture_data;
  end

  // cell queue
  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign entry_load[i] = push & (tail == 1'(i));

    mru_clock_gate u_load_gate (
      .clk         (clk_spray),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .clk_gated   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_beat0[i] <= first_beat;
      entry_beat1[i] <= capture_data;
      entry_request[i] <= keep_request;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_request = entry_request[head];
  assign request_valid = head_valid & head_request;
  assign request_word = entry_beat0[head][63:0];

  // The sprayer's choice is the longest path, so the head's data flag and one-hot flow are
  // kept in registers. Both candidates for the next head are decoded before the pop is known.
  always_comb begin
    incoming_data = push & keep_data;
    other_data = ~entry_request[~head];
    for (int f = 0; f < FLOWS; f++) begin
      incoming_select[f] = incoming_data & (first_flow == 5'(f));
      other_select[f] = other_data & (entry_beat0[~head][FLOW_LSB +: FLOW_BITS] == 5'(f));
    end
    if (count == 2'd0) begin
      data_if_kept = incoming_data;
      select_if_kept = incoming_select;
    end else begin
      data_if_kept = cell_valid;
      select_if_kept = cell_select;
    end
    if (count == 2'd2) begin
      data_if_popped = other_data;
      select_if_popped = other_select;
    end else begin
      data_if_popped = incoming_data;
      select_if_popped = incoming_select;
    end
  end

  always_ff @(posedge clk_spray) begin
    if (reset) begin
      cell_valid <= 1'b0;
      cell_select <= '0;
    end else if (pop) begin
      cell_valid <= data_if_popped;
      cell_select <= select_if_popped;
    end else begin
      cell_valid <= data_if_kept;
      cell_select <= select_if_kept;
    end
  end

  // A popped entry can be refilled one edge after its pop at the earliest, so it still holds
  // the taken cell in the cycle in which the sprayer copies it.
  always_ff @(posedge clk_spray) begin
    if (cell_taken) begin
      taken_slot <= head;
    end
  end

  assign taken_beat0 = entry_beat0[taken_slot];
  assign taken_beat1 = entry_beat1[taken_slot];

  // ingress limit
  assign drop = cell_valid & ~cell_taken & (held_cycles >= ingress_limit);
  assign pop = cell_taken | (request_valid & request_ready) | drop;

  always_ff @(posedge clk_spray) begin
    if (reset) begin
      head <= 1'b0;
      tail <= 1'b0;
      count <= 2'd0;
      held_cycles <= '0;
    end else begin
      if (push) begin
        tail <= ~tail;
      end
      if (pop) begin
        head <= ~head;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
      if (pop | ~cell_valid) begin
        held_cycles <= '0;
      end else begin
        held_cycles <= held_cycles + 10'd1;
      end
    end
  end

  // counter increments
  always_ff @(posedge clk_free) begin
    if (reset) begin
      inc_orphan <= 1'b0;
      inc_flow_drop <= 1'b0;
      inc_ingress_drop <= 1'b0;
    end else begin
      inc_orphan <= (beat0_in & first_valid) | (beat1_in & ~first_valid) | (complete & bad_kind);
      inc_flow_drop <= complete & (first_kind == KIND_DATA) & ~keep_data;
      inc_ingress_drop <= drop;
    end
  end

  assign gate_en = capture_valid | head_valid;

endmodule
