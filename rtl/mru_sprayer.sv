// Sequence stamping and plane choice for data cells
//
// The cell at the head of the ingress queue is assigned to the first eligible plane after the
// plane last used, where eligible means a window count below four for the cell's flow, a
// transmit credit, room in the transmit port and a plane that is not disabled. Credits and window
// counts are updated at the choice, and the cell is written into the transmit port in the next
// cycle, stamped with the sequence and plane sequence registered at the choice. Credits, window
// counts and their pin captures run on the ungated clock so that no return is missed while the
// sprayer region is gated off.
module mru_sprayer
  import mru_pkg::*;
#(
  parameter int FLOWS = 32
) (
  input  logic             clk_free,
  input  logic             clk_spray,
  input  logic             reset,

  // head cell of the ingress queue
  input  logic             cell_valid,
  input  logic [FLOWS-1:0] cell_select,
  output logic             cell_taken,

  // cell taken in the previous cycle
  input  logic [255:0]     taken_beat0,
  input  logic [255:0]     taken_beat1,

  // transmit ports
  input  logic [3:0]       tx_room,
  output logic [3:0]       tx_push,
  output logic [255:0]     tx_beat0,
  output logic [255:0]     tx_beat1,

  // plane pins
  input  logic [3:0]       tx_credit,
  input  logic [3:0]       win_in_valid,
  input  logic [19:0]      win_in_flow,

  // configuration
  input  logic [3:0]       plane_disable,
  input  logic             restart_valid,
  input  logic [4:0]       restart_flow,
  output logic             inc_sprayed,
  output logic             gate_en
);

  localparam logic [2:0] CREDIT_RESET = 3'd4;
  localparam logic [2:0] WINDOW_CLOSED = 3'(WINDOW);

  logic [3:0]                 closed;
  logic [3:0]                 eligible;
  logic [3:0]                 pick;
  logic [1:0]                 pick_index;
  logic [1:0]                 last_plane;

  logic [3:0]                 credit_pulse;
  logic [3:0]                 return_valid;
  logic [4:0]                 return_flow [PLANES];
  logic [2:0]                 credit [PLANES];

  logic [2:0]                 window [FLOWS][PLANES];
  logic [SEQ_BITS-1:0]        next_sequence [FLOWS];
  logic [1:0]                 plane_sequence [FLOWS][PLANES];

  logic [FLOWS-1:0]           taken_select;
  logic [SEQ_BITS-1:0]        chosen_sequence;
  logic [1:0]                 chosen_plane_sequence;
  logic [SEQ_BITS-1:0]        stamp_sequence;
  logic [1:0]                 stamp_plane_sequence;

  // Eligibility uses the counts before this cycle's returns. A count never exceeds four,
  // so its top bit alone marks a closed window.
  always_comb begin
    closed = 4'd0;
    for (int f = 0; f < FLOWS; f++) begin
      for (int p = 0; p < PLANES; p++) begin
        closed[p] = closed[p] | (cell_select[f] & window[f][p][2]);
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      eligible[p] = ~closed[p] & (credit[p] != 3'd0) & tx_room[p] & ~plane_disable[p];
    end
  end

  // round robin from the plane after the last one used
  always_comb begin
    logic [7:0] doubled;
    logic [7:0] rotated;
    logic [1:0] offset;
    doubled = {eligible, eligible};
    rotated = doubled >> (last_plane + 2'd1);
    offset = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = 2'(i);
      end
    end
    pick_index = last_plane + 2'd1 + offset;
    pick = (cell_valid & (|eligible)) ? (4'b0001 << pick_index) : 4'b0000;
  end

  assign cell_taken = |pick;

  // choice registers
  always_ff @(posedge clk_spray) begin
    if (reset) begin
      last_plane <= 2'd3;
      tx_push <= 4'd0;
    end else begin
      tx_push <= pick;
      if (cell_taken) begin
        last_plane <= pick_index;
      end
    end
  end

  // Sequences are written back in the cycle after the choice, to keep the choice's fan-out
  // small. A choice of the same flow in that cycle takes the new values from the stamp.
  always_comb begin
    logic same_flow;
    logic [SEQ_BITS-1:0] stored_sequence;
    logic [1:0] stored_plane_sequence [PLANES];
    logic [1:0] plane_candidate [PLANES];
    stored_sequence = '0;
    for (int p = 0; p < PLANES; p++) begin
      stored_plane_sequence[p] = 2'd0;
    end
    for (int f = 0; f < FLOWS; f++) begin
      stored_sequence = stored_sequence | ({SEQ_BITS{cell_select[f]}} & next_sequence[f]);
      for (int p = 0; p < PLANES; p++) begin
        stored_plane_sequence[p] = stored_plane_sequence[p] | ({2{cell_select[f]}} & plane_sequence[f][p]);
      end
    end
    same_flow = (|tx_push) & (|(cell_select & taken_select));
    chosen_sequence = same_flow ? stamp_sequence + 1'b1 : stored_sequence;
    chosen_plane_sequence = 2'd0;
    for (int p = 0; p < PLANES; p++) begin
      plane_candidate[p] = (same_flow & tx_push[p]) ? stamp_plane_sequence + 1'b1 : stored_plane_sequence[p];
      chosen_plane_sequence = chosen_plane_sequence | ({2{pick[p]}} & plane_candidate[p]);
    end
  end

  always_ff @(posedge clk_spray) begin
    if (cell_taken) begin
      taken_select <= cell_select;
      stamp_sequence <= chosen_sequence;
      stamp_plane_sequence <= chosen_plane_sequence;
    end
  end

  // sequences
  always_ff @(posedge clk_spray) begin
    for (int f = 0; f < FLOWS; f++) begin
      if (reset) begin
        next_sequence[f] <= '0;
      end else if ((|tx_push) & taken_select[f]) begin
        next_sequence[f] <= stamp_sequence + 1'b1;
      end
      for (int p = 0; p < PLANES; p++) begin
        if (reset) begin
          plane_sequence[f][p] <= 2'd0;
        end else if (tx_push[p] & taken_select[f]) begin
          plane_sequence[f][p] <= stamp_plane_sequence + 1'b1;
        end
      end
    end
  end

  // stamping
  always_comb begin
    tx_beat0 = taken_beat0;
    tx_beat0[SEQ_LSB +: SEQ_BITS] = stamp_sequence;
    tx_beat0[PLANE_SEQ_LSB +: 2] = stamp_plane_sequence;
  end

  assign tx_beat1 = taken_beat1;

  // pin captures
  always_ff @(posedge clk_free) begin
    if (reset) begin
      credit_pulse <= 4'd0;
      return_valid <= 4'd0;
    end else begin
      credit_pulse <= tx_credit;
      return_valid <= win_in_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    for (int p = 0; p < PLANES; p++) begin
      return_flow[p] <= win_in_flow[5*p +: 5];
    end
  end

  // transmit credits
  always_ff @(posedge clk_free) begin
    for (int p = 0; p < PLANES; p++) begin
      if (reset) begin
        credit[p] <= CREDIT_RESET;
      end else if (pick[p] & ~credit_pulse[p]) begin
        credit[p] <= credit[p] - 3'd1;
      end else if (credit_pulse[p] & ~pick[p] & (credit[p] != 3'd7)) begin
        credit[p] <= credit[p] + 3'd1;
      end
    end
  end

  // Window counts. A return at zero is dropped, and a restart reopens only closed windows.
  always_ff @(posedge clk_free) begin
    for (int f = 0; f < FLOWS; f++) begin
      for (int p = 0; p < PLANES; p++) begin
        logic send;
        logic give_back;
        send = pick[p] & cell_select[f];
        give_back = return_valid[p] & (return_flow[p] == 5'(f)) & (window[f][p] != 3'd0);
        if (reset) begin
          window[f][p] <= 3'd0;
        end else if (restart_valid & (restart_flow == 5'(f)) & (window[f][p] == WINDOW_CLOSED)) begin
          window[f][p] <= 3'd0;
        end else begin
          window[f][p] <= window[f][p] + {2'd0, send} - {2'd0, give_back};
        end
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (reset) begin
      inc_sprayed <= 1'b0;
    end else begin
      inc_sprayed <= cell_taken;
    end
  end

  assign gate_en = |tx_push;

endmodule
