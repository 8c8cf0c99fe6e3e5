module acp
  import acp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         evt_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] evt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         evt_ready,

  output logic         cpl_valid,
  output logic [127:0] cpl_data,
  input  logic         cpl_ready,

  output logic         crd_valid,
  output logic [31:0]  crd_data,
  input  logic         crd_ready,

  input  logic [15:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // resets
  logic clk_sync_rst_n;
  logic core_rst_n;
  logic slice_rst_n;
  logic apb_rst_n;

  // slice ports
  logic [3:0] slice_evt_valid;
  slice_event_t [3:0] slice_evt_data;
  logic [3:0] slice_evt_credit;
  logic [3:0] slice_cpl_valid;
  slice_completion_t [3:0] slice_cpl_data;
  logic [3:0] slice_cpl_credit;
  logic [3:0] slice_crd_valid;
  slice_credit_t [3:0] slice_crd_data;
  logic [3:0] slice_crd_credit;
  logic [3:0] slice_reg_req_valid;
  reg_request_t slice_reg_req_data;
  logic [3:0] slice_reg_req_credit;
  logic [3:0] slice_reg_rsp_valid;
  logic [3:0][127:0] slice_reg_rsp_data;
  logic [3:0][3:0] slice_mbist_fail;
  logic [3:0] slice_mbist_idle;
  logic [3:0] slice_mbist_idle_q;

  // command hand-off
  logic command_request;
  logic [3:0] command_operation;
  logic [QP_BITS-1:0] command_index;
  logic [127:0] command_write_data;
  logic command_acknowledge;
  logic [127:0] command_result;
  logic clk_ready;
  logic clk_busy;

  // merge tables
  logic table_start;
  logic [2:0] table_operation;
  logic [QP_BITS-1:0] table_index;
  logic [63:0] table_write_data;
  logic table_done;
  logic [63:0] table_read_data;
  logic [15:0] drop_count;
  logic [1:0] map_enable;
  logic map_write;
  logic [7:0] map_address;
  logic [63:0] map_write_data;
  logic [1:0][63:0] map_read_data;
  logic cq_enable;
  logic cq_write;
  logic [7:0] cq_address;
  logic [63:0] cq_write_data;
  logic [63:0] cq_read_data;
  logic [15:0] index_read_high;
  logic [15:0] index_read_low;
  logic [PI_BITS-1:0] index_read_data;
  logic index_write;
  logic [CQ_BITS-1:0] index_write_address;
  logic [PI_BITS-1:0] index_write_data;

  // bist
  logic events_hold;
  logic steering_empty;
  logic merge_empty;
  logic bist_start;
  logic bist_done;
  logic [18:0] bist_result;
  logic bist_active;
  logic bist_read;
  logic bist_write;
  logic [7:0] bist_address;
  logic bist_value;
  logic bist_clear;
  logic [2:0] top_fail;
  logic slice_bist_active;
  logic slice_bist_read;
  logic slice_bist_write;
  logic [7:0] slice_bist_address;
  logic slice_bist_value;
  logic slice_bist_clear;

  acp_reset_control u_reset_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .clk_sync_rst_n(clk_sync_rst_n),
    .core_rst_n    (core_rst_n),
    .slice_rst_n   (slice_rst_n),
    .apb_rst_n     (apb_rst_n)
  );

  // the ports take the unstretched synchronizer output, so they go quiet as soon as rst_n is asserted
  acp_event_steering u_event_steering (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .port_enable     (clk_sync_rst_n),
    .hold            (events_hold),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data[127:EVT_INFO_LO]),
    .evt_ready       (evt_ready),
    .slice_evt_valid (slice_evt_valid),
    .slice_evt_data  (slice_evt_data),
    .slice_evt_credit(slice_evt_credit),
    .empty           (steering_empty)
  );

  // completions
  acp_completion_merge u_completion_merge (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .port_enable        (clk_sync_rst_n),
    .slice_cpl_valid    (slice_cpl_valid),
    .slice_cpl_data     (slice_cpl_data),
    .slice_cpl_credit   (slice_cpl_credit),
    .cpl_valid          (cpl_valid),
    .cpl_data           (cpl_data),
    .cpl_ready          (cpl_ready),
    .table_start        (table_start),
    .table_operation    (table_operation),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .drop_count         (drop_count),
    .empty              (merge_empty),
    .map_enable         (map_enable),
    .map_write          (map_write),
    .map_address        (map_address),
    .map_write_data     (map_write_data),
    .map_read_data      (map_read_data),
    .cq_enable          (cq_enable),
    .cq_write           (cq_write),
    .cq_address         (cq_address),
    .cq_write_data      (cq_write_data),
    .cq_read_data       (cq_read_data),
    .index_read_high    (index_read_high),
    .index_read_low     (index_read_low),
    .index_read_data    (index_read_data),
    .index_write        (index_write),
    .index_write_address(index_write_address),
    .index_write_data   (index_write_data)
  );

  acp_sram_256x64 u_map_bank0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .enable      (map_enable[0]),
    .write       (map_write),
    .address     (map_address),
    .write_data  (map_write_data),
    .read_data   (map_read_data[0]),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_address(bist_address),
    .bist_value  (bist_value),
    .bist_clear  (bist_clear),
    .bist_fail   (top_fail[0])
  );

  acp_sram_256x64 u_map_bank1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .enable      (map_enable[1]),
    .write       (map_write),
    .address     (map_address),
    .write_data  (map_write_data),
    .read_data   (map_read_data[1]),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_address(bist_address),
    .bist_value  (bist_value),
    .bist_clear  (bist_clear),
    .bist_fail   (top_fail[1])
  );

  acp_sram_256x64 u_cq_context (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .enable      (cq_enable),
    .write       (cq_write),
    .address     (cq_address),
    .write_data  (cq_write_data),
    .read_data   (cq_read_data),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_address(bist_address),
    .bist_value  (bist_value),
    .bist_clear  (bist_clear),
    .bist_fail   (top_fail[2])
  );

  acp_producer_index_file u_producer_index (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .read_select_high(index_read_high),
    .read_select_low (index_read_low),
    .read_data       (index_read_data),
    .write           (index_write),
    .write_address   (index_write_address),
    .write_data      (index_write_data)
  );

  // credits
  acp_credit_merge u_credit_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .port_enable     (clk_sync_rst_n),
    .slice_crd_valid (slice_crd_valid),
    .slice_crd_data  (slice_crd_data),
    .slice_crd_credit(slice_crd_credit),
    .crd_valid       (crd_valid),
    .crd_data        (crd_data),
    .crd_ready       (crd_ready)
  );

  // registers and commands
  acp_apb_slave u_apb_slave (
    .pclk               (pclk),
    .rst_n              (apb_rst_n),
    .test_mode          (test_mode),
    .apb_addr           (apb_addr),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .command_request    (command_request),
    .command_operation  (command_operation),
    .command_index      (command_index),
    .command_write_data (command_write_data),
    .command_acknowledge(command_acknowledge),
    .command_result     (command_result),
    .clk_ready          (clk_ready),
    .clk_busy           (clk_busy)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_mbist_idle_q <= '0;
    end else begin
      slice_mbist_idle_q <= slice_mbist_idle;
    end
  end

  acp_command_engine u_command_engine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .command_request    (command_request),
    .command_operation  (command_operation),
    .command_index      (command_index),
    .command_write_data (command_write_data),
    .command_acknowledge(command_acknowledge),
    .command_result     (command_result),
    .clk_ready          (clk_ready),
    .clk_busy           (clk_busy),
    .reg_req_valid      (slice_reg_req_valid),
    .reg_req_data       (slice_reg_req_data),
    .reg_req_credit     (slice_reg_req_credit),
    .reg_rsp_valid      (slice_reg_rsp_valid),
    .reg_rsp_data       (slice_reg_rsp_data),
    .table_start        (table_start),
    .table_operation    (table_operation),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .drop_count         (drop_count),
    .events_hold        (events_hold),
    .steering_empty     (steering_empty),
    .merge_empty        (merge_empty),
    .slice_idle         (slice_mbist_idle_q),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_result        (bist_result)
  );

  acp_mbist_controller u_mbist_controller (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (bist_start),
    .done         (bist_done),
    .result       (bist_result),
    .bist_active  (bist_active),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .top_fail     (top_fail),
    .slice_active (slice_bist_active),
    .slice_read   (slice_bist_read),
    .slice_write  (slice_bist_write),
    .slice_address(slice_bist_address),
    .slice_value  (slice_bist_value),
    .slice_clear  (slice_bist_clear),
    .slice_fail   (slice_mbist_fail)
  );

  // slices
  acp_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .evt_valid     (slice_evt_valid[0]),
    .evt_data      (slice_evt_data[0]),
    .evt_credit    (slice_evt_credit[0]),
    .cpl_valid     (slice_cpl_valid[0]),
    .cpl_data      (slice_cpl_data[0]),
    .cpl_credit    (slice_cpl_credit[0]),
    .crd_valid     (slice_crd_valid[0]),
    .crd_data      (slice_crd_data[0]),
    .crd_credit    (slice_crd_credit[0]),
    .reg_req_valid (slice_reg_req_valid[0]),
    .reg_req_data  (slice_reg_req_data),
    .reg_req_credit(slice_reg_req_credit[0]),
    .reg_rsp_valid (slice_reg_rsp_valid[0]),
    .reg_rsp_data  (slice_reg_rsp_data[0]),
    .mbist_active  (slice_bist_active),
    .mbist_read    (slice_bist_read),
    .mbist_write   (slice_bist_write),
    .mbist_address (slice_bist_address),
    .mbist_value   (slice_bist_value),
    .mbist_clear   (slice_bist_clear),
    .mbist_fail    (slice_mbist_fail[0]),
    .mbist_idle    (slice_mbist_idle[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  acp_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .evt_valid     (slice_evt_valid[1]),
    .evt_data      (slice_evt_data[1]),
    .evt_credit    (slice_evt_credit[1]),
    .cpl_valid     (slice_cpl_valid[1]),
    .cpl_data      (slice_cpl_data[1]),
    .cpl_credit    (slice_cpl_credit[1]),
    .crd_valid     (slice_crd_valid[1]),
    .crd_data      (slice_crd_data[1]),
    .crd_credit    (slice_crd_credit[1]),
    .reg_req_valid (slice_reg_req_valid[1]),
    .reg_req_data  (slice_reg_req_data),
    .reg_req_credit(slice_reg_req_credit[1]),
    .reg_rsp_valid (slice_reg_rsp_valid[1]),
    .reg_rsp_data  (slice_reg_rsp_data[1]),
    .mbist_active  (slice_bist_active),
    .mbist_read    (slice_bist_read),
    .mbist_write   (slice_bist_write),
    .mbist_address (slice_bist_address),
    .mbist_value   (slice_bist_value),
    .mbist_clear   (slice_bist_clear),
    .mbist_fail    (slice_mbist_fail[1]),
    .mbist_idle    (slice_mbist_idle[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  acp_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .evt_valid     (slice_evt_valid[2]),
    .evt_data      (slice_evt_data[2]),
    .evt_credit    (slice_evt_credit[2]),
    .cpl_valid     (slice_cpl_valid[2]),
    .cpl_data      (slice_cpl_data[2]),
    .cpl_credit    (slice_cpl_credit[2]),
    .crd_valid     (slice_crd_valid[2]),
    .crd_data      (slice_crd_data[2]),
    .crd_credit    (slice_crd_credit[2]),
    .reg_req_valid (slice_reg_req_valid[2]),
    .reg_req_data  (slice_reg_req_data),
    .reg_req_credit(slice_reg_req_credit[2]),
    .reg_rsp_valid (slice_reg_rsp_valid[2]),
    .reg_rsp_data  (slice_reg_rsp_data[2]),
    .mbist_active  (slice_bist_active),
    .mbist_read    (slice_bist_read),
    .mbist_write   (slice_bist_write),
    .mbist_address (slice_bist_address),
    .mbist_value   (slice_bist_value),
    .mbist_clear   (slice_bist_clear),
    .mbist_fail    (slice_mbist_fail[2]),
    .mbist_idle    (slice_mbist_idle[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  acp_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .evt_valid     (slice_evt_valid[3]),
    .evt_data      (slice_evt_data[3]),
    .evt_credit    (slice_evt_credit[3]),
    .cpl_valid     (slice_cpl_valid[3]),
    .cpl_data      (slice_cpl_data[3]),
    .cpl_credit    (slice_cpl_credit[3]),
    .crd_valid     (slice_crd_valid[3]),
    .crd_data      (slice_crd_data[3]),
    .crd_credit    (slice_crd_credit[3]),
    .reg_req_valid (slice_reg_req_valid[3]),
    .reg_req_data  (slice_reg_req_data),
    .reg_req_credit(slice_reg_req_credit[3]),
    .reg_rsp_valid (slice_reg_rsp_valid[3]),
    .reg_rsp_data  (slice_reg_rsp_data[3]),
    .mbist_active  (slice_bist_active),
    .mbist_read    (slice_bist_read),
    .mbist_write   (slice_bist_write),
    .mbist_address (slice_bist_address),
    .mbist_value   (slice_bist_value),
    .mbist_clear   (slice_bist_clear),
    .mbist_fail    (slice_mbist_fail[3]),
    .mbist_idle    (slice_mbist_idle[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[19:16] = 4'b0;

endmodule
