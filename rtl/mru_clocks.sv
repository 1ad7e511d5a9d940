// Clock roots, test muxes and the four regional gates
module mru_clocks (
  input  logic       core_clk,
  input  logic       lnk_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       reset,
  input  logic [5:0] gate_en_spray,
  input  logic       gate_en_north,
  input  logic       gate_en_south,
  input  logic       gate_en_release,
  output logic       clk_free,
  output logic       clk_spray,
  output logic       clk_north,
  output logic       clk_south,
  output logic       clk_release,
  output logic       clk_link
);

  logic core_root;
  logic enable_spray;
  logic enable_north;
  logic enable_south;
  logic enable_release;

  // test muxes
  mru_clock_mux u_core_mux (
    .clk_functional (core_clk),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (core_root)
  );

  mru_clock_mux u_lnk_mux (
    .clk_functional (lnk_clk),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (clk_link)
  );

  assign clk_free = core_root;

  // Every gate stays open during core reset so that the reset reaches its flops.
  assign enable_spray = (|gate_en_spray) | reset;
  assign enable_north = gate_en_north | reset;
  assign enable_south = gate_en_south | reset;
  assign enable_release = gate_en_release | reset;

  // regional gates
  mru_clock_gate u_gate_spray (
    .clk         (core_root),
    .enable      (enable_spray),
    .test_enable (scan_en),
    .clk_gated   (clk_spray)
  );

  mru_clock_gate u_gate_north (
    .clk         (core_root),
    .enable      (enable_north),
    .test_enable (scan_en),
    .clk_gated   (clk_north)
  );

  mru_clock_gate u_gate_south (
    .clk         (core_root),
    .enable      (enable_south),
    .test_enable (scan_en),
    .clk_gated   (clk_south)
  );

  mru_clock_gate u_gate_release (
    .clk         (core_root),
    .enable      (enable_release),
    .test_enable (scan_en),
    .clk_gated   (clk_release)
  );

endmodule
