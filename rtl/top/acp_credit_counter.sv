module acp_credit_counter #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic credit,
  input  logic take,
  output logic available
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic credit_q;
  logic [COUNT_BITS-1:0] count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      count_q <= '0;
    end else begin
      credit_q <= credit;
      if (credit_q && !take) begin
        count_q <= count_q + 1'b1;
      end else if (take && !credit_q) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  assign available = count_q != '0;

endmodule
