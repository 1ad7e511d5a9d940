// Scan shift through every chain of a mru netlist
`timescale 1ns / 1ps

module scan_tb;

  // CHAINS, LENGTH and check_flops, from the flow's chain list
  `include "scan_chains.svh"

  localparam int HALF_PERIOD = 5;
  localparam int EXTRA = 64;
  localparam int SNAPSHOTS = 16;

  logic        scan_clk = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // Shift mode: both clock roots take scan_clk, every gate is open and every
  // flop takes its scan input. The functional inputs are left open, since no
  // flop reads them while scan_en is high.
  mru dut (
    .core_clk   (1'b0),
    .lnk_clk    (1'b0),
    .scan_clk   (scan_clk),
    .core_rst_n (1'b1),
    .lnk_rst_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The pattern of each chain, one bit per shift
  int cycles;
  int shifts;
  bit pattern [CHAINS][];
  int errors [CHAINS];

  // A scan flop stores its scan input and drives it inverted on QN, so the
  // flop at position p holds the bit that entered p + 1 shifts ago, inverted
  // p times, and QN shows it inverted once more. After edge t the chain's
  // output is the bit of shift t - LENGTH, inverted LENGTH times.
  function automatic logic expected(int chain, int edges, int position);
    return pattern[chain][edges - 1 - position] ^ ((position + 1) % 2);
  endfunction

  task automatic check_flop(int chain, int position, logic value);
    if (value !== expected(chain, shifts, position)) begin
      if (errors[chain] < 4) begin
        $display("chain %0d: flop %0d holds %b after %0d shifts, expected %b", chain, position,
                 value, shifts, expected(chain, shifts, position));
      end
      errors[chain]++;
    end
  endtask

  always #HALF_PERIOD scan_clk = ~scan_clk;

  initial begin
    automatic int longest = 0;
    automatic int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end
    cycles = longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int shift = 0; shift < cycles; shift++) begin
        pattern[chain][shift] = $urandom_range(1);
      end
    end

    // Scan inputs change and outputs are read on the falling edge
    @(negedge scan_clk);
    for (int edges = 1; edges <= cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edges - 1];
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= LENGTH[chain] && scan_out[chain] !== expected(chain, edges, LENGTH[chain] - 1)) begin
          if (errors[chain] < 4) begin
            $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain],
                     edges, expected(chain, edges, LENGTH[chain] - 1));
          end
          errors[chain]++;
        end
      end

      // Every flop in its listed place. A flop swapped with another shows in
      // half the snapshots, so the last ones are all checked.
      if (edges > cycles - SNAPSHOTS) begin
        shifts = edges;
        check_flops();
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("PASS scan chain %0d: %0d flops, %s", chain, LENGTH[chain],
                 LENGTH[chain] % 2 ? "inverted" : "not inverted");
      end else begin
        $display("FAIL scan chain %0d: %0d flops, %0d mismatches", chain, LENGTH[chain], errors[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
