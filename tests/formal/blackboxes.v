// Interfaces of the kit cells and memories that the proofs keep as cells while the
// SystemVerilog front end elaborates the RTL flat: the clock gate (rewritten as an enable by
// clock_enables.py) and the memories (replaced by their simulation models in tb/models before
// the change is made, so that a change at a memory pin is made at that pin).
(* blackbox *)
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule

(* blackbox *)
module fakeram7_256x256 (output [255:0] rd_out, input [7:0] addr_in, input we_in,
                         input [255:0] wd_in, input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram_32x46 (output [45:0] rd_out, input [4:0] addr_in, input we_in,
                      input [45:0] wd_in, input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram7_2048x39 (output [38:0] rd_out, input [10:0] addr_in, input we_in,
                         input [38:0] wd_in, input clk, input ce_in);
endmodule
