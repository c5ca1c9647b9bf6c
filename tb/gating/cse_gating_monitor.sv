// Clock-gate monitor of a tile, bound into cse_tile for the gating run
module cse_gating_monitor
  import cse_pkg::*;
(
  input logic        core_clk,
  input logic        core_rst_n,
  input logic [2:0]  tile_id,
  input logic        bc_fld_valid,
  input logic [2:0]  bc_fld_idx,
  input logic [23:0] bc_replica,
  input logic        bc_start,
  input logic        cfg_valid,
  input logic [2:0]  cfg_tile,
  input logic        cand_valid,
  input logic [63:0] cand_data,
  input logic        cand_ready
);

  localparam real SAMPLE_DELAY_NS = 0.05;
  localparam int FIFO_DEPTH = 8;
  localparam int IDLE_AFTER = 3;
  // A lane takes one tap an edge. An enabled root's 256 taps pass through the
  // sum stage and then the accumulator, so its gate passes 257 edges a pass.
  localparam int LANE_EDGES = 2 * TAPS;
  localparam int ROOT_EDGES = 2 * (TAPS + 1);

  // Gated clock levels just after the edge
  logic                        entry_now;
  logic                        energy_now;
  logic [LANES-1:0]            lane_now;
  logic [LANES-1:0]            half_now;
  logic [LANES-1:0]            bank_now;
  logic [LANES-1:0][ROOTS-1:0] root_now;
  logic [FIFO_DEPTH-1:0]       fifo_now;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_probe
    assign lane_now[lane] = g_lane[lane].u_lane.lane_clk;
    assign half_now[lane] = g_lane[lane].u_lane.half_clk;
    assign bank_now[lane] = g_lane[lane].u_lane.bank_clk;
    for (genvar root = 0; root < ROOTS; root++) begin : g_root_probe
      assign root_now[lane][root] = g_lane[lane].u_lane.mac_clk[root];
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo_probe
    assign fifo_now[entry] = u_fifo.g_entry[entry].entry_clk;
  end

  assign entry_now = u_entry_gate.gated_clk;
  assign energy_now = u_energy.energy_clk;

  // Port state
  longint          edge_count;
  longint          last_busy;
  longint          reset_end;
  bit              reset_low;
  bit              reset_before;
  int              blocks_open;
  bit              counting;
  bit              walk_allowed;
  int              pass_starts;
  logic [ROOTS-1:0] block_roots;
  int              outstanding;
  int              beats_since_reset;
  int              fifo_edges [FIFO_DEPTH];
  int              lane_edges [LANES];
  int              half_edges [LANES];
  int              bank_edges [LANES];
  int              root_edges [LANES][ROOTS];
  int              blocks_checked;
  int              failures;

  initial begin
    edge_count = 0;
    last_busy = 0;
    reset_end = 0;
    reset_low = 1'b1;
    reset_before = 1'b1;
    blocks_open = 0;
    counting = 1'b0;
    walk_allowed = 1'b0;
    pass_starts = 0;
    block_roots = '0;
    outstanding = 0;
    beats_since_reset = 0;
    blocks_checked = 0;
    failures = 0;
    clear_block();
    foreach (fifo_edges[entry]) begin
      fifo_edges[entry] = 0;
    end
  end

  task automatic clear_block();
    foreach (lane_edges[lane]) begin
      lane_edges[lane] = 0;
      half_edges[lane] = 0;
      bank_edges[lane] = 0;
      foreach (root_edges[lane][root]) begin
        root_edges[lane][root] = 0;
      end
    end
  endtask

  task automatic gate_fail(input string message);
    failures++;
    $display("GATING FAIL %s (tile %0d, edge %0d, %0.3f ns)", message, tile_id, edge_count, $realtime);
    $finish;
  endtask

  // Edge counts of one block: lanes, half registers at tap 127 of each pass,
  // the hand-off bank at the end of pass 0, and the roots by the block's mask
  task automatic check_block();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_edges[lane] != LANE_EDGES) begin
        gate_fail($sformatf("lane %0d gate passed %0d edges in a block, %0d expected", lane, lane_edges[lane],
                            LANE_EDGES));
      end
      if (half_edges[lane] != 2) begin
        gate_fail($sformatf("lane %0d half gate passed %0d edges in a block, 2 expected", lane, half_edges[lane]));
      end
      if (bank_edges[lane] != 1) begin
        gate_fail($sformatf("lane %0d bank gate passed %0d edges in a block, 1 expected", lane, bank_edges[lane]));
      end
      for (int root = 0; root < ROOTS; root++) begin
        if (root_edges[lane][root] != (block_roots[root] ? ROOT_EDGES : 0)) begin
          gate_fail($sformatf("lane %0d root %0d gate passed %0d edges in a block with root mask %b, %0d expected",
                              lane, root, root_edges[lane][root], block_roots,
                              block_roots[root] ? ROOT_EDGES : 0));
        end
      end
    end
    blocks_checked++;
  endtask

  // Gated clocks are sampled just after each edge of the core clock
  always @(posedge core_clk) begin : monitor
    bit busy;
    bit end_beat;
    #(SAMPLE_DELAY_NS);
    edge_count++;

    // Reset at the pin: the tile registers it once, so its entry gate must open
    // from the second edge on, and its reset ends two edges after the pin rises.
    reset_before = reset_low;
    reset_low = core_rst_n !== 1'b1;
    if (reset_low && reset_before && !entry_now && edge_count > 2) begin
      gate_fail("the entry gate held back an edge while the tile was in reset");
    end
    // A block whose end-of-block beat has come is judged before the reset drops it
    if (reset_low && !reset_before && counting && blocks_open == 0) begin
      check_block();
    end
    if (reset_low) begin
      reset_end = edge_count + 2;
      blocks_open = 0;
      counting = 1'b0;
      walk_allowed = 1'b0;
      outstanding = 0;
      beats_since_reset = 0;
      foreach (fifo_edges[entry]) begin
        fifo_edges[entry] = 0;
      end
    end

    // A write to this tile opens the entry gate within two edges
    if (cfg_valid && cfg_tile == tile_id && !reset_low) begin
      fork
        begin
          bit seen;
          seen = 1'b0;
          repeat (2) begin
            @(posedge core_clk);
            #(SAMPLE_DELAY_NS);
            seen |= entry_now;
          end
          if (!seen && core_rst_n === 1'b1) begin
            gate_fail("the entry gate stayed shut for a cfg_ write to the tile");
          end
        end
      join_none
    end

    // A block's pass edges are all in before the next block's field 0, and a
    // reset drops the counts of the block that it cuts
    if (!reset_low && bc_fld_valid && bc_fld_idx == 3'd0) begin
      if (counting) begin
        check_block();
      end
      clear_block();
      counting = 1'b1;
      blocks_open++;
      walk_allowed = 1'b0;
      pass_starts = 0;
    end
    if (!reset_low && bc_fld_valid && bc_fld_idx == 3'd2) begin
      block_roots = bc_replica[10:8];
    end
    if (!reset_low && bc_start) begin
      pass_starts++;
    end
    if (pass_starts == 2 && blocks_open > 0) begin
      // The last lane ends pass 1 PASS_BEATS beats after its start
      fork
        begin
          repeat (PASS_BEATS - 1) begin
            @(posedge core_clk);
          end
          walk_allowed = blocks_open > 0;
        end
      join_none
      pass_starts = 3;
    end

    // Beats and credits
    end_beat = 1'b0;
    if (!reset_low && cand_valid === 1'b1) begin
      outstanding++;
      beats_since_reset++;
      end_beat = cand_data[63:62] == 2'b10;
    end
    if (!reset_low && cand_ready === 1'b1) begin
      outstanding--;
    end

    // Edge counts of the block in flight
    for (int lane = 0; lane < LANES; lane++) begin
      lane_edges[lane] += int'(lane_now[lane]);
      half_edges[lane] += int'(half_now[lane]);
      bank_edges[lane] += int'(bank_now[lane]);
      for (int root = 0; root < ROOTS; root++) begin
        root_edges[lane][root] += int'(root_now[lane][root]);
      end
    end
    if (edge_count > reset_end) begin
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        fifo_edges[entry] += int'(fifo_now[entry]);
      end
    end
    // Energy gate shut until pass 1 has ended, and again once the tile is idle
    if (energy_now && edge_count > reset_end && !walk_allowed) begin
      gate_fail(blocks_open > 0 ? "the energy gate passed an edge before pass 1 ended"
                                : "the energy gate passed an edge after the end-of-block beat");
    end

    if (end_beat && blocks_open > 0) begin
      blocks_open--;
      walk_allowed &= blocks_open > 0;
    end

    // Idle: no block, no beat unsent, every credit back, no write, out of reset.
    // The entry gate is then shut, and each FIFO entry has been written once for
    // every eighth beat since the reset.
    busy = reset_low || edge_count <= reset_end || blocks_open > 0 || outstanding != 0 || cand_valid === 1'b1
           || (cfg_valid && cfg_tile == tile_id);
    if (busy) begin
      last_busy = edge_count;
    end
    if (!busy && edge_count > last_busy + IDLE_AFTER) begin
      if (counting) begin
        check_block();
        counting = 1'b0;
      end
      if (entry_now) begin
        gate_fail($sformatf("the entry gate passed an edge %0d edges into an idle stretch", edge_count - last_busy));
      end
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        if (fifo_edges[entry] != (beats_since_reset + FIFO_DEPTH - 1 - entry) / FIFO_DEPTH) begin
          gate_fail($sformatf("FIFO entry %0d gate passed %0d edges for %0d beats written since reset", entry,
                              fifo_edges[entry], beats_since_reset));
        end
      end
    end
  end

  final begin
    $display("gating: tile %0d, %0d blocks checked, %0d failures", tile_id, blocks_checked, failures);
  end

endmodule

bind cse_tile cse_gating_monitor u_gating_monitor (
  .core_clk    (core_clk),
  .core_rst_n  (core_rst_n),
  .tile_id     (tile_id),
  .bc_fld_valid(bc_fld_valid),
  .bc_fld_idx  (bc_fld_idx),
  .bc_replica  (bc_replica),
  .bc_start    (bc_start),
  .cfg_valid   (cfg_valid),
  .cfg_tile    (cfg_tile),
  .cand_valid  (cand_valid),
  .cand_data   (cand_data),
  .cand_ready  (cand_ready)
);
