// Static clock select from kit cells for the test-mode roots
module mru_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // The kit has no clock mux. An AND-OR cell is glitch-free here because select_test
  // is held static within each mode.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (clk_functional),
    .A2 (select_functional),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
