// Period combiner. Each candidate header is binned by its position within the
// period and kept in the current table when it beats the bin's entry. Once a
// period's last block is committed and every tile has sent all its end-of-block
// beats, the sweep folds the current table into the running sums and the best
// bin is reported. Both tables are cleared after reset and after a restart.
module cse_combiner
  import cse_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         restart,
  input  logic         blk_commit,
  input  logic [TILES-1:0] blk_tile_mask,
  input  logic         blk_last,
  input  logic [3:0]   bin_shift,
  input  logic         arb_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  arb_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         arb_hold,
  output logic         comb_ready,
  output logic         rep_valid,
  output logic [95:0]  rep_data,
  input  logic         rep_ready,
  input  logic         ref_busy
);

  // Table entries (both tables, bit 63 is the valid flag)
  //   current  [62:60] hypothesis  [59:58] root  [57:40] position  [39:32] 0  [31:0] E32
  //   running  [62:60] hypothesis  [59:58] root  [57:40] position  [39:0] sum
  localparam int BINS = 256;
  localparam int SUM_BITS = 40;
  localparam int CELL_BITS = 3 + 2 + POSITION_BITS;
  localparam logic [1:0] TYPE_CANDIDATE = 2'b01;
  localparam logic [1:0] TYPE_END = 2'b10;
  localparam logic [8:0] SWEEP_SLOTS = 9'(BINS + 2);

  typedef enum logic [2:0] {
    READY,
    WAIT_END,
    SWEEP,
    REPORT,
    WAIT_REFINER,
    DRAIN,
    CLEAR
  } state_t;

  state_t state;
  logic   restart_pending;
  logic [15:0] period_count;

  // Beat register
  logic        beat_valid;
  logic [1:0]  beat_type;
  logic [2:0]  beat_tile;
  logic [1:0]  beat_root;
  logic [POSITION_BITS-1:0] beat_position;
  logic [31:0] beat_energy;
  logic        beat_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= arb_valid;
    end
  end

  cse_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (arb_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_type <= arb_data[63:62];
    beat_tile <= arb_data[61:59];
    beat_root <= arb_data[58:57];
    beat_position <= arb_data[49:32];
    beat_energy <= arb_data[31:0];
  end

  // Outstanding end-of-block beats per tile
  logic [4:0] outstanding [TILES];
  logic       end_beat;
  logic       tiles_done;

  assign end_beat = beat_valid && beat_type == TYPE_END;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_count
    logic count_up;
    logic count_down;

    assign count_up = blk_commit && blk_tile_mask[tile];
    assign count_down = end_beat && beat_tile == 3'(tile);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        outstanding[tile] <= '0;
      end else if (count_up != count_down) begin
        outstanding[tile] <= count_up ? outstanding[tile] + 5'd1 : outstanding[tile] - 5'd1;
      end
    end
  end

  always_comb begin
    tiles_done = 1'b1;
    for (int tile = 0; tile < TILES; tile++) begin
      if (outstanding[tile] != '0) begin
        tiles_done = 1'b0;
      end
    end
  end

  // BIN_SHIFT of the search, taken over while the tables are cleared, so that
  // a period finished after a restart is still binned with the old one
  logic [3:0] held_bin_shift;
  logic       shift_clk;

  cse_clock_gate u_shift_gate (
    .clk         (core_clk),
    .enable      (state == CLEAR || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    held_bin_shift <= bin_shift;
  end

  // Candidate read-modify-write: lookup, compare, decide, write
  logic        binning;
  logic [POSITION_BITS-1:0] shifted_position;
  logic        accept;
  logic        lookup_valid;
  logic [7:0]  lookup_bin;
  logic [31:0] lookup_energy;
  logic [CELL_BITS-1:0] lookup_cell;
  logic        lookup_clk;
  logic        compare_valid;
  logic [7:0]  compare_bin;
  logic [31:0] compare_energy;
  logic [CELL_BITS-1:0] compare_cell;
  logic        compare_clk;
  logic        decide_valid;
  logic [7:0]  decide_bin;
  logic [31:0] decide_energy;
  logic [CELL_BITS-1:0] decide_cell;
  logic        decide_held_valid;
  logic        decide_energy_greater;
  logic        decide_energy_equal;
  logic        decide_cell_first;
  logic        decide_clk;
  logic        store_valid;
  logic [7:0]  store_bin;
  logic [62:0] store_entry;
  logic        store_clk;
  logic        update_busy;
  // Bits 39:32 of a current entry are always 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] current_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] running_read;

  assign binning = state == READY || state == WAIT_END;
  assign shifted_position = beat_position >> held_bin_shift;
  assign accept = beat_valid && beat_type == TYPE_CANDIDATE && binning
                  && shifted_position[POSITION_BITS-1:8] == '0;
  assign update_busy = lookup_valid || compare_valid || decide_valid || store_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      compare_valid <= 1'b0;
      decide_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      lookup_valid <= accept;
      compare_valid <= lookup_valid;
      decide_valid <= compare_valid;
      store_valid <= decide_valid && (!decide_held_valid || decide_energy_greater
                                      || (decide_energy_equal && decide_cell_first));
    end
  end

  cse_clock_gate u_lookup_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_bin <= shifted_position[7:0];
    lookup_energy <= beat_energy;
    lookup_cell <= {beat_tile, beat_root, beat_position};
  end

  cse_clock_gate u_compare_gate (
    .clk         (core_clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_bin <= lookup_bin;
    compare_energy <= lookup_energy;
    compare_cell <= lookup_cell;
  end

  // The order is larger E32, then smaller hypothesis, root and position. The
  // energy and cell comparisons are registered apart and joined a cycle later.
  cse_clock_gate u_decide_gate (
    .clk         (core_clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_bin <= compare_bin;
    decide_energy <= compare_energy;
    decide_cell <= compare_cell;
    decide_held_valid <= current_read[63];
    decide_energy_greater <= compare_energy > current_read[31:0];
    decide_energy_equal <= compare_energy == current_read[31:0];
    decide_cell_first <= compare_cell < current_read[62:40];
  end

  cse_clock_gate u_store_gate (
    .clk         (core_clk),
    .enable      (decide_valid),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_bin <= decide_bin;
    store_entry <= {decide_cell, 8'd0, decide_energy};
  end

  // Sweep: bin s is read in the first cycle of slot s and written in the
  // second cycle of slot s+2, so the tables see one read and one write per bin.
  logic [8:0]  sweep_slot;
  logic        sweep_phase;
  logic        sweeping;
  logic        sweep_clk;
  logic        sweep_read;
  logic        sweep_write;
  logic [7:0]  sweep_write_bin;
  logic        read_valid;
  logic        read_current_valid;
  logic [CELL_BITS-1:0] read_current_cell;
  logic [31:0] read_current_energy;
  logic [63:0] read_running;
  logic        add_valid;
  logic        add_current_valid;
  logic        add_entry_valid;
  logic [CELL_BITS-1:0] add_cell;
  logic [19:0] add_low;
  logic        add_carry;
  logic [19:0] add_running_high;
  logic [11:0] add_energy_high;
  logic [31:0] add_energy;
  logic [20:0] add_low_sum;
  logic [20:0] new_high;
  logic        new_valid;
  logic        new_write;
  logic [63:0] new_entry;
  logic        rank_valid;
  logic        rank_entry_valid;
  logic        rank_high_greater;
  logic        rank_high_equal;
  logic        rank_low_greater;
  logic [CELL_BITS-1:0] rank_cell;
  logic [SUM_BITS-1:0]  rank_sum;
  logic [7:0]  rank_bin;
  logic        best_valid;
  logic        best_update;
  logic [CELL_BITS-1:0] best_cell;
  logic [SUM_BITS-1:0]  best_sum;
  logic [7:0]  best_bin;
  logic        best_clk;
  logic        sweep_done;

  assign sweeping = state == SWEEP;
  assign sweep_read = sweeping && !sweep_phase && !sweep_slot[8];
  assign sweep_write = sweeping && sweep_phase && new_valid && new_write;
  assign sweep_write_bin = 8'(sweep_slot - 9'd2);
  assign sweep_done = sweeping && sweep_phase && sweep_slot == SWEEP_SLOTS - 9'd1;

  always_ff @(posedge core_clk) begin
    if (!rst_n || !sweeping) begin
      sweep_slot <= '0;
      sweep_phase <= 1'b0;
      read_valid <= 1'b0;
      add_valid <= 1'b0;
      new_valid <= 1'b0;
      rank_valid <= 1'b0;
    end else begin
      sweep_phase <= !sweep_phase;
      if (sweep_phase) begin
        sweep_slot <= sweep_slot + 9'd1;
        read_valid <= !sweep_slot[8];
        new_valid <= add_valid;
      end else begin
        add_valid <= read_valid;
        rank_valid <= new_valid;
      end
    end
  end

  cse_clock_gate u_sweep_gate (
    .clk         (core_clk),
    .enable      (sweeping),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  assign add_energy = read_current_valid ? read_current_energy : '0;
  assign add_low_sum = {1'b0, read_running[19:0]} + {1'b0, add_energy[19:0]};
  assign new_high = {1'b0, add_running_high} + {9'd0, add_energy_high} + {20'd0, add_carry};

  always_ff @(posedge sweep_clk) begin
    if (sweep_phase) begin
      read_current_valid <= current_read[63];
      read_current_cell <= current_read[62:40];
      read_current_energy <= current_read[31:0];
      read_running <= running_read;
      new_write <= add_current_valid;
      new_entry[63] <= add_entry_valid;
      new_entry[62:40] <= add_cell;
      new_entry[SUM_BITS-1:0] <= new_high[20] ? '1 : {new_high[19:0], add_low};
    end else begin
      add_current_valid <= read_current_valid;
      add_entry_valid <= read_current_valid || read_running[63];
      add_cell <= read_current_valid ? read_current_cell : read_running[62:40];
      add_low <= add_low_sum[19:0];
      add_carry <= add_low_sum[20];
      add_running_high <= read_running[39:20];
      add_energy_high <= add_energy[31:20];
      rank_entry_valid <= new_valid && new_entry[63];
      rank_high_greater <= new_entry[39:20] > best_sum[39:20];
      rank_high_equal <= new_entry[39:20] == best_sum[39:20];
      rank_low_greater <= new_entry[19:0] > best_sum[19:0];
      rank_cell <= new_entry[62:40];
      rank_sum <= new_entry[SUM_BITS-1:0];
      rank_bin <= sweep_write_bin;
    end
  end

  // Best running sum, lowest bin among equals
  assign best_update = sweeping && sweep_phase && rank_valid && rank_entry_valid
                       && (!best_valid || rank_high_greater || (rank_high_equal && rank_low_greater));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (state == WAIT_END) begin
      best_valid <= 1'b0;
    end else if (best_update) begin
      best_valid <= 1'b1;
    end
  end

  cse_clock_gate u_best_gate (
    .clk         (core_clk),
    .enable      (best_update),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_cell <= rank_cell;
    best_sum <= rank_sum;
    best_bin <= rank_bin;
  end

  // Table ports
  logic [7:0] clear_bin;
  logic       clearing;
  logic       current_enable;
  logic       current_write;
  logic [7:0] current_address;
  logic [63:0] current_data;
  logic       running_enable;
  logic       running_write;
  logic [7:0] running_address;
  logic [63:0] running_data;

  assign clearing = state == CLEAR;

  always_comb begin
    current_enable = 1'b0;
    current_write = 1'b0;
    current_address = lookup_bin;
    current_data = '0;
    running_enable = 1'b0;
    running_write = 1'b0;
    running_address = sweep_slot[7:0];
    running_data = new_entry;
    if (clearing) begin
      current_enable = 1'b1;
      current_write = 1'b1;
      current_address = clear_bin;
      running_enable = 1'b1;
      running_write = 1'b1;
      running_address = clear_bin;
      running_data = '0;
    end else if (sweeping) begin
      current_enable = sweep_read || sweep_write;
      current_write = sweep_write;
      current_address = sweep_phase ? sweep_write_bin : sweep_slot[7:0];
      running_enable = sweep_read || sweep_write;
      running_write = sweep_write;
      running_address = sweep_phase ? sweep_write_bin : sweep_slot[7:0];
    end else if (store_valid) begin
      current_enable = 1'b1;
      current_write = 1'b1;
      current_address = store_bin;
      current_data = {1'b1, store_entry};
    end else begin
      current_enable = lookup_valid;
    end
  end

  cse_sram_256x64 u_comb_cur (
    .clk        (core_clk),
    .enable     (current_enable),
    .write      (current_write),
    .address    (current_address),
    .write_data (current_data),
    .read_data  (current_read)
  );

  cse_sram_256x64 u_comb_sum (
    .clk        (core_clk),
    .enable     (running_enable),
    .write      (running_write),
    .address    (running_address),
    .write_data (running_data),
    .read_data  (running_read)
  );

  // Control
  logic clear_done;

  assign clear_done = clearing && clear_bin == 8'(BINS - 1);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      restart_pending <= 1'b0;
      period_count <= '0;
      clear_bin <= '0;
    end else begin
      if (clearing) begin
        clear_bin <= clear_bin + 8'd1;
      end

      // A restart that meets a committed period end is held until that
      // period is swept and reported, because its blocks were all started
      // before the restart and their report is part of the old search.
      if (restart && state != READY && state != DRAIN && state != CLEAR) begin
        restart_pending <= 1'b1;
      end

      case (state)
        READY: begin
          if (blk_commit && blk_last) begin
            state <= WAIT_END;
            restart_pending <= restart;
          end else if (restart) begin
            state <= DRAIN;
          end
        end
        WAIT_END: begin
          if (tiles_done && !update_busy) begin
            state <= SWEEP;
            period_count <= period_count + 16'd1;
          end
        end
        SWEEP: begin
          if (sweep_done) begin
            state <= REPORT;
          end
        end
        REPORT: begin
          if (rep_ready) begin
            state <= WAIT_REFINER;
          end
        end
        WAIT_REFINER: begin
          if (!ref_busy) begin
            state <= READY;
            if (restart || restart_pending) begin
              state <= DRAIN;
            end
            restart_pending <= 1'b0;
          end
        end
        DRAIN: begin
          if (tiles_done && !update_busy) begin
            state <= CLEAR;
            period_count <= '0;
            clear_bin <= '0;
          end
        end
        default: begin
          if (clear_done) begin
            state <= READY;
          end
        end
      endcase
    end
  end

  assign comb_ready = state == READY;
  assign arb_hold = sweeping || clearing;

  // Report words
  assign rep_valid = state == REPORT;
  assign rep_data[31:28] = 4'd1;
  assign rep_data[27] = 1'b0;
  assign rep_data[26] = best_valid;
  assign rep_data[25:21] = best_valid ? best_cell[CELL_BITS-1:POSITION_BITS] : '0;
  assign rep_data[20:18] = '0;
  assign rep_data[17:0] = best_valid ? best_cell[POSITION_BITS-1:0] : '0;
  assign rep_data[63:32] = best_valid ? best_sum[31:0] : '0;
  assign rep_data[71:64] = best_valid ? best_sum[39:32] : '0;
  assign rep_data[79:72] = best_valid ? best_bin : '0;
  assign rep_data[95:80] = period_count;

endmodule
