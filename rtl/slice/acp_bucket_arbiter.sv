module acp_bucket_arbiter
  import acp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   read_slot,

  input  logic [BUCKETS-1:0]     request,

  // read slot: a batch started from the pick
  input  logic                   advance,
  output logic                   pick_valid,
  output logic [BUCKETS-1:0]     pick_select
);

  logic [BUCKET_BITS-1:0] pointer;
  logic [BUCKET_BITS-1:0] pick_bucket;
  logic [BUCKETS-1:0]     upper_request;
  logic                   upper_found;
  logic [BUCKET_BITS-1:0] upper_bucket;
  logic                   any_found;
  logic [BUCKET_BITS-1:0] any_bucket;
  logic [BUCKET_BITS-1:0] next_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (advance) begin
      pointer <= pick_bucket;
    end
  end

  // buckets after the last one served first, then from bucket 0
  always_comb begin
    for (int i = 0; i < BUCKETS; i++) begin
      upper_request[i] = request[i] && BUCKET_BITS'(i) > pointer;
    end
  end

  acp_lowest_set #(
    .WIDTH(BUCKETS)
  ) u_upper (
    .request(upper_request),
    .found  (upper_found),
    .index  (upper_bucket)
  );

  acp_lowest_set #(
    .WIDTH(BUCKETS)
  ) u_any (
    .request(request),
    .found  (any_found),
    .index  (any_bucket)
  );

  // pick registered in the write slot, used in the next read slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (!read_slot) begin
      pick_valid <= any_found;
    end
  end

  assign next_bucket = upper_found ? upper_bucket : any_bucket;

  // one-hot copy for the table lookups, where the index would drive about 300 mux selects
  always_ff @(posedge clk) begin
    if (!read_slot) begin
      pick_bucket <= next_bucket;
      for (int i = 0; i < BUCKETS; i++) begin
        pick_select[i] <= next_bucket == BUCKET_BITS'(i);
      end
    end
  end

endmodule
