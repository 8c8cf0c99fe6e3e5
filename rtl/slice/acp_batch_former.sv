module acp_batch_former
  import acp_pkg::*;
#(
  localparam int QP_HIGH_BITS = QP_INDEX_BITS - BUCKET_BITS
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      read_slot,

  // bucket table, read slot
  output logic [BUCKETS-1:0]                        batch_select,
  input  logic                                      batch_nonempty,
  input  logic [QP_HIGH_BITS-1:0]                   batch_head_qp_high,
  input  logic                                      pick_valid,
  input  logic [BUCKETS-1:0]                        pick_select,
  output logic                                      read_continue,
  output logic                                      read_start,

  // event read in the previous read slot, write slot
  input  slice_event_t                              read_event,
  output logic                                      read_pending,

  // room in the completion and credit FIFOs
  input  logic                                      completion_room,
  input  logic                                      credit_room,
  output logic                                      completion_reserve,
  output logic                                      credit_reserve,

  // context command at the head of the request buffer
  input  logic                                      command_valid,
  input  reg_request_t                              command,
  output logic                                      command_pop,

  // context pipeline
  output logic                                      issue_valid,
  output logic [QP_INDEX_BITS-1:0]                  issue_qp_index,
  output logic                                      issue_command,
  output logic                                      issue_command_write,
  output logic [127:0]                              issue_command_data,
  output logic [BATCH_EVENTS-1:0]                   issue_event_valid,
  output logic [BATCH_EVENTS-1:0][1:0]              issue_kind,
  output logic [BATCH_EVENTS-1:0][PSN_BITS-1:0]     issue_psn,
  output logic [11:0]                               issue_credit_sum,
  output logic                                      issue_record_valid,
  output slice_completion_t                         issue_record,

  output logic                                      idle
);

  // batch being collected
  logic                                  batch_valid;
  logic [BUCKET_BITS-1:0]                batch_bucket;
  logic [BATCH_COUNT_BITS-1:0]           batch_count;
  logic                                  batch_final;
  logic [QP_HIGH_BITS-1:0]               batch_qp_high;
  logic [QP_INDEX_BITS-1:0]              batch_qp;
  logic [BATCH_EVENTS-1:0]               batch_event_valid;
  logic [BATCH_EVENTS-1:0][1:0]          batch_kind;
  logic [BATCH_EVENTS-1:0][PSN_BITS-1:0] batch_psn;
  logic [11:0]                           batch_credit_sum;
  logic                                  batch_credit_nonzero;
  logic                                  batch_record_valid;
  slice_completion_t                     batch_record;

  // read slot decision
  logic                     batch_open;
  logic                     batch_clear;
  logic                     batch_room;
  logic                     batch_go;
  logic                     command_clear;
  logic                     command_go;

  // decided in the read slot, acted on in the write slot
  logic                     issue_batch_q;
  logic                     issue_command_q;
  logic                     read_fresh_q;
  logic                     last_issue_valid;
  logic [QP_INDEX_BITS-1:0] last_issue_qp;

  // arriving event
  logic                        event_final;
  logic [BATCH_COUNT_BITS-1:0] position;
  logic [BATCH_COUNT_BITS-1:0] count_next;
  slice_completion_t           event_record;

  assign batch_qp = {batch_qp_high, batch_bucket};

  // The batch stays open while its bucket's head is the same queue pair. A batch that
  // would end may still be waiting to issue, so events of its queue pair filed meanwhile join it.
  assign batch_open = batch_valid && !batch_final && batch_nonempty && batch_head_qp_high == batch_qp_high;

  // issue rule: not the queue pair of the previous slot, and room for the records
  assign batch_clear = !last_issue_valid || last_issue_qp != batch_qp;
  assign command_clear = !last_issue_valid || last_issue_qp != command.qp_index;
  assign batch_room = (!batch_record_valid || completion_room) && (!batch_credit_nonzero || credit_room);

  assign command_go = read_slot && command_valid && command_clear;
  assign batch_go = read_slot && batch_valid && !batch_open && batch_clear && batch_room && !command_go;

  // event reads
  assign read_continue = read_slot && batch_open;
  assign read_start = read_slot && !batch_open && (!batch_valid || batch_go) && pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_batch_q <= 1'b0;
      issue_command_q <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      issue_batch_q <= batch_go;
      issue_command_q <= command_go;
      read_pending <= read_continue || read_start;
    end
  end

  always_ff @(posedge clk) begin
    read_fresh_q <= read_start;
  end

  // collect, write slot
  assign event_final = read_event.kind == KIND_CPL || read_event.kind == KIND_NAK;
  assign position = read_fresh_q ? '0 : batch_count;
  assign count_next = position + 1'b1;

  assign event_record.nak = read_event.kind == KIND_NAK;
  assign event_record.syndrome = read_event.syndrome;
  assign event_record.qp_index = read_event.qp_index;
  assign event_record.psn = read_event.psn;
  assign event_record.wr_id = read_event.wr_id;
  assign event_record.info = read_event.info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_valid <= 1'b0;
    end else if (read_pending) begin
      batch_valid <= 1'b1;
    end else if (issue_batch_q) begin
      batch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      batch_count <= count_next;
      batch_final <= event_final || count_next == BATCH_COUNT_BITS'(BATCH_EVENTS);
      batch_credit_sum <= (read_fresh_q ? 12'd0 : batch_credit_sum) + 12'(read_event.credit);
      batch_credit_nonzero <= (!read_fresh_q && batch_credit_nonzero) || read_event.credit != '0;
      batch_record_valid <= event_final;

      for (int i = 0; i < BATCH_EVENTS; i++) begin
        batch_event_valid[i] <= position == BATCH_COUNT_BITS'(i) || (!read_fresh_q && batch_event_valid[i]);
        if (position == BATCH_COUNT_BITS'(i)) begin
          batch_kind[i] <= read_event.kind;
          batch_psn[i] <= read_event.psn;
        end
      end

      // the pick still holds the bucket that started this read, as it reloads at the end of the write slot
      if (read_fresh_q) begin
        batch_bucket <= read_event.qp_index[BUCKET_BITS-1:0];
        batch_qp_high <= read_event.qp_index[QP_INDEX_BITS-1:BUCKET_BITS];
        batch_select <= pick_select;
      end

      if (event_final) begin
        batch_record <= event_record;
      end
    end
  end

  // issue, write slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_issue_valid <= 1'b0;
    end else if (!read_slot) begin
      last_issue_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_slot) begin
      last_issue_qp <= issue_qp_index;
    end
  end

  assign issue_valid = issue_batch_q || issue_command_q;
  assign issue_qp_index = issue_command_q ? command.qp_index : batch_qp;
  assign issue_command = issue_command_q;
  assign issue_command_write = command.write;
  assign issue_command_data = command.data;
  assign issue_event_valid = issue_batch_q ? batch_event_valid : '0;
  assign issue_kind = batch_kind;
  assign issue_psn = batch_psn;
  assign issue_credit_sum = issue_batch_q ? batch_credit_sum : '0;
  assign issue_record_valid = issue_batch_q && batch_record_valid;
  assign issue_record = batch_record;

  assign command_pop = issue_command_q;
  assign completion_reserve = issue_batch_q && batch_record_valid;
  assign credit_reserve = issue_batch_q && batch_credit_nonzero;

  assign idle = !batch_valid && !read_pending && !issue_command_q;

endmodule
