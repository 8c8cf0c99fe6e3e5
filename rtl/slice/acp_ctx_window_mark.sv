module acp_ctx_window_mark
  import acp_pkg::*;
(
  input  logic [BATCH_EVENTS-1:0]               event_mark,
  input  logic [BATCH_EVENTS-1:0][PSN_BITS-1:0] event_psn,
  input  logic [PSN_BITS-1:0]                   base_psn,
  output logic [WINDOW_BITS-1:0]                mark,
  output logic [BATCH_EVENTS-1:0]               drop
);

  localparam int INDEX_BITS = $clog2(WINDOW_BITS);

  logic [PSN_BITS-1:0] offset [BATCH_EVENTS];
  logic [PSN_BITS-1:INDEX_BITS] base_next;
  logic [BATCH_EVENTS-1:0] beyond;
  logic [WINDOW_BITS-1:0] decoded [BATCH_EVENTS];

  // The window test compares the upper PSN bits with the base's, or with the
  // base's plus one on a borrow from the low bits. It stays off the full
  // subtract, which only the drop flag waits for.
  assign base_next = base_psn[PSN_BITS-1:INDEX_BITS] + 1'b1;

  // offset from the base at batch start
  for (genvar i = 0; i < BATCH_EVENTS; i++) begin : g_event
    assign offset[i] = event_psn[i] - base_psn;
    assign beyond[i] = (event_psn[i][INDEX_BITS-1:0] < base_psn[INDEX_BITS-1:0])
                     ? event_psn[i][PSN_BITS-1:INDEX_BITS] != base_next
                     : event_psn[i][PSN_BITS-1:INDEX_BITS] != base_psn[PSN_BITS-1:INDEX_BITS];
    assign drop[i] = event_mark[i] & beyond[i] & !offset[i][PSN_BITS-1];
    assign decoded[i] = (event_mark[i] & !beyond[i]) ? WINDOW_BITS'(1) << offset[i][INDEX_BITS-1:0] : '0;
  end

  always_comb begin
    mark = '0;
    for (int i = 0; i < BATCH_EVENTS; i++) begin
      mark = mark | decoded[i];
    end
  end

endmodule
