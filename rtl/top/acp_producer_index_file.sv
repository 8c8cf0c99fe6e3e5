module acp_producer_index_file
  import acp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic [15:0]        read_select_high,
  input  logic [15:0]        read_select_low,
  output logic [PI_BITS-1:0] read_data,

  input  logic               write,
  input  logic [CQ_BITS-1:0] write_address,
  input  logic [PI_BITS-1:0] write_data
);

  logic [CQ_COUNT-1:0][PI_BITS-1:0] rows;
  logic [PI_BITS-1:0] row_data;

  // one shared reset term, so no row flop carries its own reset gate
  assign row_data = rst_n ? write_data : '0;

  // rows clock only when written, and throughout reset so that they clear
  for (genvar row = 0; row < CQ_COUNT; row++) begin : g_row
    acp_gated_register #(
      .WIDTH(PI_BITS)
    ) u_row (
      .clk      (clk),
      .test_mode(test_mode),
      .enable   (!rst_n || (write && write_address == CQ_BITS'(row))),
      .d        (row_data),
      .q        (rows[row])
    );
  end

  // the read row comes predecoded as two one-hot halves, and an and-or maps to fewer cells than a mux tree
  always_comb begin
    read_data = '0;
    for (int row = 0; row < CQ_COUNT; row++) begin
      read_data = read_data | (rows[row] & {PI_BITS{read_select_high[row / 16] && read_select_low[row % 16]}});
    end
  end

endmodule
