module acp_context_pipeline
  import acp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  read_slot,

  input  logic                                  issue_valid,
  input  logic [QP_INDEX_BITS-1:0]              issue_qp_index,
  input  logic                                  issue_command,
  input  logic                                  issue_command_write,
  input  logic [127:0]                          issue_command_data,
  input  logic [BATCH_EVENTS-1:0]               issue_event_valid,
  input  logic [BATCH_EVENTS-1:0][1:0]          issue_kind,
  input  logic [BATCH_EVENTS-1:0][PSN_BITS-1:0] issue_psn,
  input  logic [11:0]                           issue_credit_sum,
  input  logic                                  issue_record_valid,
  input  slice_completion_t                     issue_record,

  input  logic                                  bist_active,
  input  logic                                  bist_read,
  input  logic                                  bist_write,
  input  logic [7:0]                            bist_address,
  input  logic                                  bist_value,
  input  logic                                  bist_clear,
  output logic [1:0]                            bist_fail,

  output logic                                  cpl_push,
  output slice_completion_t                     cpl_record,
  output logic                                  crd_push,
  output slice_credit_t                         crd_update,
  output logic                                  rsp_valid,
  output logic [127:0]                          rsp_data,
  output logic                                  busy
);

  localparam int CONTEXT_BITS = $bits(context_t);
  localparam int PSN_FIELD_BITS = BATCH_EVENTS * PSN_BITS;
  localparam int PAYLOAD_BITS = PSN_FIELD_BITS > CONTEXT_BITS ? PSN_FIELD_BITS : CONTEXT_BITS;
  localparam int RUN_BITS = $clog2(WINDOW_BITS) + 1;
  localparam int DROP_SUM_BITS = $clog2(BATCH_EVENTS + 1);
  localparam int ROW_BITS = QP_INDEX_BITS - 1;

  typedef struct packed {
    logic nak;
    logic [3:0] syndrome;
    logic [PSN_BITS-1:0] psn;
    logic [15:0] wr_id;
    logic [47:0] info;
  } record_fields_t;

  typedef struct packed {
    logic [QP_INDEX_BITS-1:0] qp_index;
    logic command;
    logic command_write;
    logic [11:0] credit_sum;
    logic record_valid;
    record_fields_t record;
  } batch_t;

  typedef struct packed {
    logic [7:0] completion_count;
    logic [7:0] dropped_count;
    logic [7:0] nak_count;
    logic [15:0] credit_total;
  } counters_t;

  logic c1_valid;
  logic c2_valid;
  logic c3_valid;
  logic c4_valid;
  logic c5_valid;
  logic c6_valid;

  batch_t issue_batch;
  logic [BATCH_EVENTS-1:0] issue_mark;
  logic [PAYLOAD_BITS-1:0] issue_payload;
  logic issue_reads;

  batch_t c12_batch;
  logic [BATCH_EVENTS-1:0] c12_mark;
  logic [PAYLOAD_BITS-1:0] c12_payload;

  batch_t c34_batch;
  logic [BATCH_EVENTS-1:0] c34_mark;
  logic [BATCH_EVENTS-1:0][PSN_BITS-1:0] c34_psn;
  counters_t c34_counters;

  batch_t c56_batch;
  counters_t c56_counters;

  logic [1:0] ram_enable;
  logic ram_write;
  logic [ROW_BITS-1:0] ram_row;
  logic [CONTEXT_BITS-1:0] bank0_data;
  logic [CONTEXT_BITS-1:0] bank1_data;

  logic c5_writes;
  logic c2_forward;
  context_t stored;
  context_t taken;

  logic [WINDOW_BITS-1:0] c3_window;
  logic [PSN_BITS-1:0] c3_base;
  logic [WINDOW_BITS-1:0] window_mark;
  logic [BATCH_EVENTS-1:0] event_drop;

  logic [WINDOW_BITS-1:0] c4_window;
  logic [PSN_BITS-1:0] c4_base;
  logic [BATCH_EVENTS-1:0] c4_drop;
  logic [RUN_BITS-1:0] window_run;
  logic [DROP_SUM_BITS-1:0] drop_sum;
  logic [8:0] dropped_total;
  logic nak_step;
  counters_t new_counters;

  logic [WINDOW_BITS-1:0] c5_window;
  logic [PSN_BITS-1:0] c5_base;
  logic [RUN_BITS-1:0] c5_run;

  logic [WINDOW_BITS-1:0] c6_window;
  logic [PSN_BITS-1:0] c6_base;
  context_t c6_word;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
      c6_valid <= 1'b0;
    end else begin
      c1_valid <= issue_valid;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
      c4_valid <= c3_valid;
      c5_valid <= c4_valid;
      c6_valid <= c5_valid;
    end
  end

  assign busy = issue_valid | c1_valid | c2_valid | c3_valid | c4_valid | c5_valid | c6_valid;

  // c0: batch fields
  always_comb begin
    issue_batch.qp_index = issue_qp_index;
    issue_batch.command = issue_command;
    issue_batch.command_write = issue_command & issue_command_write;
    issue_batch.credit_sum = issue_credit_sum;
    issue_batch.record_valid = issue_record_valid;
    issue_batch.record.nak = issue_record.nak;
    issue_batch.record.syndrome = issue_record.syndrome;
    issue_batch.record.psn = issue_record.psn;
    issue_batch.record.wr_id = issue_record.wr_id;
    issue_batch.record.info = issue_record.info;
  end

  always_comb begin
    for (int i = 0; i < BATCH_EVENTS; i++) begin
      issue_mark[i] = issue_event_valid[i] & ((issue_kind[i] == KIND_ACK) | (issue_kind[i] == KIND_CPL));
    end
  end

  // A command carries no events, so its data shares the PSN flops up to c2.
  always_comb begin
    issue_payload = '0;
    if (issue_command) begin
      issue_payload[CONTEXT_BITS-1:0] = issue_command_data;
    end else begin
      issue_payload[PSN_FIELD_BITS-1:0] = issue_psn;
    end
  end

  // Batches come at most every second cycle, so one hold register serves two
  // stages (c12, c34, c56) and loads only as a batch leaves c0, c2 or c4.
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      c12_batch <= issue_batch;
      c12_mark <= issue_mark;
      c12_payload <= issue_payload;
    end
  end

  // context banks, a command write skips its read
  assign c5_writes = c5_valid & (!c56_batch.command | c56_batch.command_write);
  assign issue_reads = issue_valid & !issue_batch.command_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write <= 1'b0;
    end else if (read_slot) begin
      ram_enable[0] <= c5_writes & !c56_batch.qp_index[0];
      ram_enable[1] <= c5_writes & c56_batch.qp_index[0];
      ram_write <= c5_writes;
    end else begin
      ram_enable[0] <= issue_reads & !issue_qp_index[0];
      ram_enable[1] <= issue_reads & issue_qp_index[0];
      ram_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_slot) begin
      ram_row <= c56_batch.qp_index[QP_INDEX_BITS-1:1];
    end else begin
      ram_row <= issue_qp_index[QP_INDEX_BITS-1:1];
    end
  end

  acp_sram_256x128 u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (ram_enable[0]),
    .write       (ram_write),
    .address     (ram_row),
    .write_data  (c6_word),
    .read_data   (bank0_data),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_address(bist_address),
    .bist_value  (bist_value),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  acp_sram_256x128 u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (ram_enable[1]),
    .write       (ram_write),
    .address     (ram_row),
    .write_data  (c6_word),
    .read_data   (bank1_data),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_address(bist_address),
    .bist_value  (bist_value),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // c1: forward compare
  // The c1 batch meets the c5 batch one cycle before they reach c2 and c6, so
  // the index compare is done here and only the select follows the SRAM.
  always_ff @(posedge clk) begin
    c2_forward <= c5_writes & (c12_batch.qp_index == c56_batch.qp_index);
  end

  // c2: read data, forward and command write
  always_comb begin
    if (c2_forward) begin
      stored = c6_word;
    end else if (c12_batch.qp_index[0]) begin
      stored = bank1_data;
    end else begin
      stored = bank0_data;
    end

    if (c12_batch.command_write) begin
      taken = c12_payload[CONTEXT_BITS-1:0];
    end else begin
      taken = stored;
    end
  end

  always_ff @(posedge clk) begin
    c3_window <= taken.window;
    c3_base <= taken.base_psn;
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      c34_batch <= c12_batch;
      c34_mark <= c12_mark;
      c34_psn <= c12_payload[PSN_FIELD_BITS-1:0];
      c34_counters.completion_count <= taken.completion_count;
      c34_counters.dropped_count <= taken.dropped_count;
      c34_counters.nak_count <= taken.nak_count;
      c34_counters.credit_total <= taken.credit_total;
    end
  end

  // c3: window mark
  acp_ctx_window_mark u_window_mark (
    .event_mark(c34_mark),
    .event_psn (c34_psn),
    .base_psn  (c3_base),
    .mark      (window_mark),
    .drop      (event_drop)
  );

  always_ff @(posedge clk) begin
    c4_window <= c3_window | window_mark;
    c4_base <= c3_base;
    c4_drop <= event_drop;
  end

  // c4: run length and counters
  acp_ctx_run_length u_run_length (
    .window(c4_window),
    .run   (window_run)
  );

  always_comb begin
    drop_sum = '0;
    for (int i = 0; i < BATCH_EVENTS; i++) begin
      drop_sum = drop_sum + DROP_SUM_BITS'(c4_drop[i]);
    end
    dropped_total = {1'b0, c34_counters.dropped_count} + 9'(drop_sum);
    nak_step = c34_batch.record_valid & c34_batch.record.nak;

    new_counters.completion_count = c34_counters.completion_count + 8'(c34_batch.record_valid);
    new_counters.dropped_count = dropped_total[8] ? 8'hff : dropped_total[7:0];
    new_counters.credit_total = c34_counters.credit_total + 16'(c34_batch.credit_sum);
    if (nak_step && c34_counters.nak_count != 8'hff) begin
      new_counters.nak_count = c34_counters.nak_count + 8'd1;
    end else begin
      new_counters.nak_count = c34_counters.nak_count;
    end
  end

  // A command leaves the word as it was taken, even a window with bit 0 set.
  always_ff @(posedge clk) begin
    c5_window <= c4_window;
    c5_base <= c4_base;
    c5_run <= c34_batch.command ? '0 : window_run;
  end

  always_ff @(posedge clk) begin
    if (c4_valid) begin
      c56_batch <= c34_batch;
      c56_counters <= new_counters;
    end
  end

  // c5: window shift and base advance
  always_ff @(posedge clk) begin
    c6_window <= c5_window >> c5_run;
    c6_base <= c5_base + PSN_BITS'(c5_run);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_push <= 1'b0;
      crd_push <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      cpl_push <= c5_valid & c56_batch.record_valid;
      crd_push <= c5_valid & (c56_batch.credit_sum != '0);
      rsp_valid <= c5_valid & c56_batch.command;
    end
  end

  // c6: write-back word and records
  always_comb begin
    c6_word.completion_count = c56_counters.completion_count;
    c6_word.dropped_count = c56_counters.dropped_count;
    c6_word.nak_count = c56_counters.nak_count;
    c6_word.credit_total = c56_counters.credit_total;
    c6_word.window = c6_window;
    c6_word.base_psn = c6_base;
  end

  always_comb begin
    cpl_record.nak = c56_batch.record.nak;
    cpl_record.syndrome = c56_batch.record.syndrome;
    cpl_record.qp_index = c56_batch.qp_index;
    cpl_record.psn = c56_batch.record.psn;
    cpl_record.wr_id = c56_batch.record.wr_id;
    cpl_record.info = c56_batch.record.info;
  end

  assign crd_update.qp_index = c56_batch.qp_index;
  assign crd_update.credits = c56_batch.credit_sum;
  assign rsp_data = c6_word;

  // checks
  logic [6:1] issue_history;
  logic context_done;

  // the checks wait for a first reset, because random and gate-level starts leave the stages unknown until then
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[5:1], issue_valid};
    end
  end

  assign context_done = (ram_write & |ram_enable) | rsp_valid;

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (context_done == issue_history[6])
        else $error("context write or response not six cycles after c0");

      assert (!c2_valid || !(ram_write && |ram_enable) || c12_batch.qp_index != c56_batch.qp_index
              || stored == c6_word)
        else $error("c2 missed the forward of qp_index %0d", c12_batch.qp_index);

      assert (!issue_valid || !c2_valid || issue_qp_index != c12_batch.qp_index)
        else $error("batch for qp_index %0d issued again in the next slot", issue_qp_index);

      assert (!issue_valid || (!read_slot && !c1_valid))
        else $error("batch issued in a write slot or one cycle after another");

      assert (!issue_valid || !issue_command
              || (issue_event_valid == '0 && !issue_record_valid && issue_credit_sum == '0))
        else $error("command batch carries events");

      assert (!issue_valid || !issue_record_valid || issue_record.qp_index == issue_qp_index)
        else $error("record qp_index differs from its batch");
    end
  end

endmodule
