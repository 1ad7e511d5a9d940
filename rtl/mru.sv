// Multicast sprayer and resequencer, top level
module mru
  import mru_pkg::*;
#(
  parameter int FLOWS = 16
) (
  input  logic         core_clk,
  input  logic         lnk_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         lnk_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // scan_in has no load until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,

  // ingress
  input  logic         ing_valid,
  input  logic         ing_last,
  input  logic [255:0] ing_data,
  output logic         ing_ready,

  // egress
  output logic         egr_valid,
  output logic         egr_last,
  output logic         egr_resp,
  output logic [31:0]  egr_mask,
  output logic [255:0] egr_data,
  input  logic         egr_ready,

  // plane 0
  output logic         pl0_tx_valid,
  output logic         pl0_tx_last,
  output logic [255:0] pl0_tx_data,
  input  logic         pl0_tx_credit,
  input  logic         pl0_rx_early,
  input  logic         pl0_rx_valid,
  input  logic         pl0_rx_last,
  input  logic [255:0] pl0_rx_data,
  output logic         pl0_win_out_valid,
  output logic [4:0]   pl0_win_out_flow,
  input  logic         pl0_win_in_valid,
  input  logic [4:0]   pl0_win_in_flow,

  // plane 1
  output logic         pl1_tx_valid,
  output logic         pl1_tx_last,
  output logic [255:0] pl1_tx_data,
  input  logic         pl1_tx_credit,
  input  logic         pl1_rx_early,
  input  logic         pl1_rx_valid,
  input  logic         pl1_rx_last,
  input  logic [255:0] pl1_rx_data,
  output logic         pl1_win_out_valid,
  output logic [4:0]   pl1_win_out_flow,
  input  logic         pl1_win_in_valid,
  input  logic [4:0]   pl1_win_in_flow,

  // plane 2
  output logic         pl2_tx_valid,
  output logic         pl2_tx_last,
  output logic [255:0] pl2_tx_data,
  input  logic         pl2_tx_credit,
  input  logic         pl2_rx_early,
  input  logic         pl2_rx_valid,
  input  logic         pl2_rx_last,
  input  logic [255:0] pl2_rx_data,
  output logic         pl2_win_out_valid,
  output logic [4:0]   pl2_win_out_flow,
  input  logic         pl2_win_in_valid,
  input  logic [4:0]   pl2_win_in_flow,

  // plane 3
  output logic         pl3_tx_valid,
  output logic         pl3_tx_last,
  output logic [255:0] pl3_tx_data,
  input  logic         pl3_tx_credit,
  input  logic         pl3_rx_early,
  input  logic         pl3_rx_valid,
  input  logic         pl3_rx_last,
  input  logic [255:0] pl3_rx_data,
  output logic         pl3_win_out_valid,
  output logic [4:0]   pl3_win_out_flow,
  input  logic         pl3_win_in_valid,
  input  logic [4:0]   pl3_win_in_flow,

  // link-layer pass-through
  input  logic [575:0] pt_in,
  output logic [575:0] pt_out
);


  // clocks and resets
  logic clk_free;
  logic clk_spray;
  logic clk_north;
  logic clk_south;
  logic clk_release;
  logic clk_link;

  logic       ingress_hold;
  logic       reset_ingress;
  logic       reset_config;
  logic       reset_sprayer;
  logic [3:0] reset_tx;
  logic [3:0] reset_rx;
  logic [3:0] reset_reorder;
  logic       reset_release;
  logic       reset_egress;
  logic       reset_clocks;
  logic       reset_link;

  logic [5:0] gate_en_spray;
  logic       gate_en_north;
  logic       gate_en_south;
  logic       gate_en_release;

  // ingress, sprayer and transmit
  logic             cell_valid;
  logic [FLOWS-1:0] cell_select;
  logic             cell_taken;
  logic [255:0]     taken_beat0;
  logic [255:0]     taken_beat1;
  logic [3:0]       tx_room;
  logic [3:0]       tx_push;
  logic [255:0]     tx_beat0;
  logic [255:0]     tx_beat1;

  // configuration
  logic                  request_valid;
  logic [63:0]           request_word;
  logic                  request_ready;
  logic [15:0]           timeout_prescale;
  logic [3:0]            timeout_limit;
  logic [9:0]            ingress_limit;
  logic [31:0]           table_flip_data;
  logic [6:0]            table_flip_check;
  logic [3:0]            plane_disable;
  logic                  restart_valid;
  logic [4:0]            restart_flow;
  logic                  cfg_table_req;
  logic                  cfg_table_write;
  logic [10:0]           cfg_table_addr;
  logic [31:0]           cfg_table_wdata;
  logic                  cfg_table_ack;
  logic [31:0]           cfg_table_rdata;
  logic [1:0]            cfg_table_status;
  logic                  cfg_resp_valid;
  logic [63:0]           cfg_resp_word;
  logic                  cfg_resp_taken;

  // counter increments
  logic       inc_sprayed;
  logic       inc_released;
  logic       inc_lost;
  logic [2:0] inc_stale;
  logic [3:0] inc_gap;
  logic       inc_corrected;
  logic       inc_uncorrected;
  logic       inc_ingress_orphan;
  logic [2:0] inc_rx_orphan;
  logic       inc_ingress_drop;
  logic [2:0] inc_full_drop;
  logic       inc_ingress_flow_drop;
  logic [2:0] inc_rx_flow_drop;

  // receive, reorder and release
  logic [FLOWS*SEQ_BITS-1:0]   expected;
  logic [BEAT_BITS-1:0]        write_data [PLANES];
  logic [FLOW_BITS-1:0]        write_flow [PLANES];
  logic [SEQ_BITS-1:0]         write_seq [PLANES];
  logic [PLANES-1:0]           write_request;
  logic [PLANES-1:0]           write_commit;
  logic [PLANES-1:0]           write_start;
  logic [PLANES-1:0]           write_full;
  logic [PLANES*FLOWS-1:0]     plane_match;
  logic [PLANES*FLOWS-1:0]     plane_queued;
  logic [PLANES-1:0]           plane_any_queued;
  logic [PLANES*2-1:0]         plane_read_gap;
  logic [PLANES*BEAT_BITS-1:0] plane_read_data;
  logic [PLANES-1:0]           read_start;
  logic [FLOWS-1:0]            read_grant;
  logic [PLANES-1:0]           read_enable;
  logic [FLOWS-1:0]            expected_step;
  logic [PLANES-1:0]           plane_release_free;
  logic [PLANES*FLOWS-1:0]     plane_hold;
  logic [PLANES-1:0]           drop_return_valid;
  logic [PLANES*FLOW_BITS-1:0] drop_return_flow;
  logic [PLANES*3-1:0]         drop_return_count;
  logic [PLANES-1:0]           rx_count_stale;
  logic [PLANES-1:0]           rx_count_full;
  logic [PLANES-1:0]           rx_count_orphan;
  logic [PLANES-1:0]           rx_count_flow_drop;
  logic [PLANES*2-1:0]         rx_count_gap;
  logic [PLANES-1:0]           rx_gate_share;
  logic [PLANES-1:0]           reorder_gate_share;
  logic                        egress_gate_share;
  logic                        fetch_valid;
  logic [PLANES-1:0]           fetch_plane;
  logic                        skid_pop_load;
  logic                        skid_pop_hold;
  logic                        egress_load;
  logic                        response_wait;
  logic [PLANES-1:0]           win_out_valid;
  logic [PLANES*FLOW_BITS-1:0] win_out_flow;

  // Scan chains are stitched after placement and replace this tie.
  assign scan_out = '0;

  mru_clocks u_clocks (
    .core_clk        (core_clk),
    .lnk_clk         (lnk_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .reset           (reset_clocks),
    .gate_en_spray   (gate_en_spray),
    .gate_en_north   (gate_en_north),
    .gate_en_south   (gate_en_south),
    .gate_en_release (gate_en_release),
    .clk_free        (clk_free),
    .clk_spray       (clk_spray),
    .clk_north       (clk_north),
    .clk_south       (clk_south),
    .clk_release     (clk_release),
    .clk_link        (clk_link)
  );

  mru_resets u_resets (
    .clk_free      (clk_free),
    .clk_link      (clk_link),
    .core_rst_n    (core_rst_n),
    .lnk_rst_n     (lnk_rst_n),
    .ingress_hold  (ingress_hold),
    .reset_ingress (reset_ingress),
    .reset_config  (reset_config),
    .reset_sprayer (reset_sprayer),
    .reset_tx      (reset_tx),
    .reset_rx      (reset_rx),
    .reset_reorder (reset_reorder),
    .reset_release (reset_release),
    .reset_egress  (reset_egress),
    .reset_clocks  (reset_clocks),
    .reset_link    (reset_link)
  );

  mru_passthrough u_passthrough (
    .clk_link (clk_link),
    .reset    (reset_link),
    .pt_in    (pt_in),
    .pt_out   (pt_out)
  );

  mru_ingress #(
    .FLOWS (FLOWS)
  ) u_ingress (
    .clk_free         (clk_free),
    .clk_spray        (clk_spray),
    .reset            (reset_ingress),
    .scan_en          (scan_en),
    .hold             (ingress_hold),
    .ing_valid        (ing_valid),
    .ing_last         (ing_last),
    .ing_data         (ing_data),
    .ing_ready        (ing_ready),
    .ingress_limit    (ingress_limit),
    .cell_valid       (cell_valid),
    .cell_select      (cell_select),
    .cell_taken       (cell_taken),
    .taken_beat0      (taken_beat0),
    .taken_beat1      (taken_beat1),
    .request_valid    (request_valid),
    .request_word     (request_word),
    .request_ready    (request_ready),
    .inc_orphan       (inc_ingress_orphan),
    .inc_flow_drop    (inc_ingress_flow_drop),
    .inc_ingress_drop (inc_ingress_drop),
    .gate_en          (gate_en_spray[0])
  );

  mru_config u_config (
    .clk_free              (clk_free),
    .reset                 (reset_config),
    .scan_en               (scan_en),
    .request_valid         (request_valid),
    .request_word          (request_word),
    .request_ready         (request_ready),
    .timeout_prescale      (timeout_prescale),
    .timeout_limit         (timeout_limit),
    .ingress_limit         (ingress_limit),
    .table_flip_data       (table_flip_data),
    .table_flip_check      (table_flip_check),
    .plane_disable         (plane_disable),
    .restart_valid         (restart_valid),
    .restart_flow          (restart_flow),
    .cfg_table_req         (cfg_table_req),
    .cfg_table_write       (cfg_table_write),
    .cfg_table_addr        (cfg_table_addr),
    .cfg_table_wdata       (cfg_table_wdata),
    .cfg_table_ack         (cfg_table_ack),
    .cfg_table_rdata       (cfg_table_rdata),
    .cfg_table_status      (cfg_table_status),
    .cfg_resp_valid        (cfg_resp_valid),
    .cfg_resp_word         (cfg_resp_word),
    .cfg_resp_taken        (cfg_resp_taken),
    .inc_sprayed           (inc_sprayed),
    .inc_released          (inc_released),
    .inc_lost              (inc_lost),
    .inc_stale             (inc_stale),
    .inc_gap               (inc_gap),
    .inc_corrected         (inc_corrected),
    .inc_uncorrected       (inc_uncorrected),
    .inc_ingress_orphan    (inc_ingress_orphan),
    .inc_rx_orphan         (inc_rx_orphan),
    .inc_ingress_drop      (inc_ingress_drop),
    .inc_full_drop         (inc_full_drop),
    .inc_ingress_flow_drop (inc_ingress_flow_drop),
    .inc_rx_flow_drop      (inc_rx_flow_drop)
  );

  mru_sprayer #(
    .FLOWS (FLOWS)
  ) u_sprayer (
    .clk_free      (clk_free),
    .clk_spray     (clk_spray),
    .reset         (reset_sprayer),
    .cell_valid    (cell_valid),
    .cell_select   (cell_select),
    .cell_taken    (cell_taken),
    .taken_beat0   (taken_beat0),
    .taken_beat1   (taken_beat1),
    .tx_room       (tx_room),
    .tx_push       (tx_push),
    .tx_beat0      (tx_beat0),
    .tx_beat1      (tx_beat1),
    .tx_credit     ({pl3_tx_credit, pl2_tx_credit, pl1_tx_credit, pl0_tx_credit}),
    .win_in_valid  ({pl3_win_in_valid, pl2_win_in_valid, pl1_win_in_valid, pl0_win_in_valid}),
    .win_in_flow   ({pl3_win_in_flow, pl2_win_in_flow, pl1_win_in_flow, pl0_win_in_flow}),
    .plane_disable (plane_disable),
    .restart_valid (restart_valid),
    .restart_flow  (restart_flow),
    .inc_sprayed   (inc_sprayed),
    .gate_en       (gate_en_spray[5])
  );

  mru_tx_port u_tx0 (
    .clk_spray  (clk_spray),
    .reset      (reset_tx[0]),
    .scan_en    (scan_en),
    .push       (tx_push[0]),
    .push_beat0 (tx_beat0),
    .push_beat1 (tx_beat1),
    .room       (tx_room[0]),
    .tx_valid   (pl0_tx_valid),
    .tx_last    (pl0_tx_last),
    .tx_data    (pl0_tx_data),
    .gate_en    (gate_en_spray[1])
  );

  mru_tx_port u_tx1 (
    .clk_spray  (clk_spray),
    .reset      (reset_tx[1]),
    .scan_en    (scan_en),
    .push       (tx_push[1]),
    .push_beat0 (tx_beat0),
    .push_beat1 (tx_beat1),
    .room       (tx_room[1]),
    .tx_valid   (pl1_tx_valid),
    .tx_last    (pl1_tx_last),
    .tx_data    (pl1_tx_data),
    .gate_en    (gate_en_spray[2])
  );

  mru_tx_port u_tx2 (
    .clk_spray  (clk_spray),
    .reset      (reset_tx[2]),
    .scan_en    (scan_en),
    .push       (tx_push[2]),
    .push_beat0 (tx_beat0),
    .push_beat1 (tx_beat1),
    .room       (tx_room[2]),
    .tx_valid   (pl2_tx_valid),
    .tx_last    (pl2_tx_last),
    .tx_data    (pl2_tx_data),
    .gate_en    (gate_en_spray[3])
  );

  mru_tx_port u_tx3 (
    .clk_spray  (clk_spray),
    .reset      (reset_tx[3]),
    .scan_en    (scan_en),
    .push       (tx_push[3]),
    .push_beat0 (tx_beat0),
    .push_beat1 (tx_beat1),
    .room       (tx_room[3]),
    .tx_valid   (pl3_tx_valid),
    .tx_last    (pl3_tx_last),
    .tx_data    (pl3_tx_data),
    .gate_en    (gate_en_spray[4])
  );

  mru_rx_port #(
    .FLOWS (FLOWS)
  ) u_rx0 (
    .clk_free          (clk_free),
    .clk_region        (clk_north),
    .reset             (reset_rx[0]),
    .scan_en           (scan_en),
    .rx_early          (pl0_rx_early),
    .rx_valid          (pl0_rx_valid),
    .rx_last           (pl0_rx_last),
    .rx_data           (pl0_rx_data),
    .expected          (expected),
    .write_request     (write_request[0]),
    .write_flow        (write_flow[0]),
    .write_seq         (write_seq[0]),
    .write_commit      (write_commit[0]),
    .write_data        (write_data[0]),
    .write_start       (write_start[0]),
    .write_full        (write_full[0]),
    .read_start        (read_start[0]),
    .release_free      (plane_release_free[0]),
    .hold              (plane_hold[0*FLOWS +: FLOWS]),
    .drop_return_valid (drop_return_valid[0]),
    .drop_return_flow  (drop_return_flow[0*FLOW_BITS +: FLOW_BITS]),
    .drop_return_count (drop_return_count[0*3 +: 3]),
    .count_stale       (rx_count_stale[0]),
    .count_full        (rx_count_full[0]),
    .count_orphan      (rx_count_orphan[0]),
    .count_flow_drop   (rx_count_flow_drop[0]),
    .count_gap         (rx_count_gap[0*2 +: 2]),
    .gate_share        (rx_gate_share[0])
  );

  mru_rx_port #(
    .FLOWS (FLOWS)
  ) u_rx1 (
    .clk_free          (clk_free),
    .clk_region        (clk_north),
    .reset             (reset_rx[1]),
    .scan_en           (scan_en),
    .rx_early          (pl1_rx_early),
    .rx_valid          (pl1_rx_valid),
    .rx_last           (pl1_rx_last),
    .rx_data           (pl1_rx_data),
    .expected          (expected),
    .write_request     (write_request[1]),
    .write_flow        (write_flow[1]),
    .write_seq         (write_seq[1]),
    .write_commit      (write_commit[1]),
    .write_data        (write_data[1]),
    .write_start       (write_start[1]),
    .write_full        (write_full[1]),
    .read_start        (read_start[1]),
    .release_free      (plane_release_free[1]),
    .hold              (plane_hold[1*FLOWS +: FLOWS]),
    .drop_return_valid (drop_return_valid[1]),
    .drop_return_flow  (drop_return_flow[1*FLOW_BITS +: FLOW_BITS]),
    .drop_return_count (drop_return_count[1*3 +: 3]),
    .count_stale       (rx_count_stale[1]),
    .count_full        (rx_count_full[1]),
    .count_orphan      (rx_count_orphan[1]),
    .count_flow_drop   (rx_count_flow_drop[1]),
    .count_gap         (rx_count_gap[1*2 +: 2]),
    .gate_share        (rx_gate_share[1])
  );

  mru_rx_port #(
    .FLOWS (FLOWS)
  ) u_rx2 (
    .clk_free          (clk_free),
    .clk_region        (clk_south),
    .reset             (reset_rx[2]),
    .scan_en           (scan_en),
    .rx_early          (pl2_rx_early),
    .rx_valid          (pl2_rx_valid),
    .rx_last           (pl2_rx_last),
    .rx_data           (pl2_rx_data),
    .expected          (expected),
    .write_request     (write_request[2]),
    .write_flow        (write_flow[2]),
    .write_seq         (write_seq[2]),
    .write_commit      (write_commit[2]),
    .write_data        (write_data[2]),
    .write_start       (write_start[2]),
    .write_full        (write_full[2]),
    .read_start        (read_start[2]),
    .release_free      (plane_release_free[2]),
    .hold              (plane_hold[2*FLOWS +: FLOWS]),
    .drop_return_valid (drop_return_valid[2]),
    .drop_return_flow  (drop_return_flow[2*FLOW_BITS +: FLOW_BITS]),
    .drop_return_count (drop_return_count[2*3 +: 3]),
    .count_stale       (rx_count_stale[2]),
    .count_full        (rx_count_full[2]),
    .count_orphan      (rx_count_orphan[2]),
    .count_flow_drop   (rx_count_flow_drop[2]),
    .count_gap         (rx_count_gap[2*2 +: 2]),
    .gate_share        (rx_gate_share[2])
  );

  mru_rx_port #(
    .FLOWS (FLOWS)
  ) u_rx3 (
    .clk_free          (clk_free),
    .clk_region        (clk_south),
    .reset             (reset_rx[3]),
    .scan_en           (scan_en),
    .rx_early          (pl3_rx_early),
    .rx_valid          (pl3_rx_valid),
    .rx_last           (pl3_rx_last),
    .rx_data           (pl3_rx_data),
    .expected          (expected),
    .write_request     (write_request[3]),
    .write_flow        (write_flow[3]),
    .write_seq         (write_seq[3]),
    .write_commit      (write_commit[3]),
    .write_data        (write_data[3]),
    .write_start       (write_start[3]),
    .write_full        (write_full[3]),
    .read_start        (read_start[3]),
    .release_free      (plane_release_free[3]),
    .hold              (plane_hold[3*FLOWS +: FLOWS]),
    .drop_return_valid (drop_return_valid[3]),
    .drop_return_flow  (drop_return_flow[3*FLOW_BITS +: FLOW_BITS]),
    .drop_return_count (drop_return_count[3*3 +: 3]),
    .count_stale       (rx_count_stale[3]),
    .count_full        (rx_count_full[3]),
    .count_orphan      (rx_count_orphan[3]),
    .count_flow_drop   (rx_count_flow_drop[3]),
    .count_gap         (rx_count_gap[3*2 +: 2]),
    .gate_share        (rx_gate_share[3])
  );

  mru_reorder #(
    .FLOWS (FLOWS)
  ) u_reorder0 (
    .clk           (clk_north),
    .reset         (reset_reorder[0]),
    .expected      (expected),
    .expected_step (expected_step),
    .read_grant    (read_grant),
    .read_enable   (read_enable[0]),
    .read_start    (read_start[0]),
    .read_data     (plane_read_data[0*BEAT_BITS +: BEAT_BITS]),
    .read_gap      (plane_read_gap[0*2 +: 2]),
    .write_request (write_request[0]),
    .write_flow    (write_flow[0]),
    .write_seq     (write_seq[0]),
    .write_commit  (write_commit[0]),
    .write_data    (write_data[0]),
    .write_start   (write_start[0]),
    .write_full    (write_full[0]),
    .head_match    (plane_match[0*FLOWS +: FLOWS]),
    .queued        (plane_queued[0*FLOWS +: FLOWS]),
    .any_queued    (plane_any_queued[0]),
    .gate_share    (reorder_gate_share[0])
  );

  mru_reorder #(
    .FLOWS (FLOWS)
  ) u_reorder1 (
    .clk           (clk_north),
    .reset         (reset_reorder[1]),
    .expected      (expected),
    .expected_step (expected_step),
    .read_grant    (read_grant),
    .read_enable   (read_enable[1]),
    .read_start    (read_start[1]),
    .read_data     (plane_read_data[1*BEAT_BITS +: BEAT_BITS]),
    .read_gap      (plane_read_gap[1*2 +: 2]),
    .write_request (write_request[1]),
    .write_flow    (write_flow[1]),
    .write_seq     (write_seq[1]),
    .write_commit  (write_commit[1]),
    .write_data    (write_data[1]),
    .write_start   (write_start[1]),
    .write_full    (write_full[1]),
    .head_match    (plane_match[1*FLOWS +: FLOWS]),
    .queued        (plane_queued[1*FLOWS +: FLOWS]),
    .any_queued    (plane_any_queued[1]),
    .gate_share    (reorder_gate_share[1])
  );

  mru_reorder #(
    .FLOWS (FLOWS)
  ) u_reorder2 (
    .clk           (clk_south),
    .reset         (reset_reorder[2]),
    .expected      (expected),
    .expected_step (expected_step),
    .read_grant    (read_grant),
    .read_enable   (read_enable[2]),
    .read_start    (read_start[2]),
    .read_data     (plane_read_data[2*BEAT_BITS +: BEAT_BITS]),
    .read_gap      (plane_read_gap[2*2 +: 2]),
    .write_request (write_request[2]),
    .write_flow    (write_flow[2]),
    .write_seq     (write_seq[2]),
    .write_commit  (write_commit[2]),
    .write_data    (write_data[2]),
    .write_start   (write_start[2]),
    .write_full    (write_full[2]),
    .head_match    (plane_match[2*FLOWS +: FLOWS]),
    .queued        (plane_queued[2*FLOWS +: FLOWS]),
    .any_queued    (plane_any_queued[2]),
    .gate_share    (reorder_gate_share[2])
  );

  mru_reorder #(
    .FLOWS (FLOWS)
  ) u_reorder3 (
    .clk           (clk_south),
    .reset         (reset_reorder[3]),
    .expected      (expected),
    .expected_step (expected_step),
    .read_grant    (read_grant),
    .read_enable   (read_enable[3]),
    .read_start    (read_start[3]),
    .read_data     (plane_read_data[3*BEAT_BITS +: BEAT_BITS]),
    .read_gap      (plane_read_gap[3*2 +: 2]),
    .write_request (write_request[3]),
    .write_flow    (write_flow[3]),
    .write_seq     (write_seq[3]),
    .write_commit  (write_commit[3]),
    .write_data    (write_data[3]),
    .write_start   (write_start[3]),
    .write_full    (write_full[3]),
    .head_match    (plane_match[3*FLOWS +: FLOWS]),
    .queued        (plane_queued[3*FLOWS +: FLOWS]),
    .any_queued    (plane_any_queued[3]),
    .gate_share    (reorder_gate_share[3])
  );

  mru_release #(
    .FLOWS (FLOWS)
  ) u_release (
    .clk_free           (clk_free),
    .clk_release        (clk_release),
    .reset              (reset_release),
    .timeout_prescale   (timeout_prescale),
    .timeout_limit      (timeout_limit),
    .plane_match        (plane_match),
    .plane_queued       (plane_queued),
    .plane_any_queued   (plane_any_queued),
    .plane_read_gap     (plane_read_gap),
    .read_start         (read_start),
    .read_grant         (read_grant),
    .read_enable        (read_enable),
    .expected           (expected),
    .expected_step      (expected_step),
    .plane_release_free (plane_release_free),
    .plane_hold         (plane_hold),
    .drop_return_valid  (drop_return_valid),
    .drop_return_flow   (drop_return_flow),
    .drop_return_count  (drop_return_count),
    .rx_count_stale     (rx_count_stale),
    .rx_count_full      (rx_count_full),
    .rx_count_orphan    (rx_count_orphan),
    .rx_count_flow_drop (rx_count_flow_drop),
    .rx_count_gap       (rx_count_gap),
    .fetch_valid        (fetch_valid),
    .fetch_plane        (fetch_plane),
    .skid_pop_load      (skid_pop_load),
    .skid_pop_hold      (skid_pop_hold),
    .egress_load        (egress_load),
    .response_wait      (response_wait),
    .win_out_valid      (win_out_valid),
    .win_out_flow       (win_out_flow),
    .inc_lost           (inc_lost),
    .inc_stale          (inc_stale),
    .inc_gap            (inc_gap),
    .inc_rx_orphan      (inc_rx_orphan),
    .inc_full_drop      (inc_full_drop),
    .inc_rx_flow_drop   (inc_rx_flow_drop),
    .rx_gate_share      (rx_gate_share),
    .reorder_gate_share (reorder_gate_share),
    .egress_gate_share  (egress_gate_share),
    .cfg_resp_valid     (cfg_resp_valid),
    .cfg_table_req      (cfg_table_req),
    .gate_en_north      (gate_en_north),
    .gate_en_south      (gate_en_south),
    .gate_en_release    (gate_en_release)
  );
  assign pl0_win_out_valid = win_out_valid[0];
  assign pl0_win_out_flow = win_out_flow[0*FLOW_BITS +: FLOW_BITS];
  assign pl1_win_out_valid = win_out_valid[1];
  assign pl1_win_out_flow = win_out_flow[1*FLOW_BITS +: FLOW_BITS];
  assign pl2_win_out_valid = win_out_valid[2];
  assign pl2_win_out_flow = win_out_flow[2*FLOW_BITS +: FLOW_BITS];
  assign pl3_win_out_valid = win_out_valid[3];
  assign pl3_win_out_flow = win_out_flow[3*FLOW_BITS +: FLOW_BITS];

  mru_egress u_egress (
    .clk              (clk_release),
    .reset            (reset_egress),
    .scan_en          (scan_en),
    .plane_read_data  (plane_read_data),
    .fetch_valid      (fetch_valid),
    .fetch_plane      (fetch_plane),
    .skid_pop_load    (skid_pop_load),
    .skid_pop_hold    (skid_pop_hold),
    .egress_load      (egress_load),
    .response_wait    (response_wait),
    .egr_ready        (egr_ready),
    .egr_valid        (egr_valid),
    .egr_last         (egr_last),
    .egr_resp         (egr_resp),
    .egr_mask         (egr_mask),
    .egr_data         (egr_data),
    .table_flip_data  (table_flip_data),
    .table_flip_check (table_flip_check),
    .cfg_table_req    (cfg_table_req),
    .cfg_table_write  (cfg_table_write),
    .cfg_table_addr   (cfg_table_addr),
    .cfg_table_wdata  (cfg_table_wdata),
    .cfg_table_ack    (cfg_table_ack),
    .cfg_table_rdata  (cfg_table_rdata),
    .cfg_table_status (cfg_table_status),
    .cfg_resp_valid   (cfg_resp_valid),
    .cfg_resp_word    (cfg_resp_word),
    .cfg_resp_taken   (cfg_resp_taken),
    .inc_released     (inc_released),
    .inc_corrected    (inc_corrected),
    .inc_uncorrected  (inc_uncorrected),
    .gate_share       (egress_gate_share)
  );

endmodule
