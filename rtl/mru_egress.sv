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
  output logic                      skid_pop_load,
  output logic                      skid_pop_hold,
  output logic                      egress_load,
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
  logic [MASK_BITS-1:0]  mask_flips;
  logic [MASK_BITS-1:0]  corrected_mask;
  logic [MASK_BITS-1:0]  read_single;
  logic [MASK_BITS-1:0]  read_clean;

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
  logic                  out_free;
  logic                  beat0_ready;
  logic                  beat1_ready;
  logic                  start_ready;
  logic                  finish_ready;
  logic                  drop_pop;
  logic                  skid_pop;
  logic [BEAT_BITS-1:0]  next_data;

  response_state_t       response_state;
  response_state_t       response_load;
  response_state_t       response_hold;
  logic [ENTRIES-1:0]    valid_load;
  logic [ENTRIES-1:0]    valid_hold;
  logic                  pointer_load;
  logic                  pointer_hold;
  logic                  head_load;
  logic                  head_hold;
  logic                  taken_load;
  logic [2:0]            port_load;
  logic [2:0]            port_hold;
  logic                  mask_bypass;
  logic [MASK_BITS-1:0]  mask_held;
  logic [MASK_BITS-1:0]  mask_kept;
  logic [MASK_BITS-1:0]  mask_flipped;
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
  assign mask_flips = ecc_flips(syndrome);
  assign corrected_mask = table_read_data[MASK_BITS-1:0] ^ mask_flips;

  // A configuration read returns the corrected mask unless the word is uncorrectable. Written
  // this way the uncorrectable test is not formed as one signal and spread over 32 gates: the
  // parity only selects between the mask as one error leaves it and as a clean word leaves it.
  assign read_single = (syndrome <= LAST_POSITION_CODE) ? corrected_mask : '0;
  assign read_clean = (syndrome == 6'd0) ? table_read_data[MASK_BITS-1:0] : '0;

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
    cfg_table_rdata <= ~decode_config ? '0 : parity ? read_single : read_clean;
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
      entry_beat1 <= '0;
      entry_mask_valid <= '0;
      entry_drop <= '0;
      write_pointer <= 1'b0;
    end else begin
      if (fetch_valid) begin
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
  assign head_valid = entry_valid[read_pointer];
  assign head_dropped = entry_mask_valid[read_pointer] & entry_drop[read_pointer];
  assign head_mask_ready = entry_mask_valid[read_pointer] | (decode_lookup & (write_pointer == read_pointer));
  assign head_drop_now = entry_mask_valid[read_pointer] ? entry_drop[read_pointer] : uncorrectable;

  assign beat0_ready = head_valid & ~head_beat & head_mask_ready & ~head_dropped & (response_state != RESPONSE_BEAT1);
  assign beat1_ready = head_valid & head_beat & entry_beat1[read_pointer] & (response_state != RESPONSE_BEAT1);
  assign drop_pop = head_valid & ~head_beat & head_dropped & entry_beat1[read_pointer];

  // A waiting response stops new picks and goes out once the cells picked before it have left.
  assign start_ready = (response_state == RESPONSE_WAIT) & (entry_valid == '0) & ~fetch_valid;
  assign finish_ready = response_state == RESPONSE_BEAT1;
  assign response_wait = response_state == RESPONSE_WAIT;

  // egress load
  // egr_ready reaches every flop that depends on it through out_free alone, as the last select
  // of two next values formed from registered state, reset included: one for a cycle in which
  // the egress register loads and one for a cycle in which it holds. The release credits take
  // the same select (egress_load).
  assign out_free = ~egr_valid | egr_ready;
  assign egress_load = out_free;

  assign skid_pop_load = beat1_ready | drop_pop;
  assign skid_pop_hold = drop_pop;
  assign skid_pop = out_free ? skid_pop_load : skid_pop_hold;

  // next state for a load and for a hold
  always_comb begin
    port_load = {(beat0_ready & ~head_drop_now) | beat1_ready | start_ready | finish_ready,
                 beat1_ready | finish_ready,
                 start_ready | finish_ready};
    port_hold = {egr_valid, egr_last, egr_resp};

    valid_load = entry_valid;
    valid_hold = entry_valid;
    if (skid_pop_load) begin
      valid_load[read_pointer] = 1'b0;
    end
    if (skid_pop_hold) begin
      valid_hold[read_pointer] = 1'b0;
    end
    if (fetch_valid) begin
      valid_load[fill_index] = 1'b1;
      valid_hold[fill_index] = 1'b1;
    end
    pointer_load = read_pointer ^ skid_pop_load;
    pointer_hold = read_pointer ^ skid_pop_hold;

    if (beat1_ready) begin
      head_load = 1'b0;
    end else if (beat0_ready & ~head_drop_now) begin
      head_load = 1'b1;
    end else begin
      head_load = head_beat;
    end
    head_hold = head_beat;
    taken_load = start_ready;

    response_load = response_state;
    response_hold = response_state;
    case (response_state)
      RESPONSE_IDLE: begin
        if (cfg_resp_valid & ~cfg_resp_taken) begin
          response_load = RESPONSE_WAIT;
          response_hold = RESPONSE_WAIT;
        end
      end
      RESPONSE_WAIT: begin
        if (start_ready) begin
          response_load = RESPONSE_BEAT1;
        end
      end
      default: begin
        if (finish_ready) begin
          response_load = RESPONSE_IDLE;
        end
      end
    endcase

    if (reset) begin
      port_load = '0;
      port_hold = '0;
      valid_load = '0;
      valid_hold = '0;
      pointer_load = 1'b0;
      pointer_hold = 1'b0;
      head_load = 1'b0;
      head_hold = 1'b0;
      response_load = RESPONSE_IDLE;
      response_hold = RESPONSE_IDLE;
      taken_load = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      {egr_valid, egr_last, egr_resp} <= port_load;
      entry_valid <= valid_load;
      read_pointer <= pointer_load;
      head_beat <= head_load;
      response_state <= response_load;
      cfg_resp_taken <= taken_load;
    end else begin
      {egr_valid, egr_last, egr_resp} <= port_hold;
      entry_valid <= valid_hold;
      read_pointer <= pointer_hold;
      head_beat <= head_hold;
      response_state <= response_hold;
      cfg_resp_taken <= 1'b0;
    end
  end

  // egress register
  // The data flops keep their load multiplexer and get no clock gate, because a gate enabled
  // by egr_ready would be clocked well ahead of the other port registers.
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

  // The group table word comes late. A mask still in decode is formed from the stored bits
  // both as read and inverted, and each bit's syndrome match picks one of them, so the
  // corrector's last gate is a select in front of the load select. Everything else is chosen
  // from flops.
  assign mask_bypass = ~(start_ready | finish_ready) & ~head_beat & ~entry_mask_valid[read_pointer];

  always_comb begin
    if (start_ready | finish_ready | mask_bypass) begin
      mask_held = '0;
    end else if (~head_beat) begin
      mask_held = entry_mask[read_pointer];
    end else begin
      mask_held = egr_mask;
    end
  end

  assign mask_kept = (table_read_data[MASK_BITS-1:0] & {MASK_BITS{mask_bypass}}) | mask_held;
  assign mask_flipped = (~table_read_data[MASK_BITS-1:0] & {MASK_BITS{mask_bypass}}) | mask_held;

  for (genvar i = 0; i < MASK_BITS; i++) begin : g_mask
    assign mask_next[i] = mask_flips[i] ? mask_flipped[i] : mask_kept[i];
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      egr_data <= next_data;
      egr_mask <= mask_next;
    end
  end

  // event pulses
  // With egr_valid high the egress load equals egr_ready, so a transfer is the load of a
  // valid register.
  always_ff @(posedge clk) begin
    if (reset) begin
      inc_released <= 1'b0;
      inc_corrected <= 1'b0;
      inc_uncorrected <= 1'b0;
    end else begin
      inc_released <= out_free & egr_valid & egr_last & ~egr_resp;
      inc_corrected <= (decode_lookup | decode_config) & single_error;
      inc_uncorrected <= (decode_lookup | decode_config) & uncorrectable;
    end
  end

  assign gate_share = (|entry_valid) | beat1_due | decode_lookup | decode_config | egr_valid
                    | (response_state != RESPONSE_IDLE) | config_busy | cfg_table_ack | cfg_resp_taken
                    | inc_released | inc_corrected | inc_uncorrected;

endmodule
