// Link-layer pass-through: three lnk_clk register stages
module mru_passthrough (
  input  logic         clk_link,
  input  logic         reset,
  input  logic [575:0] pt_in,
  output logic [575:0] pt_out
);

  // Stage 1 sits at the west pins; stages 2 and 3 are placed along the path to the east edge.
  logic [575:0] stage1;
  logic [575:0] stage2;
  logic [575:0] stage3;

  always_ff @(posedge clk_link) begin
    if (reset) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1 <= pt_in;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign pt_out = stage3;

endmodule
