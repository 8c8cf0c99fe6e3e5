module acp_command_engine
  import acp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   command_request,
  input  logic [3:0]             command_operation,
  input  logic [QP_BITS-1:0]     command_index,
  input  logic [127:0]           command_write_data,
  output logic                   command_acknowledge,
  output logic [127:0]           command_result,
  output logic                   clk_ready,
  output logic                   clk_busy,

  output logic [3:0]             reg_req_valid,
  output reg_request_t           reg_req_data,
  input  logic [3:0]             reg_req_credit,
  input  logic [3:0]             reg_rsp_valid,
  input  logic [3:0][127:0]      reg_rsp_data,

  output logic                   table_start,
  output logic [2:0]             table_operation,
  output logic [QP_BITS-1:0]     table_index,
  output logic [63:0]            table_write_data,
  input  logic                   table_done,
  input  logic [63:0]            table_read_data,
  input  logic [15:0]            drop_count,

  output logic                   events_hold,
  input  logic                   steering_empty,
  input  logic                   merge_empty,
  input  logic [3:0]             slice_idle,
  output logic                   bist_start,
  input  logic                   bist_done,
  input  logic [18:0]            bist_result
);

  localparam logic [3:0] OPERATION_CTX_READ = 4'd0;
  localparam logic [3:0] OPERATION_CTX_WRITE = 4'd1;
  localparam logic [3:0] OPERATION_PI_WRITE = 4'd7;
  localparam logic [3:0] OPERATION_BIST_RUN = 4'd8;
  localparam logic [3:0] OPERATION_STATS_READ = 4'd9;

  // anything still travelling between the top and a slice shows up in some empty flag within this window
  localparam int QUIET_CYCLES = 16;
  localparam int QUIET_BITS = $clog2(QUIET_CYCLES);

  typedef enum logic [3:0] {
    ENGINE_START,
    ENGINE_IDLE,
    ENGINE_DISPATCH,
    ENGINE_CONTEXT_SEND,
    ENGINE_CONTEXT_WAIT,
    ENGINE_TABLE_WAIT,
    ENGINE_BIST_DRAIN,
    ENGINE_BIST_WAIT,
    ENGINE_FINISH
  } engine_state_t;

  engine_state_t state_q;
  engine_state_t state_next;
  logic request_sync;

  logic [3:0] operation_q;
  logic [QP_BITS-1:0] index_q;
  logic [127:0] write_data_q;
  logic context_write_q;
  logic [1:0] target;

  logic [3:0] credit_available;
  logic [3:0] send;
  logic [3:0] reg_req_valid_q;
  logic [3:0] rsp_valid_q;

  logic [127:0] result_q;
  logic [127:0] result_next;
  logic result_enable;
  logic acknowledge_q;
  logic ready_q;
  logic busy_q;
  logic table_start_q;
  logic events_hold_q;
  logic bist_start_q;
  logic [QUIET_BITS-1:0] quiet_q;
  logic quiet;

  // a request already high when reset ends is left to fall first, so the synchronizer reads high in reset
  acp_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (command_request),
    .q    (request_sync)
  );

  // operands, held on the apb side while the request is up
  acp_gated_register #(
    .WIDTH(4 + QP_BITS + 128 + 1)
  ) u_operands (
    .clk      (clk),
    .test_mode(test_mode),
    .enable   (state_q == ENGINE_IDLE && request_sync),
    .d        ({command_operation, command_index, command_write_data, command_operation == OPERATION_CTX_WRITE}),
    .q        ({operation_q, index_q, write_data_q, context_write_q})
  );

  assign target = index_q[1:0];

  // context requests
  for (genvar k = 0; k < 4; k++) begin : g_slice
    assign send[k] = (state_q == ENGINE_CONTEXT_SEND) && (target == 2'(k)) && credit_available[k];

    acp_credit_counter #(
      .DEPTH(REG_BUFFER_DEPTH)
    ) u_credit (
      .clk      (clk),
      .rst_n    (rst_n),
      .credit   (reg_req_credit[k]),
      .take     (send[k]),
      .available(credit_available[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req_valid_q <= '0;
      rsp_valid_q <= '0;
    end else begin
      reg_req_valid_q <= send;
      rsp_valid_q <= reg_rsp_valid;
    end
  end

  assign reg_req_valid = reg_req_valid_q;
  assign reg_req_data.write = context_write_q;
  assign reg_req_data.qp_index = index_q[QP_BITS-1:2];
  assign reg_req_data.data = write_data_q;

  // state
  assign quiet = quiet_q == QUIET_BITS'(QUIET_CYCLES - 1);

  always_comb begin
    state_next = state_q;
    case (state_q)
      ENGINE_START: begin
        if (!request_sync) begin
          state_next = ENGINE_IDLE;
        end
      end
      ENGINE_IDLE: begin
        if (request_sync) begin
          state_next = ENGINE_DISPATCH;
        end
      end
      ENGINE_DISPATCH: begin
        if (operation_q == OPERATION_CTX_READ || operation_q == OPERATION_CTX_WRITE) begin
          state_next = ENGINE_CONTEXT_SEND;
        end else if (operation_q <= OPERATION_PI_WRITE) begin
          state_next = ENGINE_TABLE_WAIT;
        end else if (operation_q == OPERATION_BIST_RUN) begin
          state_next = ENGINE_BIST_DRAIN;
        end else begin
          state_next = ENGINE_FINISH;
        end
      end
      ENGINE_CONTEXT_SEND: begin
        if (|send) begin
          state_next = ENGINE_CONTEXT_WAIT;
        end
      end
      ENGINE_CONTEXT_WAIT: begin
        if (rsp_valid_q[target]) begin
          state_next = ENGINE_FINISH;
        end
      end
      ENGINE_TABLE_WAIT: begin
        if (table_done) begin
          state_next = ENGINE_FINISH;
        end
      end
      ENGINE_BIST_DRAIN: begin
        if (quiet) begin
          state_next = ENGINE_BIST_WAIT;
        end
      end
      ENGINE_BIST_WAIT: begin
        if (bist_done) begin
          state_next = ENGINE_FINISH;
        end
      end
      ENGINE_FINISH: begin
        if (!request_sync) begin
          state_next = ENGINE_IDLE;
        end
      end
      default: begin
        state_next = ENGINE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ENGINE_START;
      acknowledge_q <= 1'b0;
      ready_q <= 1'b0;
      busy_q <= 1'b0;
      table_start_q <= 1'b0;
      events_hold_q <= 1'b0;
      bist_start_q <= 1'b0;
      quiet_q <= '0;
    end else begin
      state_q <= state_next;
      acknowledge_q <= state_next == ENGINE_FINISH;
      ready_q <= state_next != ENGINE_START;
      busy_q <= (state_next != ENGINE_START) && (state_next != ENGINE_IDLE);
      table_start_q <= (state_q == ENGINE_DISPATCH) && (state_next == ENGINE_TABLE_WAIT);
      events_hold_q <= (state_next == ENGINE_BIST_DRAIN) || (state_next == ENGINE_BIST_WAIT);
      bist_start_q <= (state_q == ENGINE_BIST_DRAIN) && quiet;
      if (state_q == ENGINE_BIST_DRAIN && steering_empty && merge_empty && (&slice_idle)) begin
        quiet_q <= quiet_q + 1'b1;
      end else begin
        quiet_q <= '0;
      end
    end
  end

  // result, held while the acknowledge is up
  always_comb begin
    result_enable = 1'b1;
    result_next = '0;
    if (state_q == ENGINE_CONTEXT_WAIT && reg_rsp_valid[target]) begin
      result_next = reg_rsp_data[target];
    end else if (state_q == ENGINE_TABLE_WAIT && table_done) begin
      result_next = {64'b0, table_read_data};
    end else if (state_q == ENGINE_BIST_WAIT && bist_done) begin
      result_next = {109'b0, bist_result};
    end else if (state_q == ENGINE_DISPATCH && operation_q == OPERATION_STATS_READ) begin
      result_next = {112'b0, drop_count};
    end else if (state_q != ENGINE_DISPATCH) begin
      result_enable = 1'b0;
    end
  end

  acp_gated_register #(
    .WIDTH(128)
  ) u_result (
    .clk      (clk),
    .test_mode(test_mode),
    .enable   (result_enable),
    .d        (result_next),
    .q        (result_q)
  );

  assign command_acknowledge = acknowledge_q;
  assign command_result = result_q;
  assign clk_ready = ready_q;
  assign clk_busy = busy_q;

  assign table_start = table_start_q;
  assign table_operation = operation_q[2:0];
  assign table_index = index_q;
  assign table_write_data = write_data_q[63:0];

  assign events_hold = events_hold_q;
  assign bist_start = bist_start_q;

endmodule
