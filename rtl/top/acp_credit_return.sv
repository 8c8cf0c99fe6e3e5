module acp_credit_return
  import acp_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic freed,
  output logic credit
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int DELAY_BITS = $clog2(CREDIT_START_DELAY + 1);

  logic [DELAY_BITS-1:0] delay_q;
  logic [COUNT_BITS-1:0] owed_q;
  logic credit_q;
  logic started;
  logic send;

  assign started = delay_q == DELAY_BITS'(CREDIT_START_DELAY);
  assign send = started && (owed_q != '0);

  // the buffer's whole depth is owed from reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_q <= '0;
      owed_q <= COUNT_BITS'(DEPTH);
      credit_q <= 1'b0;
    end else begin
      if (!started) begin
        delay_q <= delay_q + 1'b1;
      end
      if (freed && !send) begin
        owed_q <= owed_q + 1'b1;
      end else if (send && !freed) begin
        owed_q <= owed_q - 1'b1;
      end
      credit_q <= send;
    end
  end

  assign credit = credit_q;

endmodule
