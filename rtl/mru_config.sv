// Configuration registers, event counters and request handling
//
// One request is handled at a time. A register request is answered in the cycle after it is
// accepted. A table request is passed to the egress unit and answered when it acknowledges.
// The response is held until egress takes it, and only then is the next request accepted.
module mru_config
  import mru_pkg::*;
(
  input  logic        clk_free,
  input  logic        reset,
  input  logic        scan_en,

  // requests from ingress
  input  logic        request_valid,
  input  logic [63:0] request_word,
  output logic        request_ready,

  // register values
  output logic [15:0] timeout_prescale,
  output logic [3:0]  timeout_limit,
  output logic [9:0]  ingress_limit,
  output logic [31:0] table_flip_data,
  output logic [6:0]  table_flip_check,
  output logic [3:0]  plane_disable,
  output logic        restart_valid,
  output logic [4:0]  restart_flow,

  // group table access through egress
  output logic        cfg_table_req,
  output logic        cfg_table_write,
  output logic [10:0] cfg_table_addr,
  output logic [31:0] cfg_table_wdata,
  input  logic        cfg_table_ack,
  input  logic [31:0] cfg_table_rdata,
  input  logic [1:0]  cfg_table_status,

  // response to egress
  output logic        cfg_resp_valid,
  output logic [63:0] cfg_resp_word,
  input  logic        cfg_resp_taken,

  // counter increments
  input  logic        inc_sprayed,
  input  logic        inc_released,
  input  logic        inc_lost,
  input  logic [2:0]  inc_stale,
  input  logic [3:0]  inc_gap,
  input  logic        inc_corrected,
  input  logic        inc_uncorrected,
  input  logic        inc_ingress_orphan,
  input  logic [2:0]  inc_rx_orphan,
  input  logic        inc_ingress_drop,
  input  logic [2:0]  inc_full_drop,
  input  logic        inc_ingress_flow_drop,
  input  logic [2:0]  inc_rx_flow_drop
);

  logic                    accept;
  logic                    register_pending;
  logic                    request_write;
  logic                    request_table;
  logic [7:0]              request_tag;
  logic [10:0]             request_address;
  logic [31:0]             request_data;

  logic [31:0]             register_data;
  logic                    register_known;
  logic [1:0]              response_status;
  logic [31:0]             response_data;
  logic [63:0]             response_word;
  logic                    response_load;
  logic                    flip_load;
  logic                    clk_request;
  logic                    clk_response;
  logic                    clk_flip;

  logic                    add_sprayed;
  logic                    add_released;
  logic                    add_lost;
  logic [2:0]              add_stale;
  logic [3:0]              add_gap;
  logic                    add_corrected;
  logic                    add_uncorrected;
  logic [2:0]              add_orphan;
  logic                    add_ingress_drop;
  logic [2:0]              add_full_drop;
  logic [2:0]              add_flow_drop;
  logic [3:0]              amount [COUNTERS];

  localparam int UPPER_BITS = COUNTER_BITS - 4;

  // event counters in register order
  logic [COUNTER_BITS-1:0] counter [COUNTERS];
  logic [4:0]              low_sum [COUNTERS];
  logic [COUNTER_BITS-1:0] counter_next [COUNTERS];

  assign request_ready = ~(register_pending | cfg_table_req | cfg_resp_valid);
  assign accept = request_valid & request_ready;

  // request capture
  mru_clock_gate u_request_gate (
    .clk         (clk_free),
    .enable      (accept),
    .test_enable (scan_en),
    .clk_gated   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    request_write <= request_word[REQ_WRITE_BIT];
    request_table <= request_word[REQ_TABLE_BIT];
    request_tag <= request_word[REQ_TAG_LSB +: 8];
    request_address <= request_word[REQ_ADDR_LSB +: GROUP_BITS];
    request_data <= request_word[REQ_DATA_LSB +: 32];
  end

  // register read
  always_comb begin
    register_known = 1'b1;
    register_data = 32'd0;
    case (request_address)
      REG_TIMEOUT_PRESCALE: register_data = 32'(timeout_prescale);
      REG_TIMEOUT_LIMIT: register_data = 32'(timeout_limit);
      REG_INGRESS_LIMIT: register_data = 32'(ingress_limit);
      REG_FLOW_RESTART: register_data = 32'd0;
      REG_TABLE_FLIP_DATA: register_data = table_flip_data;
      REG_TABLE_FLIP_CHECK: register_data = 32'(table_flip_check);
      REG_PLANE_DISABLE: register_data = 32'(plane_disable);
      REG_CNT_SPRAYED: register_data = 32'(counter[0]);
      REG_CNT_RELEASED: register_data = 32'(counter[1]);
      REG_CNT_LOST: register_data = 32'(counter[2]);
      REG_CNT_STALE: register_data = 32'(counter[3]);
      REG_CNT_GAP: register_data = 32'(counter[4]);
      REG_CNT_CORRECTED: register_data = 32'(counter[5]);
      REG_CNT_UNCORRECTED: register_data = 32'(counter[6]);
      REG_CNT_ORPHAN: register_data = 32'(counter[7]);
      REG_CNT_INGRESS_DROP: register_data = 32'(counter[8]);
      REG_CNT_FULL_DROP: register_data = 32'(counter[9]);
      REG_CNT_FLOW_DROP: register_data = 32'(counter[10]);
      default: register_known = 1'b0;
    endcase
  end

  // Responses to writes carry zero data, like every answer with status 3.
  always_comb begin
    if (register_pending) begin
      response_status = register_known ? STATUS_OK : STATUS_BAD_ADDRESS;
      response_data = (register_known & ~request_write) ? register_data : 32'd0;
    end else begin
      response_status = cfg_table_status;
      response_data = request_write ? 32'd0 : cfg_table_rdata;
    end
  end

  // request sequencing
  always_ff @(posedge clk_free) begin
    if (reset) begin
      register_pending <= 1'b0;
      cfg_table_req <= 1'b0;
      cfg_resp_valid <= 1'b0;
    end else begin
      register_pending <= accept & ~request_word[REQ_TABLE_BIT];
      if (accept & request_word[REQ_TABLE_BIT]) begin
        cfg_table_req <= 1'b1;
      end else if (cfg_table_ack) begin
        cfg_table_req <= 1'b0;
      end
      if (register_pending | (cfg_table_req & cfg_table_ack)) begin
        cfg_resp_valid <= 1'b1;
      end else if (cfg_resp_taken) begin
        cfg_resp_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    response_word = 64'd0;
    response_word[KIND_LSB +: 2] = KIND_RESPONSE;
    response_word[REQ_WRITE_BIT] = request_write;
    response_word[REQ_TABLE_BIT] = request_table;
    response_word[REQ_TAG_LSB +: 8] = request_tag;
    response_word[RESP_STATUS_LSB +: 2] = response_status;
    response_word[RESP_DATA_LSB +: 32] = response_data;
  end

  assign response_load = register_pending | (cfg_table_req & cfg_table_ack);

  mru_clock_gate u_response_gate (
    .clk         (clk_free),
    .enable      (response_load),
    .test_enable (scan_en),
    .clk_gated   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    cfg_resp_word <= response_word;
  end

  assign cfg_table_write = request_write;
  assign cfg_table_addr = request_address;
  assign cfg_table_wdata = request_data;

  // register writes
  always_ff @(posedge clk_free) begin
    if (reset) begin
      timeout_prescale <= TIMEOUT_PRESCALE_RESET;
      timeout_limit <= TIMEOUT_LIMIT_RESET;
      ingress_limit <= INGRESS_LIMIT_RESET;
      table_flip_check <= 7'd0;
      plane_disable <= 4'd0;
      restart_valid <= 1'b0;
    end else begin
      restart_valid <= 1'b0;
      if (register_pending & request_write) begin
        case (request_address)
          REG_TIMEOUT_PRESCALE: timeout_prescale <= request_data[15:0];
          REG_TIMEOUT_LIMIT: timeout_limit <= request_data[3:0];
          REG_INGRESS_LIMIT: ingress_limit <= request_data[9:0];
          REG_FLOW_RESTART: restart_valid <= 1'b1;
          REG_TABLE_FLIP_CHECK: table_flip_check <= request_data[6:0];
          REG_PLANE_DISABLE: plane_disable <= request_data[3:0];
          default: ;
        endcase
      end
    end
  end

  // The flip data gate also opens in reset, so that the reset value reaches the register.
  assign flip_load = reset | (register_pending & request_write & (request_address == REG_TABLE_FLIP_DATA));

  mru_clock_gate u_flip_gate (
    .clk         (clk_free),
    .enable      (flip_load),
    .test_enable (scan_en),
    .clk_gated   (clk_flip)
  );

  always_ff @(posedge clk_flip) begin
    if (reset) begin
      table_flip_data <= 32'd0;
    end else begin
      table_flip_data <= request_data;
    end
  end

  always_ff @(posedge clk_free) begin
    if (register_pending & request_write & (request_address == REG_FLOW_RESTART)) begin
      restart_flow <= request_data[4:0];
    end
  end

  // Increments are registered first because they come from all over the block.
  always_ff @(posedge clk_free) begin
    if (reset) begin
      add_sprayed <= 1'b0;
      add_released <= 1'b0;
      add_lost <= 1'b0;
      add_stale <= 3'd0;
      add_gap <= 4'd0;
      add_corrected <= 1'b0;
      add_uncorrected <= 1'b0;
      add_orphan <= 3'd0;
      add_ingress_drop <= 1'b0;
      add_full_drop <= 3'd0;
      add_flow_drop <= 3'd0;
    end else begin
      add_sprayed <= inc_sprayed;
      add_released <= inc_released;
      add_lost <= inc_lost;
      add_stale <= inc_stale;
      add_gap <= inc_gap;
      add_corrected <= inc_corrected;
      add_uncorrected <= inc_uncorrected;
      add_orphan <= 3'(inc_ingress_orphan) + inc_rx_orphan;
      add_ingress_drop <= inc_ingress_drop;
      add_full_drop <= inc_full_drop;
      add_flow_drop <= 3'(inc_ingress_flow_drop) + inc_rx_flow_drop;
    end
  end

  assign amount[0] = 4'(add_sprayed);
  assign amount[1] = 4'(add_released);
  assign amount[2] = 4'(add_lost);
  assign amount[3] = 4'(add_stale);
  assign amount[4] = add_gap;
  assign amount[5] = 4'(add_corrected);
  assign amount[6] = 4'(add_uncorrected);
  assign amount[7] = 4'(add_orphan);
  assign amount[8] = 4'(add_ingress_drop);
  assign amount[9] = 4'(add_full_drop);
  assign amount[10] = 4'(add_flow_drop);

  // event counters
  // An increment is added to the low four bits only. Their carry flips each of the upper
  // twelve bits that has only ones below it in the upper part. Those terms come from the
  // counter alone through a log-depth AND, so the late carry meets one AND and one XOR.
  function automatic logic [UPPER_BITS-1:0] ones_below(input logic [UPPER_BITS-1:0] value);
    logic [UPPER_BITS-1:0] prefix;
    prefix = value;
    for (int step = 1; step < UPPER_BITS; step = step * 2) begin
      prefix = prefix & ~(~prefix << step);
    end
    return {prefix[UPPER_BITS-2:0], 1'b1};
  endfunction

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      low_sum[i] = 5'(counter[i][3:0]) + 5'(amount[i]);
      counter_next[i][3:0] = low_sum[i][3:0];
      counter_next[i][COUNTER_BITS-1:4] = counter[i][COUNTER_BITS-1:4]
                                        ^ (ones_below(counter[i][COUNTER_BITS-1:4]) & {UPPER_BITS{low_sum[i][4]}});
    end
  end

  always_ff @(posedge clk_free) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (reset) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter_next[i];
      end
    end
  end

endmodule
