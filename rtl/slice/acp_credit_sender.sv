module acp_credit_sender #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 6,
  parameter int CREDITS = 4,
  localparam int RESERVE_BITS = $clog2(DEPTH + 1),
  localparam int CREDIT_BITS = $clog2(CREDITS + 1)
) (
  input  logic             clk,
  input  logic             rst_n,

  // entries are reserved at issue, before the pipeline pushes them
  input  logic             reserve,
  output logic             room,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             credit_return,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,

  output logic             idle
);

  logic                    empty;
  logic                    pop;
  logic [WIDTH-1:0]        head_data;
  logic [RESERVE_BITS-1:0] reserved;
  logic [CREDIT_BITS-1:0]  credits;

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

  assign pop = !empty && credits != '0;

  // reservations, released when the entry leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + RESERVE_BITS'(reserve) - RESERVE_BITS'(pop);
    end
  end

  assign room = reserved != RESERVE_BITS'(DEPTH);

  // credits of the receiver, none after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(pop);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= head_data;
  end

  assign idle = reserved == '0 && !out_valid;

endmodule
