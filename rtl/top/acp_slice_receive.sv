module acp_slice_receive #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic [3:0]             slice_valid,
  input  logic [3:0][WIDTH-1:0]  slice_data,
  output logic [3:0]             slice_credit,

  input  logic                   admit,
  output logic                   any_request,
  output logic [1:0]             grant_index,
  output logic [WIDTH-1:0]       granted,
  output logic                   idle
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [3:0] input_valid_q;
  logic [3:0][WIDTH-1:0] input_data_q;
  logic [3:0][COUNT_BITS-1:0] receive_count;
  logic [3:0] receive_empty;
  logic [3:0] receive_pop;
  logic [3:0][WIDTH-1:0] receive_head;

  // slice inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= '0;
    end else begin
      input_valid_q <= slice_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_receive
    always_ff @(posedge clk) begin
      input_data_q[k] <= slice_data[k];
    end

    assign receive_pop[k] = admit && (grant_index == 2'(k));

    acp_fifo #(
      .WIDTH(WIDTH),
      .DEPTH(DEPTH)
    ) u_receive (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .push     (input_valid_q[k]),
      .write    (input_valid_q[k]),
      .push_data(input_data_q[k]),
      .pop      (receive_pop[k]),
      .head     (receive_head[k]),
      .count    (receive_count[k])
    );

    assign receive_empty[k] = receive_count[k] == '0;

    acp_credit_return #(
      .DEPTH(DEPTH)
    ) u_credit (
      .clk   (clk),
      .rst_n (rst_n),
      .freed (receive_pop[k]),
      .credit(slice_credit[k])
    );
  end

  // admission order
  acp_round_robin #(
    .REQUESTERS(4)
  ) u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (~receive_empty),
    .accept     (admit),
    .grant_index(grant_index),
    .any_request(any_request)
  );

  assign granted = receive_head[grant_index];
  assign idle = !(|input_valid_q) && (&receive_empty);

endmodule
