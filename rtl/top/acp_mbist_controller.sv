module acp_mbist_controller (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  output logic             done,
  output logic [18:0]      result,

  output logic             bist_active,
  output logic             bist_read,
  output logic             bist_write,
  output logic [7:0]       bist_address,
  output logic             bist_value,
  output logic             bist_clear,
  input  logic [2:0]       top_fail,

  output logic             slice_active,
  output logic             slice_read,
  output logic             slice_write,
  output logic [7:0]       slice_address,
  output logic             slice_value,
  output logic             slice_clear,
  input  logic [3:0][3:0]  slice_fail
);

  // slice collars see an operation up to three cycles late and their fail bits come back over two more registers
  localparam int FLUSH_CYCLES = 16;
  localparam int FLUSH_BITS = $clog2(FLUSH_CYCLES);

  typedef enum logic [1:0] {
    MARCH_IDLE,
    MARCH_CLEAR,
    MARCH_RUN,
    MARCH_FLUSH
  } march_state_t;

  march_state_t state_q;
  logic [2:0] element_q;
  logic [7:0] row_q;
  logic second_q;
  logic [FLUSH_BITS-1:0] flush_q;

  logic single;
  logic descending;
  logic operation_read;
  logic operation_write;
  logic operation_value;
  logic last_operation;

  logic active_q;
  logic read_q;
  logic write_q;
  logic [7:0] address_q;
  logic value_q;
  logic clear_q;

  logic slice_active_q;
  logic slice_read_q;
  logic slice_write_q;
  logic [7:0] slice_address_q;
  logic slice_value_q;
  logic slice_clear_q;

  logic [3:0][3:0] slice_fail_q;
  logic done_q;
  logic [18:0] result_q;

  // march c- elements: any(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) any(r0)
  assign single = (element_q == 3'd0) || (element_q == 3'd5);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign last_operation = (element_q == 3'd5) && (row_q == 8'hff);

  always_comb begin
    operation_read = 1'b0;
    operation_write = 1'b0;
    operation_value = 1'b0;
    case (element_q)
      3'd0: begin
        operation_write = 1'b1;
      end
      3'd1, 3'd3: begin
        operation_read = !second_q;
        operation_write = second_q;
        operation_value = second_q;
      end
      3'd2, 3'd4: begin
        operation_read = !second_q;
        operation_write = second_q;
        operation_value = !second_q;
      end
      default: begin
        operation_read = 1'b1;
      end
    endcase
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= MARCH_IDLE;
      element_q <= '0;
      row_q <= '0;
      second_q <= 1'b0;
      flush_q <= '0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (state_q)
        MARCH_IDLE: begin
          if (start) begin
            state_q <= MARCH_CLEAR;
          end
        end
        MARCH_CLEAR: begin
          element_q <= '0;
          row_q <= '0;
          second_q <= 1'b0;
          state_q <= MARCH_RUN;
        end
        MARCH_RUN: begin
          if (single || second_q) begin
            second_q <= 1'b0;
            row_q <= row_q + 1'b1;
            if (row_q == 8'hff) begin
              element_q <= element_q + 1'b1;
            end
            if (last_operation) begin
              flush_q <= '0;
              state_q <= MARCH_FLUSH;
            end
          end else begin
            second_q <= 1'b1;
          end
        end
        MARCH_FLUSH: begin
          flush_q <= flush_q + 1'b1;
          if (flush_q == FLUSH_BITS'(FLUSH_CYCLES - 1)) begin
            done_q <= 1'b1;
            state_q <= MARCH_IDLE;
          end
        end
        default: begin
          state_q <= MARCH_IDLE;
        end
      endcase
    end
  end

  // top collars
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      active_q <= state_q != MARCH_IDLE;
      read_q <= (state_q == MARCH_RUN) && operation_read;
      write_q <= (state_q == MARCH_RUN) && operation_write;
      clear_q <= state_q == MARCH_CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= descending ? ~row_q : row_q;
    value_q <= operation_value;
  end

  // slice copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_active_q <= 1'b0;
      slice_read_q <= 1'b0;
      slice_write_q <= 1'b0;
      slice_clear_q <= 1'b0;
    end else begin
      slice_active_q <= active_q;
      slice_read_q <= read_q;
      slice_write_q <= write_q;
      slice_clear_q <= clear_q;
    end
  end

  always_ff @(posedge clk) begin
    slice_address_q <= address_q;
    slice_value_q <= value_q;
    slice_fail_q <= slice_fail;
  end

  // result
  always_ff @(posedge clk) begin
    if (state_q == MARCH_FLUSH && flush_q == FLUSH_BITS'(FLUSH_CYCLES - 1)) begin
      result_q <= {top_fail, slice_fail_q};
    end
  end

  assign bist_active = active_q;
  assign bist_read = read_q;
  assign bist_write = write_q;
  assign bist_address = address_q;
  assign bist_value = value_q;
  assign bist_clear = clear_q;

  assign slice_active = slice_active_q;
  assign slice_read = slice_read_q;
  assign slice_write = slice_write_q;
  assign slice_address = slice_address_q;
  assign slice_value = slice_value_q;
  assign slice_clear = slice_clear_q;

  assign done = done_q;
  assign result = result_q;

endmodule
