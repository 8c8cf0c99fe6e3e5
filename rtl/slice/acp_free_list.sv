module acp_free_list
  import acp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 read_slot,

  // write slot: the offered slot is taken
  input  logic                 allocate,
  output logic                 allocate_valid,
  output logic [SLOT_BITS-1:0] allocate_slot,

  // write slot: the slot read in the previous read slot comes back
  input  logic                 free_valid,
  input  logic [SLOT_BITS-1:0] free_slot
);

  logic [SLOTS-1:0]     available;
  logic                 lowest_found;
  logic [SLOT_BITS-1:0] lowest_slot;

  // one bit per slot, all slots free after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= '1;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (allocate && allocate_slot == SLOT_BITS'(i)) begin
          available[i] <= 1'b0;
        end else if (free_valid && free_slot == SLOT_BITS'(i)) begin
          available[i] <= 1'b1;
        end
      end
    end
  end

  acp_lowest_set #(
    .WIDTH(SLOTS)
  ) u_lowest (
    .request(available),
    .found  (lowest_found),
    .index  (lowest_slot)
  );

  // offer registered in the read slot, while the bitmap is steady
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_valid <= 1'b0;
    end else if (read_slot) begin
      allocate_valid <= lowest_found;
    end
  end

  always_ff @(posedge clk) begin
    if (read_slot) begin
      allocate_slot <= lowest_slot;
    end
  end

endmodule
