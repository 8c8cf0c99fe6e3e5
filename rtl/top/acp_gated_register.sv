module acp_gated_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;
  logic [WIDTH-1:0] value_q;

  acp_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    value_q <= d;
  end

  assign q = value_q;

endmodule
