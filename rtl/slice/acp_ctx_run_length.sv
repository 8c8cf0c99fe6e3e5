module acp_ctx_run_length
  import acp_pkg::*;
(
  input  logic [WINDOW_BITS-1:0]        window,
  output logic [$clog2(WINDOW_BITS):0] run
);

  localparam int LEVELS = $clog2(WINDOW_BITS);
  localparam int RUN_BITS = LEVELS + 1;

  // Built as a tree of blocks to keep one mux per level, because a priority
  // loop synthesizes to a much longer chain. A block of 2**level bits is all
  // ones exactly when bit level of its run is set.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [RUN_BITS-1:0] count [WINDOW_BITS >> level];

    for (genvar node = 0; node < (WINDOW_BITS >> level); node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign count[node] = RUN_BITS'(window[node]);
      end else begin : g_pair
        assign count[node] = g_level[level - 1].count[2 * node][level - 1]
                           ? g_level[level - 1].count[2 * node + 1] + RUN_BITS'(1 << (level - 1))
                           : g_level[level - 1].count[2 * node];
      end
    end
  end

  assign run = g_level[LEVELS].count[0];

endmodule
