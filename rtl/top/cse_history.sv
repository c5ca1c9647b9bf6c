// Sample history, block scheduler and broadcast read sequencer. Samples are
// written in stream order, even ones to u_hist0 and odd ones to u_hist1, and
// the writer stalls rather than overwrite a sample that the running or next
// block still needs. The scheduler commits the next block once its last sample
// is written, the combiner and the block's tiles are ready and the broadcast is
// free. The sequencer then reads the block fields, pass 0 and pass 1, and the
// pass 0 reads also feed the input power estimate and the block threshold.
module cse_history
  import cse_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  output logic        sample_ready,
  input  logic        replica_write,
  input  logic [7:0]  replica_address,
  input  logic [23:0] replica_data,
  output logic        broadcast_idle,
  output logic        broadcast_lead,
  input  logic        search_enable,
  input  logic [7:0]  tile_mask,
  input  logic [2:0]  root_mask,
  input  logic [15:0] threshold,
  input  logic        config_settled,
  input  logic        restart,
  input  logic [23:0] restart_point,
  input  logic [18:0] period_length,
  output logic [23:0] next_block_last,
  input  logic        comb_ready,
  input  logic [7:0]  tile_ready,
  output logic        blk_commit,
  output logic [7:0]  blk_tile_mask,
  output logic        blk_last,
  output logic [31:0] hist0_data,
  output logic [31:0] hist1_data,
  output logic [23:0] replica_word,
  output logic        read_sample_valid,
  output logic        read_bank,
  output logic        read_pass,
  output logic        read_start,
  output logic        read_tap_valid,
  output logic        read_field_valid,
  output logic [2:0]  read_field_index,
  output logic [23:0] read_field_value,
  output logic [7:0]  read_tile_enable
);

  // Three field slots, then seven idle slots, so field 2 leads the first sample by eight cycles
  localparam int LEAD_SLOTS = 10;
  localparam int FIELD_SLOTS = 3;
  localparam int HISTORY_BITS = 9;
  localparam logic [23:0] HISTORY_SAMPLES = 24'(2 ** HISTORY_BITS);
  localparam logic [8:0] LAST_BEAT = 9'(PASS_BEATS - 1);
  localparam logic [8:0] FOLD_FROM = 9'(TAPS - 1);
  localparam logic [23:0] BLOCK_STEP = 24'(LANES);

  // Sample writer
  logic        write_pending;
  logic [31:0] write_data;
  logic [23:0] write_count;
  logic        protect;
  logic [23:0] run_distance;
  logic [23:0] next_distance;
  logic        run_room;
  logic        next_room;
  logic        write_allowed;
  logic        write_conflict;
  logic        write_now;
  logic        sample_take;
  logic        write_enable;
  logic        write_clock;
  logic        write_data_enable;
  logic        write_data_clock;

  // Scheduler
  logic [23:0] next_p0;
  logic [23:0] next_p0_absolute;
  logic [18:0] next_pp0;
  logic [6:0]  next_period;
  logic        next_first;
  logic        next_is_last;
  logic [23:0] fill_distance;
  logic        samples_ready;
  logic        tiles_ready;
  logic [1:0]  restart_hold;
  logic        commit;
  logic        schedule_enable;
  logic        schedule_clock;
  logic        commit_enable;
  logic        commit_clock;

  // Running block
  logic [23:0] run_p0;
  logic [23:0] run_p0_absolute;
  logic [17:0] run_pp0;
  logic        run_last;
  logic [7:0]  run_tile_mask;
  logic [2:0]  run_root_mask;
  logic [6:0]  run_period;
  logic [15:0] run_threshold;
  logic        run_first;
  logic        run_enable;
  logic        run_clock;

  // Sequencer
  logic        sequence_active;
  logic        sequence_lead;
  logic        sequence_pass;
  logic [8:0]  sequence_count;
  logic [8:0]  sequence_index;
  logic        sequence_sample;
  logic        sequence_tap;
  logic        sequence_field;
  logic [2:0]  sequence_field_index;
  logic [23:0] sequence_field_value;
  logic        sequence_fold;
  logic        sequence_enable;
  logic        sequence_clock;
  logic        read_active;
  logic        read_fold;
  logic        read_fold_last;
  logic        read_enable;
  logic        read_clock;

  // SRAM ports
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  // The top byte of a replica word is written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] replica_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Power estimate and threshold
  logic [31:0] power_word;
  logic        word_valid;
  logic        word_last;
  logic [14:0] square [4];
  logic        square_valid;
  logic        square_last;
  logic [16:0] power_sample;
  logic        power_sample_valid;
  logic        power_sample_last;
  logic [24:0] power;
  logic        estimate_ready;
  logic        power_clear;
  logic        power_enable;
  logic        power_clock;
  logic        word_enable;
  logic        word_clock;
  logic [32:0] multiplicand;
  logic [15:0] multiplier;
  logic [32:0] threshold_product;
  logic [4:0]  multiply_count;
  logic        multiply_enable;
  logic        multiply_clock;

  // Sample writer. A block started before the search stopped still needs its samples.
  // Both distances are formed ahead of the select, which keeps the block
  // state off the subtract on the path to sample_ready.
  assign protect = search_enable || sequence_active;
  assign run_distance = write_count - run_p0_absolute;
  assign next_distance = write_count - next_p0_absolute;
  // A restart can set p0 one sample past the writer, which still holds the
  // last parsed sample. A negative distance is room, since no block needs it.
  assign run_room = run_distance < HISTORY_SAMPLES || run_distance[23];
  assign next_room = next_distance < HISTORY_SAMPLES || next_distance[23];
  assign write_allowed = !protect || (sequence_active ? run_room : next_room);
  assign write_conflict = sequence_sample && sequence_index[0] == write_count[0];
  assign write_now = write_pending && write_allowed && !write_conflict;
  assign sample_ready = !write_pending || write_now;
  assign sample_take = sample_valid && sample_ready;

  assign write_enable = sample_take || write_now || !rst_n;

  cse_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_count <= '0;
    end else begin
      write_pending <= sample_take || (write_pending && !write_now);
      write_count <= write_count + 24'(write_now);
    end
  end

  assign write_data_enable = sample_take || !rst_n;

  cse_clock_gate u_write_data_gate (
    .clk         (core_clk),
    .enable      (write_data_enable),
    .test_enable (scan_en),
    .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data <= sample_data;
  end

  // History and replica SRAMs
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_read[bank] = sequence_sample && sequence_index[0] == 1'(bank);
    assign bank_write[bank] = write_now && write_count[0] == 1'(bank);
  end

  cse_sram_256x32 u_hist0 (
    .clk        (core_clk),
    .enable     (bank_read[0] || bank_write[0]),
    .write      (bank_write[0]),
    .address    (bank_write[0] ? write_count[8:1] : sequence_index[8:1]),
    .write_data (write_data),
    .read_data  (hist0_data)
  );

  cse_sram_256x32 u_hist1 (
    .clk        (core_clk),
    .enable     (bank_read[1] || bank_write[1]),
    .write      (bank_write[1]),
    .address    (bank_write[1] ? write_count[8:1] : sequence_index[8:1]),
    .write_data (write_data),
    .read_data  (hist1_data)
  );

  cse_sram_256x32 u_replica (
    .clk        (core_clk),
    .enable     (sequence_tap || replica_write),
    .write      (replica_write),
    .address    (replica_write ? replica_address : sequence_count[7:0]),
    .write_data ({8'h00, replica_data}),
    .read_data  (replica_read_data)
  );

  assign replica_word = replica_read_data[23:0];

  // Block scheduler
  assign next_is_last = next_pp0 + 19'(LANES) == period_length;
  assign fill_distance = write_count - next_block_last;
  assign tiles_ready = (tile_mask & ~tile_ready) == '0;
  assign commit = search_enable && config_settled && samples_ready && comb_ready && tiles_ready
                  && !sequence_active && restart_hold == '0 && !restart;
  assign broadcast_idle = !sequence_active;
  assign broadcast_lead = sequence_lead;

  // The combiner's comb_ready answers a restart one or two cycles late, so no
  // block starts meanwhile. The same hold and the running sequence cover the
  // cycle in which samples_ready still describes the block before.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      restart_hold <= '0;
      samples_ready <= 1'b0;
    end else begin
      samples_ready <= fill_distance != '0 && !fill_distance[23];
      if (restart) begin
        restart_hold <= 2'd3;
      end else if (restart_hold != '0) begin
        restart_hold <= restart_hold - 2'd1;
      end
    end
  end

  assign schedule_enable = commit || restart || !rst_n;

  cse_clock_gate u_schedule_gate (
    .clk         (core_clk),
    .enable      (schedule_enable),
    .test_enable (scan_en),
    .gated_clk   (schedule_clock)
  );

  always_ff @(posedge schedule_clock) begin
    if (!rst_n) begin
      next_p0 <= '0;
      next_p0_absolute <= '0;
      next_block_last <= 24'(PASS_BEATS - 1);
      next_pp0 <= '0;
      next_period <= '0;
      next_first <= 1'b1;
    end else if (restart) begin
      next_p0 <= '0;
      next_p0_absolute <= restart_point;
      next_block_last <= restart_point + 24'(PASS_BEATS - 1);
      next_pp0 <= '0;
      next_period <= '0;
      next_first <= 1'b1;
    end else begin
      next_p0 <= next_p0 + BLOCK_STEP;
      next_p0_absolute <= next_p0_absolute + BLOCK_STEP;
      next_block_last <= next_block_last + BLOCK_STEP;
      next_pp0 <= next_is_last ? '0 : next_pp0 + 19'(LANES);
      next_period <= next_period + 7'(next_is_last);
      next_first <= 1'b0;
    end
  end

  assign run_enable = commit || !rst_n;

  cse_clock_gate u_run_gate (
    .clk         (core_clk),
    .enable      (run_enable),
    .test_enable (scan_en),
    .gated_clk   (run_clock)
  );

  always_ff @(posedge run_clock) begin
    if (!rst_n) begin
      run_p0 <= '0;
      run_p0_absolute <= '0;
      run_pp0 <= '0;
      run_last <= 1'b0;
      run_tile_mask <= '0;
      run_root_mask <= '0;
      run_period <= '0;
      run_threshold <= '0;
      run_first <= 1'b0;
    end else if (commit) begin
      run_p0 <= next_p0;
      run_p0_absolute <= next_p0_absolute;
      run_pp0 <= next_pp0[17:0];
      run_last <= next_is_last;
      run_tile_mask <= tile_mask;
      run_root_mask <= root_mask;
      run_period <= next_period;
      run_threshold <= threshold;
      run_first <= next_first;
    end
  end

  assign commit_enable = commit || blk_commit || !rst_n;

  cse_clock_gate u_commit_gate (
    .clk         (core_clk),
    .enable      (commit_enable),
    .test_enable (scan_en),
    .gated_clk   (commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    if (!rst_n) begin
      blk_commit <= 1'b0;
      blk_tile_mask <= '0;
      blk_last <= 1'b0;
    end else begin
      blk_commit <= commit;
      blk_tile_mask <= tile_mask;
      blk_last <= next_is_last;
    end
  end

  // Read sequencer
  assign sequence_sample = sequence_active && !sequence_lead;
  assign sequence_tap = sequence_sample && !sequence_count[8];
  assign sequence_field = sequence_active
                          && (sequence_lead ? sequence_count < 9'(FIELD_SLOTS)
                                            : sequence_pass && sequence_count[8:1] == 8'h80);
  assign sequence_field_index = sequence_lead ? sequence_count[2:0] : (sequence_count[0] ? 3'd4 : 3'd3);
  // The first block after a restart folds all its samples, every later one its last LANES
  assign sequence_fold = sequence_sample && !sequence_pass
                         && (run_first || sequence_count >= FOLD_FROM);

  always_comb begin
    case (sequence_field_index)
      3'd0: sequence_field_value = run_p0;
      3'd1: sequence_field_value = {5'h00, run_last, run_pp0};
      3'd2: sequence_field_value = {6'h00, run_period, run_root_mask, run_tile_mask};
      3'd3: sequence_field_value = {threshold_product[15:0], 8'h00};
      default: sequence_field_value = {7'h00, threshold_product[32:16]};
    endcase
  end

  assign sequence_enable = sequence_active || commit || !rst_n;

  cse_clock_gate u_sequence_gate (
    .clk         (core_clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gated_clk   (sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_lead <= 1'b0;
      sequence_pass <= 1'b0;
      sequence_count <= '0;
      sequence_index <= '0;
    end else if (commit) begin
      sequence_active <= 1'b1;
      sequence_lead <= 1'b1;
      sequence_pass <= 1'b0;
      sequence_count <= '0;
    end else if (sequence_lead) begin
      if (sequence_count == 9'(LEAD_SLOTS - 1)) begin
        sequence_lead <= 1'b0;
        sequence_count <= '0;
        sequence_index <= run_p0_absolute[HISTORY_BITS-1:0];
      end else begin
        sequence_count <= sequence_count + 9'd1;
      end
    end else if (sequence_count == LAST_BEAT) begin
      sequence_count <= '0;
      sequence_index <= run_p0_absolute[HISTORY_BITS-1:0];
      sequence_pass <= 1'b1;
      sequence_active <= !sequence_pass;
    end else begin
      sequence_count <= sequence_count + 9'd1;
      sequence_index <= sequence_index + 9'd1;
    end
  end

  // Read stage, aligned with the SRAM read data
  assign read_active = read_sample_valid || read_tap_valid || read_field_valid;
  assign read_enable = sequence_active || read_active || !rst_n;

  cse_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      read_sample_valid <= 1'b0;
      read_bank <= 1'b0;
      read_pass <= 1'b0;
      read_start <= 1'b0;
      read_tap_valid <= 1'b0;
      read_field_valid <= 1'b0;
      read_field_index <= '0;
      read_field_value <= '0;
      read_tile_enable <= '0;
      read_fold <= 1'b0;
      read_fold_last <= 1'b0;
    end else begin
      read_sample_valid <= sequence_sample;
      read_bank <= sequence_sample && sequence_index[0];
      read_pass <= sequence_sample && sequence_pass;
      read_start <= sequence_sample && sequence_count == '0;
      read_tap_valid <= sequence_tap;
      read_field_valid <= sequence_field;
      read_field_index <= sequence_field ? sequence_field_index : '0;
      read_field_value <= sequence_field ? sequence_field_value : '0;
      read_tile_enable <= sequence_sample || sequence_field ? run_tile_mask : '0;
      read_fold <= sequence_fold;
      read_fold_last <= sequence_fold && sequence_count == LAST_BEAT;
    end
  end

  // Input power: P = P + s - (P >> 8) over the samples in order from the restart.
  // The estimate is cleared when the first block after a restart starts, not at
  // the restart itself, so a block started before the restart still folds its
  // samples and takes the threshold of its own search.
  assign power_clear = blk_commit && run_first;

  assign word_enable = read_fold || !rst_n;

  cse_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    power_word <= read_bank ? hist1_data : hist0_data;
  end

  assign power_enable = read_fold || word_valid || square_valid || power_sample_valid || estimate_ready
                        || power_clear || !rst_n;

  cse_clock_gate u_power_gate (
    .clk         (core_clk),
    .enable      (power_enable),
    .test_enable (scan_en),
    .gated_clk   (power_clock)
  );

  always_ff @(posedge power_clock) begin
    if (!rst_n || power_clear) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      square_valid <= 1'b0;
      square_last <= 1'b0;
      power_sample_valid <= 1'b0;
      power_sample_last <= 1'b0;
      power <= '0;
      estimate_ready <= 1'b0;
    end else begin
      word_valid <= read_fold;
      word_last <= read_fold_last;
      square_valid <= word_valid;
      square_last <= word_last;
      power_sample_valid <= square_valid;
      power_sample_last <= square_last;
      if (power_sample_valid) begin
        power <= power + 25'(power_sample) - (power >> 8);
      end
      estimate_ready <= power_sample_last;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_square
    logic signed [7:0] component;

    assign component = power_word[8*part +: 8];

    always_ff @(posedge power_clock) begin
      square[part] <= 15'(component * component);
    end
  end

  always_ff @(posedge power_clock) begin
    power_sample <= 17'(square[0]) + 17'(square[1]) + 17'(square[2]) + 17'(square[3]);
  end

  // Threshold T = (P_est * f) << 8, shift and add over sixteen cycles
  assign multiply_enable = estimate_ready || multiply_count != '0 || !rst_n;

  cse_clock_gate u_multiply_gate (
    .clk         (core_clk),
    .enable      (multiply_enable),
    .test_enable (scan_en),
    .gated_clk   (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier <= '0;
      threshold_product <= '0;
      multiply_count <= '0;
    end else if (estimate_ready) begin
      multiplicand <= 33'(power[24:8]);
      multiplier <= run_threshold;
      threshold_product <= '0;
      multiply_count <= 5'd16;
    end else begin
      if (multiplier[0]) begin
        threshold_product <= threshold_product + multiplicand;
      end
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
      multiply_count <= multiply_count - 5'd1;
    end
  end

endmodule
