module acp_reset_control
  import acp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  output logic clk_sync_rst_n,
  output logic core_rst_n,
  output logic slice_rst_n,
  output logic apb_rst_n
);

  localparam int STRETCH_BITS = $clog2(RESET_STRETCH_CYCLES);

  logic [STRETCH_BITS-1:0] stretch_count_q;
  logic core_rst_n_q;
  logic slice_rst_n_q;

  acp_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .rst_n      (clk_sync_rst_n)
  );

  acp_reset_sync u_pclk_reset_sync (
    .clk        (pclk),
    .async_rst_n(presetn),
    .rst_n      (apb_rst_n)
  );

  // stretch
  always_ff @(posedge clk) begin
    if (!clk_sync_rst_n) begin
      stretch_count_q <= '0;
      core_rst_n_q <= 1'b0;
    end else if (stretch_count_q != STRETCH_BITS'(RESET_STRETCH_CYCLES - 1)) begin
      stretch_count_q <= stretch_count_q + 1'b1;
    end else begin
      core_rst_n_q <= 1'b1;
    end
  end

  // slice copy
  always_ff @(posedge clk) begin
    if (!clk_sync_rst_n) begin
      slice_rst_n_q <= 1'b0;
    end else begin
      slice_rst_n_q <= core_rst_n_q;
    end
  end

  assign core_rst_n = core_rst_n_q;
  assign slice_rst_n = slice_rst_n_q;

endmodule
