module acp_event_steering
  import acp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 port_enable,
  input  logic                 hold,

  input  logic                 evt_valid,
  input  logic [127:EVT_INFO_LO] evt_data,
  output logic                 evt_ready,

  output logic [3:0]           slice_evt_valid,
  output slice_event_t [3:0]   slice_evt_data,
  input  logic [3:0]           slice_evt_credit,

  output logic                 empty
);

  localparam int SLICE_FIFO_DEPTH = 4;
  localparam int SETTLE_CYCLES = 16;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  typedef struct packed {
    logic [1:0] slice;
    slice_event_t word;
  } steered_event_t;

  steered_event_t incoming;
  steered_event_t skid_head;
  logic skid_push;
  logic skid_pop;
  logic skid_empty;
  logic [1:0] skid_count;
  logic skid_full_next;

  logic [SETTLE_BITS-1:0] settle_q;
  logic ready_q;

  logic [3:0] fifo_push;
  logic [3:0][2:0] fifo_count;
  logic [3:0] fifo_empty;
  logic [3:0] fifo_full;
  slice_event_t [3:0] fifo_head;
  logic [3:0] credit_available;
  logic [3:0] send;
  logic [3:0] slice_evt_valid_q;
  slice_event_t [3:0] slice_evt_data_q;

  // port word to slice word
  assign incoming.slice = evt_data[EVT_QP_LO+1:EVT_QP_LO];
  assign incoming.word.kind = evt_data[EVT_KIND_HI:EVT_KIND_LO];
  assign incoming.word.syndrome = evt_data[EVT_SYND_HI:EVT_SYND_LO];
  assign incoming.word.qp_index = evt_data[EVT_QP_HI:EVT_QP_LO+2];
  assign incoming.word.psn = evt_data[EVT_PSN_HI:EVT_PSN_LO];
  assign incoming.word.credit = evt_data[EVT_CREDIT_HI:EVT_CREDIT_LO];
  assign incoming.word.wr_id = evt_data[EVT_WRID_HI:EVT_WRID_LO];
  assign incoming.word.info = evt_data[EVT_INFO_HI:EVT_INFO_LO];

  // skid buffer
  assign evt_ready = ready_q && port_enable;
  assign skid_push = evt_valid && evt_ready;
  assign skid_pop = !skid_empty && !fifo_full[skid_head.slice];

  acp_fifo #(
    .WIDTH($bits(steered_event_t)),
    .DEPTH(2)
  ) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (skid_push),
    .write    (skid_push),
    .push_data(incoming),
    .pop      (skid_pop),
    .head     (skid_head),
    .count    (skid_count)
  );

  assign skid_empty = skid_count == 2'd0;

  assign skid_full_next = (skid_count == 2'd2 && !skid_pop) || (skid_count == 2'd1 && skid_push && !skid_pop);

  // ready after reset settles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (settle_q != SETTLE_BITS'(SETTLE_CYCLES)) begin
        settle_q <= settle_q + 1'b1;
      end
      ready_q <= (settle_q == SETTLE_BITS'(SETTLE_CYCLES)) && !hold && !skid_full_next;
    end
  end

  // slice fifos and senders
  for (genvar k = 0; k < 4; k++) begin : g_slice
    assign fifo_push[k] = skid_pop && (skid_head.slice == 2'(k));
    assign send[k] = !fifo_empty[k] && credit_available[k];

    acp_fifo #(
      .WIDTH(SLICE_EVENT_BITS),
      .DEPTH(SLICE_FIFO_DEPTH)
    ) u_fifo (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .push     (fifo_push[k]),
      .write    (fifo_push[k]),
      .push_data(skid_head.word),
      .pop      (send[k]),
      .head     (fifo_head[k]),
      .count    (fifo_count[k])
    );

    assign fifo_empty[k] = fifo_count[k] == 3'd0;
    assign fifo_full[k] = fifo_count[k] == 3'(SLICE_FIFO_DEPTH);

    acp_credit_counter #(
      .DEPTH(EVT_BUFFER_DEPTH)
    ) u_credit (
      .clk      (clk),
      .rst_n    (rst_n),
      .credit   (slice_evt_credit[k]),
      .take     (send[k]),
      .available(credit_available[k])
    );

    always_ff @(posedge clk) begin
      slice_evt_data_q[k] <= fifo_head[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_evt_valid_q <= '0;
    end else begin
      slice_evt_valid_q <= send;
    end
  end

  assign slice_evt_valid = slice_evt_valid_q;
  assign slice_evt_data = slice_evt_data_q;
  assign empty = skid_empty && (&fifo_empty) && !(|slice_evt_valid_q);

endmodule
