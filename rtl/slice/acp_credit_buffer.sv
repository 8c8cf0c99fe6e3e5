module acp_credit_buffer
  import acp_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int OWED_BITS = $clog2(DEPTH + 1),
  localparam int DELAY_BITS = $clog2(CREDIT_START_DELAY)
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             valid,

  output logic             credit
);

  logic                  empty;
  logic [DELAY_BITS-1:0] start_count;
  logic                  waiting;
  logic [OWED_BITS-1:0]  owed;
  logic                  send;

  acp_slice_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (push),
    .push_data(push_data),
    .pop      (pop),
    .head_data(head_data),
    .empty    (empty)
  );

  assign valid = !empty;

  // start delay after reset
  assign waiting = start_count != DELAY_BITS'(CREDIT_START_DELAY - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (waiting) begin
      start_count <= start_count + 1'b1;
    end
  end

  // owed credits, the whole depth at first and then one per pop
  assign send = !waiting && owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= OWED_BITS'(DEPTH);
      credit <= 1'b0;
    end else begin
      owed <= owed - OWED_BITS'(send) + OWED_BITS'(pop);
      credit <= send;
    end
  end

endmodule
