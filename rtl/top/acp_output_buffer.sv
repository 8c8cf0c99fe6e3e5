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

  localparam int QUEUE_DEPTH = DEPTH - 1;
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic [WIDTH-1:0] queue_head;
  logic queue_ready;
  logic queue_push;
  logic queue_pop;
  logic head_free;
  logic head_load;
  logic [WIDTH-1:0] head_q;
  logic valid_q;

  // the port word sits in its own register, and the queue behind it refills it
  assign queue_ready = queue_count != '0;
  assign head_free = !valid_q || pop;
  assign queue_pop = head_free && queue_ready;
  assign queue_push = push && !(head_free && !queue_ready);

  acp_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (queue_push),
    .write    (push),
    .push_data(push_data),
    .pop      (queue_pop),
    .head     (queue_head),
    .count    (queue_count)
  );

  // The port word takes a plain enable, not a clock gate: its load follows the consumer's ready,
  // which arrives too late for a gate's enable.
  assign head_load = head_free && (queue_ready || push);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= queue_ready ? queue_head : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (head_free) begin
      valid_q <= queue_ready || push;
    end
  end

  assign valid = valid_q;
  assign head = head_q;
  assign count = COUNT_BITS'(queue_count) + COUNT_BITS'(valid_q);

endmodule
