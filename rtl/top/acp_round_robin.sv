module acp_round_robin #(
  parameter int REQUESTERS = 4,
  parameter int INDEX_BITS = $clog2(REQUESTERS)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [REQUESTERS-1:0] request,
  input  logic                  accept,
  output logic [INDEX_BITS-1:0] grant_index,
  output logic                  any_request
);

  logic [INDEX_BITS-1:0] last_q;

  // the nearest requester after the last grant wins, the last grant itself comes last
  always_comb begin
    grant_index = last_q;
    for (int offset = REQUESTERS; offset >= 1; offset--) begin
      if (request[INDEX_BITS'((int'(last_q) + offset) % REQUESTERS)]) begin
        grant_index = INDEX_BITS'((int'(last_q) + offset) % REQUESTERS);
      end
    end
  end

  assign any_request = |request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= INDEX_BITS'(REQUESTERS - 1);
    end else if (accept) begin
      last_q <= grant_index;
    end
  end

endmodule
