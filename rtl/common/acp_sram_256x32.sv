module acp_sram_256x32 (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [32-1:0] write_data,
  output logic [32-1:0] read_data,

  input  logic         bist_active,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_value,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [32-1:0] ram_write_data;

  acp_mbist_collar #(
    .WIDTH(32)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .func_enable    (enable),
    .func_write     (write),
    .func_address   (address),
    .func_write_data(write_data),
    .bist_active    (bist_active),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_value     (bist_value),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_address    (ram_address),
    .ram_write_data (ram_write_data),
    .ram_read_data  (read_data)
  );

  fakeram7_256x32 u_ram (
    .clk    (clk),
    .ce_in  (ram_enable),
    .we_in  (ram_write),
    .addr_in(ram_address),
    .wd_in  (ram_write_data),
    .rd_out (read_data)
  );

endmodule
