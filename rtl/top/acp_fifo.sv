module acp_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  push,
  input  logic                  write,
  input  logic [WIDTH-1:0]      push_data,

  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0] count_q;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= advance(write_pointer_q);
      end
      if (pop) begin
        read_pointer_q <= advance(read_pointer_q);
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // storage, one clock gate per entry
  // An entry may be written without a push, while it is free, so that its clock gate need not
  // wait for the pop.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    acp_gated_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk      (clk),
      .test_mode(test_mode),
      .enable   (write && write_pointer_q == POINTER_BITS'(e)),
      .d        (push_data),
      .q        (entries[e])
    );
  end

  assign head = entries[read_pointer_q];
  assign count = count_q;

endmodule
