// Plane transmit port with a two-cell buffer
//
// A cell from the sprayer goes straight into the output registers when the port is free, and
// otherwise waits in the one waiting slot. The cell being sent keeps its beat 1 in a second
// register until the cycle after beat 0, so the port holds at most two cells and sends each as
// two consecutive beats. The sprayer checks credits and room, so the port never stalls.
module mru_tx_port (
  input  logic         clk_spray,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         push,
  input  logic [255:0] push_beat0,
  input  logic [255:0] push_beat1,
  output logic         room,
  output logic         tx_valid,
  output logic         tx_last,
  output logic [255:0] tx_data,
  output logic         gate_en
);

  logic         waiting_valid;
  logic [255:0] waiting_beat0;
  logic [255:0] waiting_beat1;
  logic [255:0] second_beat;
  logic         beat1_next;
  logic         start_waiting;
  logic         start_push;
  logic         data_load;
  logic         second_load;
  logic         waiting_load;
  logic         clk_data;
  logic         clk_second;
  logic         clk_waiting;

  // A cell counts until its beat 1 is in the output register. The push of this cycle counts too.
  assign beat1_next = tx_valid & ~tx_last;
  assign room = ~(beat1_next & waiting_valid) & ~((beat1_next | waiting_valid) & push);

  assign start_waiting = ~beat1_next & waiting_valid;
  assign start_push = ~beat1_next & ~waiting_valid & push;

  // output registers
  always_ff @(posedge clk_spray) begin
    if (reset) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
    end else begin
      tx_valid <= beat1_next | waiting_valid | push;
      tx_last <= beat1_next;
    end
  end

  // load gates
  assign data_load = beat1_next | start_waiting | start_push;
  assign second_load = start_waiting | start_push;
  assign waiting_load = push & ~start_push;

  mru_clock_gate u_data_gate (
    .clk         (clk_spray),
    .enable      (data_load),
    .test_enable (scan_en),
    .clk_gated   (clk_data)
  );

  mru_clock_gate u_second_gate (
    .clk         (clk_spray),
    .enable      (second_load),
    .test_enable (scan_en),
    .clk_gated   (clk_second)
  );

  mru_clock_gate u_waiting_gate (
    .clk         (clk_spray),
    .enable      (waiting_load),
    .test_enable (scan_en),
    .clk_gated   (clk_waiting)
  );

  // output beat and held beat 1
  always_ff @(posedge clk_data) begin
    if (beat1_next) begin
      tx_data <= second_beat;
    end else if (start_waiting) begin
      tx_data <= waiting_beat0;
    end else begin
      tx_data <= push_beat0;
    end
  end

  always_ff @(posedge clk_second) begin
    if (start_waiting) begin
      second_beat <= waiting_beat1;
    end else begin
      second_beat <= push_beat1;
    end
  end

  // waiting slot
  always_ff @(posedge clk_spray) begin
    if (reset) begin
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= (waiting_valid & beat1_next) | (push & ~start_push);
    end
  end

  always_ff @(posedge clk_waiting) begin
    waiting_beat0 <= push_beat0;
    waiting_beat1 <= push_beat1;
  end

  assign gate_en = tx_valid | waiting_valid | push;

endmodule
