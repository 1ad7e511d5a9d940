// Read mux, group lookup, skid buffer and egress port
//
// Beat 0 of a released cell comes out of its reorder memory one cycle after the pick, and its
// group field addresses the group table in that cycle. The next cycle corrects the mask and
// stores beat 1. Cells wait in a two-cell skid until the egress register is free, and the
// release unit picks only while the skid has room. Configuration responses go out between cells, and
// configuration table accesses use the cycles in which no lookup is made.
module mru_egress
  import mru_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // reorder memory outputs
  input  logic [PLANES*BEAT_BITS-1:0] plane_read_data,

  // release unit
  input  logic                      fetch_valid,
  input  logic [PLANES-1:0]         fetch_plane,
  output logic                      skid_pop,
  output logic                      response_wait,

  // egress pins
  input  logic                      egr_ready,
  output logic                      egr_valid,
  output logic                      egr_last,
  output logic                      egr_resp,
  output logic [MASK_BITS-1:0]      egr_mask,
  output logic [BEAT_BITS-1:0]      egr_data,

  // configuration
  input  logic [MASK_BITS-1:0]      table_flip_data,
  input  logic [CHECK_BITS-1:0]     table_flip_check,
  input  logic                      cfg_table_req,
  input  logic                      cfg_table_write,
  input  logic [GROUP_BITS-1:0]     cfg_table_addr,
  input  logic [MASK_BITS-1:0]      cfg_table_wdata,
  output logic                      cfg_table_ack,
  output logic [MASK_BITS-1:0]      cfg_table_rdata,
  output logic [1:0]                cfg_table_status,
  input  logic                      cfg_resp_valid,
  input  logic [63:0]               cfg_resp_word,
  output logic                      cfg_resp_taken,

  // counter increments
  output logic                      inc_released,
  output logic                      inc_corrected,
  output logic                      inc_uncorrected,

  output logic                      gate_share
);

  import mru_ecc_pkg::*;

  localparam int ENTRIES = 2;
  localparam int WORD_BITS = MASK_BITS + CHECK_BITS;
  localparam logic [5:0] LAST_POSITION_CODE = 6'(LAST_POSITION);

  typedef enum logic [1:0] {
    RESPONSE_IDLE,
    RESPONSE_WAIT,
    RESPONSE_BEAT1
  } response_state_t;

  logic [BEAT_BITS-1:0]  fetch_data;
  logic [BEAT_BITS-1:0]  follow_data;
  logic                  beat1_due;
  logic [PLANES-1:0]     beat1_plane;

  logic                  config_busy;
  logic                  config_issue;
  logic                  decode_lookup;
  logic                  decode_config;
  logic                  table_enable;
  logic                  table_write;
  logic [GROUP_BITS-1:0] table_address;
  logic [WORD_BITS-1:0]  table_write_data;
  logic [WORD_BITS-1:0]  table_read_data;
  logic [5:0]            syndrome;
  logic                  parity;
  logic                  single_error;
  logic                  uncorrectable;
  logic [MASK_BITS-1:0]  corrected_mask;

  logic [ENTRIES-1:0][BEAT_BITS-1:0] entry_data0;
  logic [ENTRIES-1:0][BEAT_BITS-1:0] entry_data1;
  logic [ENTRIES-1:0][MASK_BITS-1:0] entry_mask;
  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    entry_beat1;
  logic [ENTRIES-1:0]    entry_mask_valid;
  logic [ENTRIES-1:0]    entry_drop;
  logic                  write_pointer;
  logic                  fill_index;
  logic                  read_pointer;
  logic                  head_beat;
  logic [ENTRIES-1:0]    data0_load;
  logic [ENTRIES-1:0]    data1_load;
  logic [ENTRIES-1:0]    mask_load;
  logic [ENTRIES-1:0]    clk_data0;
  logic [ENTRIES-1:0]    clk_data1;
  logic [ENTRIES-1:0]    clk_mask;
  logic                  table_load;
  logic                  clk_table;

  logic                  head_valid;
  logic                  head_mask_ready;
  logic                  head_dropped;
  logic                  head_drop_now;
  logic [MASK_BITS-1:0]  head_mask_now;
  logic                  out_free;
  logic                  beat0_ready;
  logic                  beat1_ready;
  logic                  start_ready;
  logic                  finish_ready;
  logic                  send_beat1;
  logic                  drop_pop;
  logic [BEAT_BITS-1:0]  next_data;

  response_state_t       response_state;
  logic                  response_start;
  logic                  response_finish;
  logic [MASK_BITS-1:0]  mask_next;

  // read mux
  always_comb begin
    fetch_data = '0;
    follow_data = '0;
    for (int p = 0; p < PLANES; p++) begin
      fetch_data = fetch_data | (plane_read_data[p*BEAT_BITS +: BEAT_BITS] & {BEAT_BITS{fetch_plane[p]}});
      follow_data = follow_data | (plane_read_data[p*BEAT_BITS +: BEAT_BITS] & {BEAT_BITS{beat1_plane[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat1_due <= 1'b0;
    end else begin
      beat1_due <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat1_plane <= fetch_plane;
  end

  // group table
  // A lookup uses the table in the cycle after the pick, and a configuration access takes any
  // other cycle.
  assign config_issue = cfg_table_req & ~config_busy & ~fetch_valid;
  assign table_enable = fetch_valid | config_issue;
  assign table_write = config_issue & cfg_table_write;
  assign table_address = fetch_valid ? fetch_data[GROUP_LSB +: GROUP_BITS] : cfg_table_addr;
  assign table_write_data = {ecc_encode(cfg_table_wdata) ^ table_flip_check, cfg_table_wdata ^ table_flip_data};

  mru_ram_2048x39 u_group (
    .clk          (clk),
    .chip_enable  (table_enable),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (table_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_lookup <= 1'b0;
      decode_config <= 1'b0;
    end else begin
      decode_lookup <= fetch_valid;
      decode_config <= config_issue & ~cfg_table_write;
    end
  end

  // SECDED decode
  assign syndrome = ecc_syndrome(table_read_data[MASK_BITS-1:0], table_read_data[MASK_BITS +: 6]);
  assign parity = ^table_read_data;
  assign single_error = parity & (syndrome <= LAST_POSITION_CODE);
  assign uncorrectable = parity ? (syndrome > LAST_POSITION_CODE) : (syndrome != 6'd0);
  assign corrected_mask = ecc_correct(table_read_data[MASK_BITS-1:0], syndrome);

  // configuration table access
  always_ff @(posedge clk) begin
    if (reset) begin
      config_busy <= 1'b0;
      cfg_table_ack <= 1'b0;
    end else begin
      if (config_issue) begin
        config_busy <= 1'b1;
      end else if (cfg_table_ack) begin
        config_busy <= 1'b0;
      end
      cfg_table_ack <= table_write | decode_config;
    end
  end

  assign table_load = table_write | decode_config;

  mru_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .clk_gated   (clk_table)
  );

  always_ff @(posedge clk_table) begin
    cfg_table_rdata <= (decode_config & ~uncorrectable) ? corrected_mask : '0;
    if (~decode_config) begin
      cfg_table_status <= STATUS_OK;
    end else if (uncorrectable) begin
      cfg_table_status <= STATUS_UNCORRECTABLE;
    end else if (single_error) begin
      cfg_table_status <= STATUS_CORRECTED;
    end else begin
      cfg_table_status <= STATUS_OK;
    end
  end

  // skid entries
  // Beat 1 of the older cell and beat 0 of the next one can arrive in the same cycle, so beat 0
  // goes one entry past the write pointer while a beat 1 is due.
  assign fill_index = write_pointer ^ beat1_due;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign data0_load[i] = fetch_valid & (fill_index == 1'(i));
    assign data1_load[i] = beat1_due & (write_pointer == 1'(i));
    assign mask_load[i] = decode_lookup & (write_pointer == 1'(i));

    mru_clock_gate u_data0_gate (
      .clk         (clk),
      .enable      (data0_load[i]),
      .test_enable (scan_en),
      .clk_gated   (clk_data0[i])
    );

    mru_clock_gate u_data1_gate (
      .clk         (clk),
      .enable      (data1_load[i]),
      .test_enable (scan_en),
      .clk_gated   (clk_data1[i])
    );

    mru_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_load[i]),
      .test_enable (scan_en),
      .clk_gated   (clk_mask[i])
    );

    always_ff @(posedge clk_data0[i]) begin
      entry_data0[i] <= fetch_data;
      entry_data0[i][PLANE_SEQ_LSB +: 2] <= 2'd0;
    end

    always_ff @(posedge clk_data1[i]) begin
      entry_data1[i] <= follow_data;
    end

    always_ff @(posedge clk_mask[i]) begin
      entry_mask[i] <= corrected_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_beat1 <= '0;
      entry_mask_valid <= '0;
      entry_drop <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (skid_pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= ~read_pointer;
      end
      if (fetch_valid) begin
        entry_valid[fill_index] <= 1'b1;
        entry_beat1[fill_index] <= 1'b0;
        entry_mask_valid[fill_index] <= 1'b0;
      end
      if (beat1_due) begin
        entry_beat1[write_pointer] <= 1'b1;
        write_pointer <= ~write_pointer;
      end
      if (decode_lookup) begin
        entry_mask_valid[write_pointer] <= 1'b1;
        entry_drop[write_pointer] <= uncorrectable;
      end
    end
  end

  // head of the skid
  // The mask of a cell that reached the head before its lookup finished comes straight from
  // the decoder.
  assign head_valid = entry_valid[read_pointer];
  assign head_dropped = entry_mask_valid[read_pointer] & entry_drop[read_pointer];
  assign head_mask_ready = entry_mask_valid[read_pointer] | (decode_lookup & (write_pointer == read_pointer));
  assign head_drop_now = entry_mask_valid[read_pointer] ? entry_drop[read_pointer] : uncorrectable;
  assign head_mask_now = entry_mask_valid[read_pointer] ? entry_mask[read_pointer] : corrected_mask;

  // The next contents of the egress register are formed without egr_ready, which only decides
  // whether the register takes them, so the pin meets the last gate of every egress flop.
  assign out_free = ~egr_valid | egr_ready;

  assign beat0_ready = head_valid & ~head_beat & head_mask_ready & ~head_dropped & (response_state != RESPONSE_BEAT1);
  assign beat1_ready = head_valid & head_beat & entry_beat1[read_pointer] & (response_state != RESPONSE_BEAT1);
  assign send_beat1 = beat1_ready & out_free;
  assign drop_pop = head_valid & ~head_beat & head_dropped & entry_beat1[read_pointer];
  assign skid_pop = send_beat1 | drop_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_beat <= 1'b0;
    end else if (out_free) begin
      if (beat1_ready) begin
        head_beat <= 1'b0;
      end else if (beat0_ready & ~head_drop_now) begin
        head_beat <= 1'b1;
      end
    end
  end

  // responses
  // A waiting response stops new picks and goes out once the cells picked before it have left.
  assign start_ready = (response_state == RESPONSE_WAIT) & (entry_valid == '0) & ~fetch_valid;
  assign finish_ready = response_state == RESPONSE_BEAT1;
  assign response_start = start_ready & out_free;
  assign response_finish = finish_ready & out_free;
  assign response_wait = response_state == RESPONSE_WAIT;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_state <= RESPONSE_IDLE;
      cfg_resp_taken <= 1'b0;
    end else begin
      case (response_state)
        RESPONSE_IDLE: begin
          if (cfg_resp_valid & ~cfg_resp_taken) begin
            response_state <= RESPONSE_WAIT;
          end
        end
        RESPONSE_WAIT: begin
          if (response_start) begin
            response_state <= RESPONSE_BEAT1;
          end
        end
        default: begin
          if (response_finish) begin
            response_state <= RESPONSE_IDLE;
          end
        end
      endcase
      cfg_resp_taken <= response_start;
    end
  end

  // egress register
  // The source of the next beat depends on registered state only, so egr_ready reaches the
  // data flops through their load enable alone. These flops keep their load multiplexer and
  // get no clock gate, because a gate enabled by egr_ready would be clocked well ahead of the
  // other port registers.
  always_comb begin
    if (response_state == RESPONSE_BEAT1) begin
      next_data = '0;
    end else if ((response_state == RESPONSE_WAIT) & (entry_valid == '0)) begin
      next_data = {{(BEAT_BITS-64){1'b0}}, cfg_resp_word};
    end else if (head_beat) begin
      next_data = entry_data1[read_pointer];
    end else begin
      next_data = entry_data0[read_pointer];
    end
  end

  always_comb begin
    if (start_ready | finish_ready) begin
      mask_next = '0;
    end else if (~head_beat) begin
      mask_next = head_mask_now;
    end else begin
      mask_next = egr_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      egr_valid <= 1'b0;
      egr_last <= 1'b0;
      egr_resp <= 1'b0;
    end else if (out_free) begin
      egr_valid <= (beat0_ready & ~head_drop_now) | beat1_ready | start_ready | finish_ready;
      egr_last <= beat1_ready | finish_ready;
      egr_resp <= start_ready | finish_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      egr_data <= next_data;
      egr_mask <= mask_next;
    end
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      inc_released <= 1'b0;
      inc_corrected <= 1'b0;
      inc_uncorrected <= 1'b0;
    end else begin
      inc_released <= egr_valid & egr_ready & egr_last & ~egr_resp;
      inc_corrected <= (decode_lookup | decode_config) & single_error;
      inc_uncorrected <= (decode_lookup | decode_config) & uncorrectable;
    end
  end

  assign gate_share = (|entry_valid) | beat1_due | decode_lookup | decode_config | egr_valid
                    | (response_state != RESPONSE_IDLE) | config_busy | cfg_table_ack | cfg_resp_taken
                    | inc_released | inc_corrected | inc_uncorrected;

endmodule
