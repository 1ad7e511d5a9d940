// No control output of mru may be unknown after reset
`timescale 1ps / 1ps

module xcheck_tb;

  localparam int CORE_HALF = 470;
  localparam int LINK_HALF = 400;

  logic         core_clk = 1'b0;
  logic         lnk_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         lnk_rst_n = 1'b0;

  logic [19:0]  scan_out;
  logic         ing_ready;
  logic         egr_valid;
  logic         egr_last;
  logic         egr_resp;
  logic [31:0]  egr_mask;
  logic [255:0] egr_data;
  logic [3:0]   tx_valid;
  logic [3:0]   tx_last;
  logic [255:0] tx_data [4];
  logic [3:0]   win_out_valid;
  logic [4:0]   win_out_flow [4];
  logic [575:0] pt_out;

  always #CORE_HALF core_clk = ~core_clk;
  always #LINK_HALF lnk_clk = ~lnk_clk;

  // Every input idle and known; egr_ready high, as a sink that never stalls
  mru dut (
    .core_clk          (core_clk),
    .lnk_clk           (lnk_clk),
    .scan_clk          (1'b0),
    .core_rst_n        (core_rst_n),
    .lnk_rst_n         (lnk_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (20'b0),
    .scan_out          (scan_out),
    .ing_valid         (1'b0),
    .ing_last          (1'b0),
    .ing_data          (256'b0),
    .ing_ready         (ing_ready),
    .egr_valid         (egr_valid),
    .egr_last          (egr_last),
    .egr_resp          (egr_resp),
    .egr_mask          (egr_mask),
    .egr_data          (egr_data),
    .egr_ready         (1'b1),
    .pl0_tx_valid      (tx_valid[0]),
    .pl0_tx_last       (tx_last[0]),
    .pl0_tx_data       (tx_data[0]),
    .pl0_tx_credit     (1'b0),
    .pl0_rx_early      (1'b0),
    .pl0_rx_valid      (1'b0),
    .pl0_rx_last       (1'b0),
    .pl0_rx_data       (256'b0),
    .pl0_win_out_valid (win_out_valid[0]),
    .pl0_win_out_flow  (win_out_flow[0]),
    .pl0_win_in_valid  (1'b0),
    .pl0_win_in_flow   (5'b0),
    .pl1_tx_valid      (tx_valid[1]),
    .pl1_tx_last       (tx_last[1]),
    .pl1_tx_data       (tx_data[1]),
    .pl1_tx_credit     (1'b0),
    .pl1_rx_early      (1'b0),
    .pl1_rx_valid      (1'b0),
    .pl1_rx_last       (1'b0),
    .pl1_rx_data       (256'b0),
    .pl1_win_out_valid (win_out_valid[1]),
    .pl1_win_out_flow  (win_out_flow[1]),
    .pl1_win_in_valid  (1'b0),
    .pl1_win_in_flow   (5'b0),
    .pl2_tx_valid      (tx_valid[2]),
    .pl2_tx_last       (tx_last[2]),
    .pl2_tx_data       (tx_data[2]),
    .pl2_tx_credit     (1'b0),
    .pl2_rx_early      (1'b0),
    .pl2_rx_valid      (1'b0),
    .pl2_rx_last       (1'b0),
    .pl2_rx_data       (256'b0),
    .pl2_win_out_valid (win_out_valid[2]),
    .pl2_win_out_flow  (win_out_flow[2]),
    .pl2_win_in_valid  (1'b0),
    .pl2_win_in_flow   (5'b0),
    .pl3_tx_valid      (tx_valid[3]),
    .pl3_tx_last       (tx_last[3]),
    .pl3_tx_data       (tx_data[3]),
    .pl3_tx_credit     (1'b0),
    .pl3_rx_early      (1'b0),
    .pl3_rx_valid      (1'b0),
    .pl3_rx_last       (1'b0),
    .pl3_rx_data       (256'b0),
    .pl3_win_out_valid (win_out_valid[3]),
    .pl3_win_out_flow  (win_out_flow[3]),
    .pl3_win_in_valid  (1'b0),
    .pl3_win_in_flow   (5'b0),
    .pt_in             (576'b0),
    .pt_out            (pt_out)
  );

  int checks = 0;
  int failures = 0;

  task automatic check(string name, logic [19:0] value, int width = 1);
    string bits = $sformatf("%b", value);
    bits = bits.substr(20 - width, 19);
    checks++;
    if ($isunknown(value)) begin
      $display("FAIL %s is %s", name, bits);
      failures++;
    end else begin
      $display("PASS %s is %s", name, bits);
    end
  endtask

  // Both resets low for reset_cycles core cycles (a plusarg, 0 skips the
  // reset), then a few idle cycles
  initial begin
    automatic int reset_cycles = 8;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if (reset_cycles > 0) begin
      repeat (reset_cycles) @(posedge core_clk);
    end
    core_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    #(CORE_HALF);

    check("ing_ready", ing_ready);
    check("egr_valid", egr_valid);
    check("egr_last", egr_last);
    check("egr_resp", egr_resp);
    for (int plane = 0; plane < 4; plane++) begin
      check($sformatf("pl%0d_tx_valid", plane), tx_valid[plane]);
      check($sformatf("pl%0d_tx_last", plane), tx_last[plane]);
      check($sformatf("pl%0d_win_out_valid", plane), win_out_valid[plane]);
    end
    check("scan_out", scan_out, 20);

    if (failures > 0) begin
      $error("xcheck: %0d control outputs unknown after reset", failures);
    end
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
