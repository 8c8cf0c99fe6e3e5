module acp_slice
  import acp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        evt_valid,
  input  logic [SLICE_EVENT_BITS-1:0] evt_data,
  output logic                        evt_credit,

  output logic                        cpl_valid,
  output logic [SLICE_CPL_BITS-1:0]   cpl_data,
  input  logic                        cpl_credit,

  output logic                        crd_valid,
  output logic [SLICE_CRD_BITS-1:0]   crd_data,
  input  logic                        crd_credit,

  input  logic                        reg_req_valid,
  input  logic [REG_REQ_BITS-1:0]     reg_req_data,
  output logic                        reg_req_credit,
  output logic                        reg_rsp_valid,
  output logic [127:0]                reg_rsp_data,

  input  logic                        mbist_active,
  input  logic                        mbist_read,
  input  logic                        mbist_write,
  input  logic [7:0]                  mbist_address,
  input  logic                        mbist_value,
  input  logic                        mbist_clear,
  output logic [3:0]                  mbist_fail,
  output logic                        mbist_idle,

  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [3:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                  scan_out
);

  localparam int QP_HIGH_BITS = QP_INDEX_BITS - BUCKET_BITS;

  // A reservation lasts from issue to pop, four slots at the least, so five entries
  // keep one batch a slot going. Four entries lose every fifth slot.
  localparam int COMPLETION_FIFO_DEPTH = 5;
  localparam int CREDIT_FIFO_DEPTH = 5;

  logic slice_rst_n;
  logic read_slot;

  // port registers
  logic                        evt_valid_q;
  logic [SLICE_EVENT_BITS-1:0] evt_data_q;
  logic                        cpl_credit_q;
  logic                        crd_credit_q;
  logic                        reg_req_valid_q;
  logic [REG_REQ_BITS-1:0]     reg_req_data_q;
  logic                        mbist_active_q;
  logic                        mbist_read_q;
  logic                        mbist_write_q;
  logic [7:0]                  mbist_address_q;
  logic                        mbist_value_q;
  logic                        mbist_clear_q;

  // event buffer and filing
  logic                        event_buffer_valid;
  logic [SLICE_EVENT_BITS-1:0] event_buffer_head;
  slice_event_t                file_event;
  logic                        file_valid;
  logic [BUCKET_BITS-1:0]      file_bucket;
  logic [QP_HIGH_BITS-1:0]     file_qp_high;
  logic                        allocate_valid;
  logic [SLOT_BITS-1:0]        allocate_slot;
  logic                        link_write;
  logic [SLOT_BITS-1:0]        link_write_address;

  // batch forming
  logic [BUCKETS-1:0]          bucket_nonempty;
  logic [BUCKETS-1:0]          batch_select;
  logic                        batch_nonempty;
  logic [QP_HIGH_BITS-1:0]     batch_head_qp_high;
  logic                        pick_valid;
  logic [BUCKETS-1:0]          pick_select;
  logic                        read_continue;
  logic                        read_start;
  logic                        read_enable;
  logic [SLOT_BITS-1:0]        read_address;
  logic [SLOT_BITS-1:0]        read_address_q;
  logic                        read_pending;
  logic                        former_idle;

  // SRAMs
  logic                        event_enable;
  logic [SLOT_BITS-1:0]        event_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]                event_read_data;
  logic [31:0]                 link_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        link_enable;
  logic [SLOT_BITS-1:0]        link_address;
  logic                        event_bist_fail;
  logic                        link_bist_fail;

  // commands
  logic                        command_valid;
  logic [REG_REQ_BITS-1:0]     command_head;
  logic                        command_pop;

  // output FIFOs
  logic                        completion_room;
  logic                        completion_reserve;
  logic                        credit_room;
  logic                        credit_reserve;
  logic                        completion_idle;
  logic                        credit_idle;

  // context pipeline
  logic                                  issue_valid;
  logic [QP_INDEX_BITS-1:0]              issue_qp_index;
  logic                                  issue_command;
  logic                                  issue_command_write;
  logic [127:0]                          issue_command_data;
  logic [BATCH_EVENTS-1:0]               issue_event_valid;
  logic [BATCH_EVENTS-1:0][1:0]          issue_kind;
  logic [BATCH_EVENTS-1:0][PSN_BITS-1:0] issue_psn;
  logic [11:0]                           issue_credit_sum;
  logic                                  issue_record_valid;
  slice_completion_t                     issue_record;
  logic [1:0]                            context_bist_fail;
  logic                                  cpl_push;
  slice_completion_t                     cpl_record;
  logic                                  crd_push;
  slice_credit_t                         crd_update;
  logic                                  rsp_valid;
  logic [127:0]                          rsp_data;
  logic                                  pipeline_busy;

  // reset, one stage inside the slice
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // phase: write slot, then read slot, from reset on
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  // input port registers
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      evt_valid_q <= 1'b0;
      cpl_credit_q <= 1'b0;
      crd_credit_q <= 1'b0;
      reg_req_valid_q <= 1'b0;
      mbist_active_q <= 1'b0;
      mbist_read_q <= 1'b0;
      mbist_write_q <= 1'b0;
      mbist_clear_q <= 1'b0;
    end else begin
      evt_valid_q <= evt_valid;
      cpl_credit_q <= cpl_credit;
      crd_credit_q <= crd_credit;
      reg_req_valid_q <= reg_req_valid;
      mbist_active_q <= mbist_active;
      mbist_read_q <= mbist_read;
      mbist_write_q <= mbist_write;
      mbist_clear_q <= mbist_clear;
    end
  end

  always_ff @(posedge clk) begin
    evt_data_q <= evt_data;
    reg_req_data_q <= reg_req_data;
    mbist_address_q <= mbist_address;
    mbist_value_q <= mbist_value;
  end

  // event buffer
  acp_credit_buffer #(
    .WIDTH(SLICE_EVENT_BITS),
    .DEPTH(EVT_BUFFER_DEPTH)
  ) u_event_buffer (
    .clk      (clk),
    .rst_n    (slice_rst_n),
    .push     (evt_valid_q),
    .push_data(evt_data_q),
    .pop      (file_valid),
    .head_data(event_buffer_head),
    .valid    (event_buffer_valid),
    .credit   (evt_credit)
  );

  // filing, write slot
  assign file_event = slice_event_t'(event_buffer_head);
  assign file_valid = !read_slot && event_buffer_valid && allocate_valid;
  assign file_bucket = file_event.qp_index[BUCKET_BITS-1:0];
  assign file_qp_high = file_event.qp_index[QP_INDEX_BITS-1:BUCKET_BITS];

  acp_free_list u_free_list (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .read_slot     (read_slot),
    .allocate      (file_valid),
    .allocate_valid(allocate_valid),
    .allocate_slot (allocate_slot),
    .free_valid    (read_pending),
    .free_slot     (read_address_q)
  );

  acp_bucket_table u_bucket_table (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .file_valid        (file_valid),
    .file_bucket       (file_bucket),
    .file_qp_high      (file_qp_high),
    .file_slot         (allocate_slot),
    .link_write        (link_write),
    .link_write_address(link_write_address),
    .link_valid        (read_pending),
    .link_next_slot    (link_read_data[SLOT_BITS-1:0]),
    .link_next_qp_high (link_read_data[SLOT_BITS+QP_HIGH_BITS-1:SLOT_BITS]),
    .batch_select      (batch_select),
    .batch_nonempty    (batch_nonempty),
    .batch_head_qp_high(batch_head_qp_high),
    .pick_select       (pick_select),
    .read_continue     (read_continue),
    .read_start        (read_start),
    .read_address      (read_address),
    .nonempty          (bucket_nonempty)
  );

  // batch forming, read slot
  acp_bucket_arbiter u_bucket_arbiter (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .read_slot  (read_slot),
    .request    (bucket_nonempty),
    .advance    (read_start),
    .pick_valid (pick_valid),
    .pick_select(pick_select)
  );

  assign read_enable = read_continue || read_start;

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
  end

  // event and link SRAMs
  assign event_enable = file_valid || read_enable;
  assign event_address = read_slot ? read_address : allocate_slot;

  acp_sram_256x128 u_event_ram (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .enable      (event_enable),
    .write       (!read_slot),
    .address     (event_address),
    .write_data  ({{(128 - SLICE_EVENT_BITS){1'b0}}, file_event}),
    .read_data   (event_read_data),
    .bist_active (mbist_active_q),
    .bist_read   (mbist_read_q),
    .bist_write  (mbist_write_q),
    .bist_address(mbist_address_q),
    .bist_value  (mbist_value_q),
    .bist_clear  (mbist_clear_q),
    .bist_fail   (event_bist_fail)
  );

  assign link_enable = link_write || read_enable;
  assign link_address = read_slot ? read_address : link_write_address;

  acp_sram_256x32 u_link_ram (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .enable      (link_enable),
    .write       (!read_slot),
    .address     (link_address),
    .write_data  ({{(32 - SLOT_BITS - QP_HIGH_BITS){1'b0}}, file_qp_high, allocate_slot}),
    .read_data   (link_read_data),
    .bist_active (mbist_active_q),
    .bist_read   (mbist_read_q),
    .bist_write  (mbist_write_q),
    .bist_address(mbist_address_q),
    .bist_value  (mbist_value_q),
    .bist_clear  (mbist_clear_q),
    .bist_fail   (link_bist_fail)
  );

  // command buffer
  acp_credit_buffer #(
    .WIDTH(REG_REQ_BITS),
    .DEPTH(REG_BUFFER_DEPTH)
  ) u_command_buffer (
    .clk      (clk),
    .rst_n    (slice_rst_n),
    .push     (reg_req_valid_q),
    .push_data(reg_req_data_q),
    .pop      (command_pop),
    .head_data(command_head),
    .valid    (command_valid),
    .credit   (reg_req_credit)
  );

  acp_batch_former u_batch_former (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .read_slot         (read_slot),
    .batch_select      (batch_select),
    .batch_nonempty    (batch_nonempty),
    .batch_head_qp_high(batch_head_qp_high),
    .pick_valid        (pick_valid),
    .pick_select       (pick_select),
    .read_continue     (read_continue),
    .read_start        (read_start),
    .read_event        (slice_event_t'(event_read_data[SLICE_EVENT_BITS-1:0])),
    .read_pending      (read_pending),
    .completion_room   (completion_room),
    .credit_room       (credit_room),
    .completion_reserve(completion_reserve),
    .credit_reserve    (credit_reserve),
    .command_valid     (command_valid),
    .command           (reg_request_t'(command_head)),
    .command_pop       (command_pop),
    .issue_valid       (issue_valid),
    .issue_qp_index    (issue_qp_index),
    .issue_command     (issue_command),
    .issue_command_write(issue_command_write),
    .issue_command_data(issue_command_data),
    .issue_event_valid (issue_event_valid),
    .issue_kind        (issue_kind),
    .issue_psn         (issue_psn),
    .issue_credit_sum  (issue_credit_sum),
    .issue_record_valid(issue_record_valid),
    .issue_record      (issue_record),
    .idle              (former_idle)
  );

  acp_context_pipeline u_context_pipeline (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .read_slot          (read_slot),
    .issue_valid        (issue_valid),
    .issue_qp_index     (issue_qp_index),
    .issue_command      (issue_command),
    .issue_command_write(issue_command_write),
    .issue_command_data (issue_command_data),
    .issue_event_valid  (issue_event_valid),
    .issue_kind         (issue_kind),
    .issue_psn          (issue_psn),
    .issue_credit_sum   (issue_credit_sum),
    .issue_record_valid (issue_record_valid),
    .issue_record       (issue_record),
    .bist_active        (mbist_active_q),
    .bist_read          (mbist_read_q),
    .bist_write         (mbist_write_q),
    .bist_address       (mbist_address_q),
    .bist_value         (mbist_value_q),
    .bist_clear         (mbist_clear_q),
    .bist_fail          (context_bist_fail),
    .cpl_push           (cpl_push),
    .cpl_record         (cpl_record),
    .crd_push           (crd_push),
    .crd_update         (crd_update),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .busy               (pipeline_busy)
  );

  // completion and credit outputs
  acp_credit_sender #(
    .WIDTH  (SLICE_CPL_BITS),
    .DEPTH  (COMPLETION_FIFO_DEPTH),
    .CREDITS(CPL_BUFFER_DEPTH)
  ) u_completion_sender (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .reserve      (completion_reserve),
    .room         (completion_room),
    .push         (cpl_push),
    .push_data    (cpl_record),
    .credit_return(cpl_credit_q),
    .out_valid    (cpl_valid),
    .out_data     (cpl_data),
    .idle         (completion_idle)
  );

  acp_credit_sender #(
    .WIDTH  (SLICE_CRD_BITS),
    .DEPTH  (CREDIT_FIFO_DEPTH),
    .CREDITS(CRD_BUFFER_DEPTH)
  ) u_credit_sender (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .reserve      (credit_reserve),
    .room         (credit_room),
    .push         (crd_push),
    .push_data    (crd_update),
    .credit_return(crd_credit_q),
    .out_valid    (crd_valid),
    .out_data     (crd_data),
    .idle         (credit_idle)
  );

  // command response
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      reg_rsp_valid <= 1'b0;
    end else begin
      reg_rsp_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    reg_rsp_data <= rsp_data;
  end

  // BIST status
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      mbist_fail <= '0;
      mbist_idle <= 1'b0;
    end else begin
      mbist_fail <= {context_bist_fail, link_bist_fail, event_bist_fail};
      mbist_idle <= !evt_valid_q && !event_buffer_valid && bucket_nonempty == '0 && former_idle
                 && !reg_req_valid_q && !command_valid && !pipeline_busy && !reg_rsp_valid
                 && completion_idle && credit_idle;
    end
  end

  assign scan_out = '0;

endmodule
