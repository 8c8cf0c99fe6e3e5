module acp_output_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,

  output logic                  valid,
  output logic [WIDTH-1:0]      head,
  input  logic                  pop,
  output logic [COUNT_BITS-1:0] count
);

  // Two port registers are presented in turn, with a queue behind them. A register is only
  // refilled while it is empty at the start of a cycle, so the consumer's ready steers nothing
  // but the front pointer and the full flags.
  localparam int QUEUE_DEPTH = DEPTH - 2;

  logic [1:0] full_q;
  logic [1:0][WIDTH-1:0] word_q;
  logic front_q;
  logic queue_ready;
  logic [WIDTH-1:0] queue_head;
  logic load;
  logic load_index;
  logic [COUNT_BITS-1:0] queue_count;

  assign load = !(&full_q) && (queue_ready || push);
  assign load_index = full_q[front_q] ? !front_q : front_q;

  if (QUEUE_DEPTH > 0) begin : g_queue
    localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
    logic [QUEUE_COUNT_BITS-1:0] stored;

    acp_fifo #(
      .WIDTH(WIDTH),
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .push     (push && !(load && !queue_ready)),
      .write    (push),
      .push_data(push_data),
      .pop      (load && queue_ready),
      .head     (queue_head),
      .count    (stored)
    );

    assign queue_ready = stored != '0;
    assign queue_count = COUNT_BITS'(stored);
  end else begin : g_no_queue
    assign queue_ready = 1'b0;
    assign queue_head = '0;
    assign queue_count = '0;
  end

  // port registers
  for (genvar r = 0; r < 2; r++) begin : g_word
    acp_gated_register #(
      .WIDTH(WIDTH)
    ) u_word (
      .clk      (clk),
      .test_mode(test_mode),
      .enable   (load && load_index == 1'(r)),
      .d        (queue_ready ? queue_head : push_data),
      .q        (word_q[r])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= '0;
      front_q <= 1'b0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (load && load_index == 1'(r)) begin
          full_q[r] <= 1'b1;
        end else if (pop && front_q == 1'(r)) begin
          full_q[r] <= 1'b0;
        end
      end
      if (pop) begin
        front_q <= !front_q;
      end
    end
  end

  assign valid = full_q[front_q];
  assign head = word_q[front_q];
  assign count = queue_count + COUNT_BITS'(full_q[0]) + COUNT_BITS'(full_q[1]);

endmodule
