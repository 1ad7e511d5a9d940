// Reset capture at the west edge and the registered fan-out, one copy per unit
//
// Let edge k be the first clock edge that samples the reset pin low and edge m the first
// that samples it high again. The unit copies are high from edge k+1 to edge m+1, so unit
// flops take their reset values at edges k+2 through m+1 and run normally from edge m+2.
// ingress_hold is the pin itself or its capture, so the ing_ready register, which samples it,
// is low after edge k and rises after edge m+1 at the earliest: no ingress beat moves at an
// edge that acts in reset, and the first transfer after a reset can happen at edge m+2.
module mru_resets (
  input  logic       clk_free,
  input  logic       clk_link,
  input  logic       core_rst_n,
  input  logic       lnk_rst_n,
  output logic       ingress_hold,
  output logic       reset_ingress,
  output logic       reset_config,
  output logic       reset_sprayer,
  output logic [3:0] reset_tx,
  output logic [3:0] reset_rx,
  output logic [3:0] reset_reorder,
  output logic       reset_release,
  output logic       reset_egress,
  output logic       reset_clocks,
  output logic       reset_link
);

  logic core_reset_pin;
  logic link_reset_pin;

  // pin capture
  always_ff @(posedge clk_free) begin
    core_reset_pin <= ~core_rst_n;
  end

  always_ff @(posedge clk_link) begin
    link_reset_pin <= ~lnk_rst_n;
  end

  assign ingress_hold = core_reset_pin | ~core_rst_n;

  // core fan-out
  always_ff @(posedge clk_free) begin
    reset_ingress <= core_reset_pin;
    reset_config <= core_reset_pin;
    reset_sprayer <= core_reset_pin;
    reset_tx <= {4{core_reset_pin}};
    reset_rx <= {4{core_reset_pin}};
    reset_reorder <= {4{core_reset_pin}};
    reset_release <= core_reset_pin;
    reset_egress <= core_reset_pin;
    reset_clocks <= core_reset_pin;
  end

  // link fan-out
  always_ff @(posedge clk_link) begin
    reset_link <= link_reset_pin;
  end

endmodule
