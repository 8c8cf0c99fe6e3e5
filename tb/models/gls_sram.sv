`timescale 1ns/1ps

package sram_fault;
  bit stuck_on = 1'b1;
endpackage

module gls_sram #(
  parameter int BITS = 64
) (
  output logic [BITS-1:0] rd_out,
  input  logic [7:0]      addr_in,
  input  logic            we_in,
  input  logic [BITS-1:0] wd_in,
  input  logic            clk,
  input  logic            ce_in
);

  logic [BITS-1:0] memory [0:255];
  logic [BITS-1:0] stuck_mask;
  string path;
  string raw;
  string name;
  int bit_index;
  bit spoiled = 1'b0;

  // fault injection: +sram_stuck=NAME +sram_stuck_bit=N holds bit N at 1 in every
  // instance whose path contains NAME, escapes and blanks removed. A bench
  // removes the fault at run time by clearing sram_fault::stuck_on.
  initial begin
    stuck_mask = '0;
    $sformat(raw, "%m");
    path = "";
    for (int i = 0; i < raw.len(); i++) begin
      if (raw[i] != "\\" && raw[i] != " ") path = {path, raw.substr(i, i)};
    end
    if ($value$plusargs("sram_stuck=%s", name) && $value$plusargs("sram_stuck_bit=%d", bit_index)) begin
      for (int i = 0; i + name.len() <= path.len(); i++) begin
        if (path.substr(i, i + name.len() - 1) == name) stuck_mask[bit_index] = 1'b1;
      end
      if (stuck_mask != '0) $display("sram model: %s bit %0d stuck at 1", path, bit_index);
    end
  end

  // Read data changes 50 ps after the edge, so that in a zero-delay netlist no
  // register on a later branch of the clock tree takes the new word. A write
  // that may happen at an unknown row spoils every row, and a read at an
  // unknown row gives unknown data only.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= #0.05 'x;
    end else if (we_in === 1'b0) begin
      rd_out <= #0.05 (ce_in === 1'b1 && !$isunknown(addr_in)) ? memory[addr_in] : 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in | (sram_fault::stuck_on ? stuck_mask : '0);
      rd_out <= #0.05 memory[addr_in];
    end else begin
      if (!spoiled) $display("sram model: %s written with ce %b, we %b, address %h at %0.3f ns", path, ce_in, we_in, addr_in, $realtime);
      spoiled = 1'b1;
      for (int row = 0; row < 256; row++) memory[row] <= 'x;
      rd_out <= #0.05 'x;
    end
  end

endmodule
