// Clock multiplexer at the root of a functional tree that selects the scan clock in test mode.
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  INVx2_ASAP7_75t_R u_select_inv (
    .A(test_mode),
    .Y(functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_test),
    .A2(test_mode),
    .B1(clk_func),
    .B2(functional_select),
    .Y(clk_out)
  );

endmodule
