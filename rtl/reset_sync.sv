// Reset synchronizer that releases a domain's reset on its own clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage;

  // No asynchronous clear because ASAP7 has no scan flop with one. The clock runs during reset,
  // so assertion reaches the domain two edges after the pin falls.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    rst_n_out <= first_stage;
  end

endmodule
