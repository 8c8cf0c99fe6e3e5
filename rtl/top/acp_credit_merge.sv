module acp_credit_merge
  import acp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 port_enable,

  input  logic [3:0]           slice_crd_valid,
  input  slice_credit_t [3:0]  slice_crd_data,
  output logic [3:0]           slice_crd_credit,

  output logic                 crd_valid,
  output logic [31:0]          crd_data,
  input  logic                 crd_ready
);

  // admission looks only at the registered count, so a second entry is needed for one update a cycle
  localparam int OUTPUT_DEPTH = 2;

  logic [3:0] input_valid_q;
  slice_credit_t [3:0] input_data_q;
  logic [3:0][2:0] receive_count;
  logic [3:0] receive_empty;
  logic [3:0] receive_pop;
  slice_credit_t [3:0] receive_head;

  logic [1:0] grant_index;
  logic any_request;
  logic admit;
  slice_credit_t granted;
  logic [31:0] outgoing;
  logic output_valid;
  logic output_pop;
  logic [1:0] output_count;

  // slice inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= '0;
    end else begin
      input_valid_q <= slice_crd_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_receive
    always_ff @(posedge clk) begin
      input_data_q[k] <= slice_crd_data[k];
    end

    assign receive_pop[k] = admit && (grant_index == 2'(k));

    acp_fifo #(
      .WIDTH(SLICE_CRD_BITS),
      .DEPTH(CRD_BUFFER_DEPTH)
    ) u_receive (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .push     (input_valid_q[k]),
      .push_data(input_data_q[k]),
      .pop      (receive_pop[k]),
      .head     (receive_head[k]),
      .count    (receive_count[k])
    );

    assign receive_empty[k] = receive_count[k] == 3'd0;

    acp_credit_return #(
      .DEPTH(CRD_BUFFER_DEPTH)
    ) u_credit (
      .clk   (clk),
      .rst_n (rst_n),
      .freed (receive_pop[k]),
      .credit(slice_crd_credit[k])
    );
  end

  // round robin into the output fifo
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

  assign admit = any_request && (output_count != 2'(OUTPUT_DEPTH));
  assign granted = receive_head[grant_index];
  assign outgoing = {granted.qp_index, grant_index, 9'b0, granted.credits};

  // output
  assign output_pop = crd_valid && crd_ready;
  assign crd_valid = output_valid && port_enable;

  acp_output_buffer #(
    .WIDTH(32),
    .DEPTH(OUTPUT_DEPTH)
  ) u_output (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (admit),
    .push_data(outgoing),
    .valid    (output_valid),
    .head     (crd_data),
    .pop      (output_pop),
    .count    (output_count)
  );

endmodule
