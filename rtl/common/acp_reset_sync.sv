module acp_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic stage1_q;

  // asserted asynchronously, released on the second clock edge
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1_q <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      rst_n <= stage1_q;
    end
  end

endmodule
