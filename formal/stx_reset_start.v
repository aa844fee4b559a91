// Start of the block proofs: the reset pin is low at the first step, and free afterwards.
module stx_reset_start (
  input rst_n
);

  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end

endmodule
