// Port list of the proof start for the SystemVerilog reader; the module itself is read from stx_reset_start.v.
(* blackbox *)
module stx_reset_start (
  input logic rst_n
);
endmodule
