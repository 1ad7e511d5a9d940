// Cell formats, register map and shared constants
package mru_pkg;

  localparam int BEAT_BITS = 256;
  localparam int FLOW_BITS = 5;
  localparam int SEQ_BITS = 10;
  localparam int GROUP_BITS = 11;
  localparam int PLANES = 4;
  localparam int WINDOW = 4;
  localparam int MASK_BITS = 32;

  // a cell less than this far ahead of its flow's expected sequence is live
  localparam int LIVE_RANGE = 256;
  localparam int CHECK_BITS = 7;

  // cell kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_REQUEST = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // data header fields in beat 0
  localparam int KIND_LSB = 0;
  localparam int FLOW_LSB = 2;
  localparam int SEQ_LSB = 7;
  localparam int PLANE_SEQ_LSB = 17;
  localparam int GROUP_LSB = 19;

  // configuration request and response fields in beat 0
  localparam int REQ_WRITE_BIT = 2;
  localparam int REQ_TABLE_BIT = 3;
  localparam int REQ_TAG_LSB = 8;
  localparam int REQ_ADDR_LSB = 16;
  localparam int REQ_DATA_LSB = 32;
  localparam int RESP_STATUS_LSB = 16;
  localparam int RESP_DATA_LSB = 32;

  // response status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  // register addresses
  localparam logic [10:0] REG_TIMEOUT_PRESCALE = 11'h000;
  localparam logic [10:0] REG_TIMEOUT_LIMIT = 11'h001;
  localparam logic [10:0] REG_INGRESS_LIMIT = 11'h002;
  localparam logic [10:0] REG_FLOW_RESTART = 11'h003;
  localparam logic [10:0] REG_TABLE_FLIP_DATA = 11'h004;
  localparam logic [10:0] REG_TABLE_FLIP_CHECK = 11'h005;
  localparam logic [10:0] REG_PLANE_DISABLE = 11'h006;
  localparam logic [10:0] REG_CNT_SPRAYED = 11'h010;
  localparam logic [10:0] REG_CNT_RELEASED = 11'h011;
  localparam logic [10:0] REG_CNT_LOST = 11'h012;
  localparam logic [10:0] REG_CNT_STALE = 11'h013;
  localparam logic [10:0] REG_CNT_GAP = 11'h014;
  localparam logic [10:0] REG_CNT_CORRECTED = 11'h015;
  localparam logic [10:0] REG_CNT_UNCORRECTED = 11'h016;
  localparam logic [10:0] REG_CNT_ORPHAN = 11'h017;
  localparam logic [10:0] REG_CNT_INGRESS_DROP = 11'h018;
  localparam logic [10:0] REG_CNT_FULL_DROP = 11'h019;
  localparam logic [10:0] REG_CNT_FLOW_DROP = 11'h01A;

  localparam int COUNTERS = 11;
  localparam int COUNTER_BITS = 16;

  // register reset values
  localparam logic [15:0] TIMEOUT_PRESCALE_RESET = 16'h000F;
  localparam logic [3:0] TIMEOUT_LIMIT_RESET = 4'hF;
  localparam logic [9:0] INGRESS_LIMIT_RESET = 10'h3FF;

endpackage
