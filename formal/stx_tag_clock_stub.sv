// Port list of the proof clock for the SystemVerilog reader; the module itself is read from stx_tag_clock.v.
(* blackbox *)
module stx_tag_clock (
  input logic clk
);
endmodule
