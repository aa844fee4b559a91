// Clock of the formal proofs: it changes at every step of the global clock, starting low.
module stx_tag_clock (
  input clk
);

  reg clk_previous = 1'b1;

  always @($global_clock) begin
    clk_previous <= clk;
  end

  always @* begin
    assume (clk != clk_previous);
  end

endmodule
