module acp_mbist_collar #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,

  // functional side
  input  logic             func_enable,
  input  logic             func_write,
  input  logic [7:0]       func_address,
  input  logic [WIDTH-1:0] func_write_data,

  // controller side
  input  logic             bist_active,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic             bist_value,
  input  logic             bist_clear,
  output logic             bist_fail,

  // macro side
  output logic             ram_enable,
  output logic             ram_write,
  output logic [7:0]       ram_address,
  output logic [WIDTH-1:0] ram_write_data,
  input  logic [WIDTH-1:0] ram_read_data
);

  logic compare_q;
  logic expect_q;
  logic mismatch;

  // input select
  assign ram_enable = bist_active ? (bist_read | bist_write) : func_enable;
  assign ram_write = bist_active ? bist_write : func_write;
  assign ram_address = bist_active ? bist_address : func_address;
  assign ram_write_data = bist_active ? {WIDTH{bist_value}} : func_write_data;

  // read compare, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= bist_active & bist_read;
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= bist_value;
  end

  assign mismatch = ram_read_data != {WIDTH{expect_q}};

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_q && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
