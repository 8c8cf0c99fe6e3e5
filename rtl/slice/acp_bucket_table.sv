module acp_bucket_table
  import acp_pkg::*;
#(
  localparam int QP_HIGH_BITS = QP_INDEX_BITS - BUCKET_BITS
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // write slot: append of an accepted event
  input  logic                    file_valid,
  input  logic [BUCKET_BITS-1:0]  file_bucket,
  input  logic [QP_HIGH_BITS-1:0] file_qp_high,
  input  logic [SLOT_BITS-1:0]    file_slot,
  output logic                    link_write,
  output logic [SLOT_BITS-1:0]    link_write_address,

  // write slot: link entry of the event read in the previous read slot
  input  logic                    link_valid,
  input  logic [SLOT_BITS-1:0]    link_next_slot,
  input  logic [QP_HIGH_BITS-1:0] link_next_qp_high,

  // read slot: the open batch's bucket and the arbiter's pick, one-hot
  input  logic [BUCKETS-1:0]      batch_select,
  output logic                    batch_nonempty,
  output logic [QP_HIGH_BITS-1:0] batch_head_qp_high,
  input  logic [BUCKETS-1:0]      pick_select,

  // read slot: read of a bucket's head, from one of the two
  input  logic                    read_continue,
  input  logic                    read_start,
  output logic [SLOT_BITS-1:0]    read_address,

  output logic [BUCKETS-1:0]      nonempty
);

  logic [BUCKETS-1:0][SLOT_BITS-1:0]    head;
  logic [BUCKETS-1:0][QP_HIGH_BITS-1:0] head_qp_high;
  logic [BUCKETS-1:0][SLOT_BITS-1:0]    tail;

  logic [BUCKETS-1:0]                   single;

  logic [SLOT_BITS-1:0] batch_head;
  logic                 batch_single;
  logic [SLOT_BITS-1:0] pick_head;
  logic                 pick_single;
  logic                 read_last;
  logic                 file_nonempty;
  logic                 link_single;
  logic [BUCKETS-1:0]   read_select;
  logic [BUCKETS-1:0]   link_select;
  logic [SLOT_BITS-1:0] link_tail;
  logic [BUCKETS-1:0]   file_select;
  logic [BUCKETS-1:0]   file_head;
  logic [BUCKETS-1:0]   link_head;

  // read side lookups, and-or on one-hot selects
  always_comb begin
    batch_head = '0;
    batch_nonempty = 1'b0;
    batch_head_qp_high = '0;
    batch_single = 1'b0;
    pick_head = '0;
    pick_single = 1'b0;
    for (int b = 0; b < BUCKETS; b++) begin
      batch_head = batch_head | (head[b] & {SLOT_BITS{batch_select[b]}});
      batch_nonempty = batch_nonempty | (nonempty[b] & batch_select[b]);
      batch_head_qp_high = batch_head_qp_high | (head_qp_high[b] & {QP_HIGH_BITS{batch_select[b]}});
      batch_single = batch_single | (single[b] & batch_select[b]);
      pick_head = pick_head | (head[b] & {SLOT_BITS{pick_select[b]}});
      pick_single = pick_single | (single[b] & pick_select[b]);
    end
  end

  // both lookups run in parallel to keep the late select off the and-or trees
  assign read_address = read_continue ? batch_head : pick_head;
  assign read_last = read_continue ? batch_single : pick_single;

  // filing side lookups
  assign file_nonempty = nonempty[file_bucket];
  assign link_write = file_valid && file_nonempty;
  assign link_write_address = tail[file_bucket];

  // entry selects
  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      read_select[b] = (read_continue && batch_select[b]) || (read_start && pick_select[b]);
      file_select[b] = file_valid && file_bucket == BUCKET_BITS'(b);
      file_head[b] = file_select[b] && !file_nonempty;
      link_head[b] = link_valid && link_select[b];
    end
  end

  // bucket read in the read slot, for its link entry in the write slot
  always_ff @(posedge clk) begin
    link_select <= read_select;
  end

  // a bucket empties when its last event is read and fills in the write slot after
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty <= '0;
    end else begin
      for (int b = 0; b < BUCKETS; b++) begin
        if (read_select[b]) begin
          nonempty[b] <= !read_last;
        end else if (file_select[b]) begin
          nonempty[b] <= 1'b1;
        end
      end
    end
  end

  // single marks a bucket with one event left and takes the place of an event count. It is set
  // in the write slot, from the filing or from the link entry's next slot against the tail, so
  // the read slot looks up one bit. After the last read it is undefined until the next filing.
  always_comb begin
    link_tail = '0;
    for (int b = 0; b < BUCKETS; b++) begin
      link_tail = link_tail | (tail[b] & {SLOT_BITS{link_select[b]}});
    end
  end

  assign link_single = link_next_slot == link_tail;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (file_select[b]) begin
        single[b] <= !file_nonempty;
      end else if (link_head[b]) begin
        single[b] <= link_single;
      end
    end
  end

  // The filed event wins over the link entry. When the read emptied the bucket, the link entry
  // is stale and the filed event becomes the new head. A stale head in an empty bucket is never read.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (file_head[b]) begin
        head[b] <= file_slot;
        head_qp_high[b] <= file_qp_high;
      end else if (link_head[b]) begin
        head[b] <= link_next_slot;
        head_qp_high[b] <= link_next_qp_high;
      end

      if (file_select[b]) begin
        tail[b] <= file_slot;
      end
    end
  end

endmodule
