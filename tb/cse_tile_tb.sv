// Self-checking testbench of the correlator tile at its ports
module cse_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = cse_pkg::LANES;
  localparam int TAPS = cse_pkg::TAPS;
  localparam int PASS_BEATS = cse_pkg::PASS_BEATS;
  localparam int PROGRAM_DEPTH = 16384;
  localparam int SAMPLE_DEPTH = 8192;
  localparam int TAP_SETS = 8;
  localparam int EXPECTED_DEPTH = 8192;
  localparam int CREDITS = 4;
  localparam int START_RESET_CYCLES = 30;
  localparam int WAIT_LIMIT_CYCLES = 60000;
  localparam int FINAL_QUIET_CYCLES = 300;

  localparam logic [3:0] OP_SAMPLE = 4'd1;
  localparam logic [3:0] OP_TAP = 4'd2;
  localparam logic [3:0] OP_STRAP = 4'd3;
  localparam logic [3:0] OP_BLOCK = 4'd4;
  localparam logic [3:0] OP_FIELD = 4'd5;
  localparam logic [3:0] OP_CFG = 4'd6;
  localparam logic [3:0] OP_RESET = 4'd7;
  localparam logic [3:0] OP_GO = 4'd8;
  localparam logic [3:0] OP_IDLE = 4'd9;
  localparam logic [3:0] OP_DRAIN = 4'd10;
  localparam logic [3:0] OP_MODE = 4'd11;
  localparam logic [3:0] OP_MARK = 4'd12;
  localparam logic [3:0] OP_END = 4'd15;

  localparam int CREDIT_AT_ONCE = 0;
  localparam int CREDIT_SHORT = 1;
  localparam int CREDIT_LONG = 2;

  localparam int RESET_IN_BLOCK = 0;
  localparam int RESET_AFTER_FIRST_BEAT = 1;
  localparam int RESET_NOW = 2;

  localparam int MARK_POWER_START = 1;
  localparam int MARK_POWER_END = 2;
  localparam int MARK_THROUGHPUT_START = 3;
  localparam int MARK_THROUGHPUT_END = 4;

  // Design ports
  logic        core_clk;
  logic        core_rst_n;
  logic [2:0]  tile_id;
  logic        bc_smp_valid;
  logic [15:0] bc_sample;
  logic        bc_tap_valid;
  logic        bc_fld_valid;
  logic [2:0]  bc_fld_idx;
  logic [23:0] bc_replica;
  logic        bc_start;
  logic        bc_pass;
  logic        bc_ready;
  logic        cfg_valid;
  logic [2:0]  cfg_tile;
  logic [23:0] cfg_data;
  logic        cand_valid;
  logic [63:0] cand_data;
  logic        cand_ready;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  cse_tile dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tile_id     (tile_id),
    .bc_smp_valid(bc_smp_valid),
    .bc_sample   (bc_sample),
    .bc_tap_valid(bc_tap_valid),
    .bc_fld_valid(bc_fld_valid),
    .bc_fld_idx  (bc_fld_idx),
    .bc_replica  (bc_replica),
    .bc_start    (bc_start),
    .bc_pass     (bc_pass),
    .bc_ready    (bc_ready),
    .cfg_valid   (cfg_valid),
    .cfg_tile    (cfg_tile),
    .cfg_data    (cfg_data),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .cand_ready  (cand_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  int seed;
  real core_period_ns;
  real core_high_ns;
  real core_low_ns;
  bit clocks_on;
  bit failed;
  longint cycle;
  longint corrupt_beat;
  int expect_delta;
  real watchdog_ns;
  logic [31:0] junk_random;
  logic [31:0] credit_random;

  // Case data
  logic [47:0] program_mem [PROGRAM_DEPTH];
  logic [31:0] sample_mem [SAMPLE_DEPTH];
  logic [23:0] tap_mem [TAP_SETS * TAPS];
  logic [67:0] expected_mem [EXPECTED_DEPTH];
  int program_count;
  int expected_count;

  // Modes
  int credit_mode;
  bit junk_lines;
  bit pass_junk;
  int start_gap;
  int pace_cycles;

  // Block and reset state, as seen from the ports
  bit judging;
  bit in_reset;
  longint reset_fall_cycle;
  longint reset_rise_cycle;
  bit block_in_flight;
  longint field_cycle;
  longint block_end_cycle;
  longint last_field_cycle;
  int blocks_sent;
  int blocks_ended;
  int block_beats;
  int expected_index;
  longint beats_taken;

  // Buffer of the top side: release cycle of each beat held
  longint held_release [$];
  int credits_returned;

  // Figures
  bit mark_power_start;
  bit mark_power_end;
  bit mark_throughput_start;
  bit mark_throughput_end;
  longint throughput_first_cycle;
  int throughput_blocks;
  bit throughput_counting;

  // Common tasks

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, case %s, cycle %0d, %0.3f ns)", message, test_name, case_name, cycle,
               $realtime);
    end
    failed = 1'b1;
    $finish;
  endtask

  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int below(input logic [31:0] value, input int limit);
    return int'(value % limit);
  endfunction

  // Clock

  initial begin : clock
    core_clk = 1'b0;
    wait (clocks_on);
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Case files

  task automatic load_case(input string name);
    string folder;
    int samples;
    int taps;
    folder = {"tests/cases/tile/", name, "/"};
    case_name = name;
    for (int index = 0; index < PROGRAM_DEPTH; index++) begin
      program_mem[index] = {OP_END, 44'd0};
    end
    for (int index = 0; index < EXPECTED_DEPTH; index++) begin
      expected_mem[index] = {4'h8, 64'd0};
    end
    $readmemh({folder, "prog.hex"}, program_mem);
    $readmemh({folder, "cand.hex"}, expected_mem);

    program_count = -1;
    samples = 0;
    taps = 0;
    for (int index = 0; index < PROGRAM_DEPTH && program_count < 0; index++) begin
      case (program_mem[index][47:44])
        OP_END: program_count = index;
        OP_SAMPLE: begin
          sample_mem[samples] = program_mem[index][31:0];
          samples++;
        end
        OP_TAP: begin
          tap_mem[taps] = program_mem[index][23:0];
          taps++;
        end
        OP_STRAP: tile_id = program_mem[index][2:0];
        default: begin
        end
      endcase
    end
    expected_count = -1;
    for (int index = 0; index < EXPECTED_DEPTH && expected_count < 0; index++) begin
      if (expected_mem[index][67]) begin
        expected_count = index;
      end
    end
    if (program_count <= 0 || expected_count < 0) begin
      fail($sformatf("case files under %s are missing or have no end marker", folder));
    end
    // Bad expectations, to see the compare fail
    if (corrupt_beat >= 0 && corrupt_beat < expected_count) begin
      expected_mem[corrupt_beat][0] = !expected_mem[corrupt_beat][0];
    end
    expected_count += expect_delta;
    $display("case %s: %0d program entries, %0d samples, %0d replica words, %0d cand_ beats", name,
             program_count, samples, taps, expected_count);
  endtask

  // Candidate link and readiness checks, on the values of the cycle that ends

  function automatic bit is_end_beat(input logic [63:0] beat);
    return beat[63:62] == 2'b10;
  endfunction

  task automatic take_beat(input logic [63:0] beat);
    int delay;
    if (held_release.size() >= CREDITS) begin
      fail($sformatf("cand_ beat 0x%016h sent without a credit (%0d beats held)", beat, held_release.size()));
    end
    if (expected_index >= expected_count) begin
      fail($sformatf("cand_ beat 0x%016h beyond the %0d expected", beat, expected_count));
    end else if (beat !== expected_mem[expected_index][63:0]) begin
      fail($sformatf("cand_ beat %0d: expected 0x%016h, got 0x%016h", expected_index,
                     expected_mem[expected_index][63:0], beat));
    end
    expected_index++;
    beats_taken++;
    block_beats++;
    if (is_end_beat(beat)) begin
      blocks_ended++;
    end

    // Release time of the top's buffer entry
    credit_random = shuffle(credit_random);
    case (credit_mode)
      CREDIT_AT_ONCE: delay = 0;
      CREDIT_SHORT: delay = below(credit_random, 9);
      default: delay = below(credit_random, 8) == 0 ? 100 + below(credit_random >> 8, 200)
                                                      : below(credit_random >> 8, 40);
    endcase
    held_release.push_back(cycle + longint'(delay));
  endtask

  always @(posedge core_clk) begin : port_checks
    if (judging) begin
      // No transfer while the tile is in reset
      if (in_reset && cycle >= reset_fall_cycle + 2) begin
        if (cand_valid !== 1'b0) begin
          fail("cand_valid is high while the tile is in reset");
        end
        if (bc_ready !== 1'b0) begin
          fail("bc_ready is high while the tile is in reset");
        end
      end

      // Readiness against the block in flight
      if (block_in_flight && cycle >= field_cycle + 2 && bc_ready !== 1'b0) begin
        fail($sformatf("bc_ready is high %0d cycles after field 0, with the block in flight", cycle - field_cycle));
      end
      if (!in_reset && !block_in_flight && blocks_ended == blocks_sent && cycle >= reset_rise_cycle + 3
          && cycle >= block_end_cycle + 2 && bc_ready !== 1'b1) begin
        fail("bc_ready is low with every block ended and no block in flight");
      end

      if (cand_valid === 1'b1) begin
        take_beat(cand_data);
      end
    end
  end

  // Credit return: one cand_ready pulse for each beat released from the buffer
  always @(negedge core_clk) begin : credit_return
    cand_ready = 1'b0;
    if (in_reset) begin
      held_release.delete();
    end else if (held_release.size() > 0 && held_release[0] <= cycle) begin
      void'(held_release.pop_front());
      cand_ready = 1'b1;
      credits_returned++;
    end
  end

  // Port drive, at the falling edge

  task automatic step();
    @(negedge core_clk);
  endtask

  task automatic idle_lines();
    junk_random = shuffle(junk_random);
    bc_smp_valid = 1'b0;
    bc_tap_valid = 1'b0;
    bc_fld_valid = 1'b0;
    bc_start = 1'b0;
    cfg_valid = 1'b0;
    if (junk_lines) begin
      bc_sample = junk_random[15:0];
      bc_replica = junk_random[31:8];
      bc_fld_idx = junk_random[2:0];
      bc_pass = junk_random[3];
      cfg_tile = junk_random[6:4];
      junk_random = shuffle(junk_random);
      cfg_data = junk_random[23:0];
    end else begin
      bc_sample = '0;
      bc_replica = '0;
      bc_fld_idx = '0;
      bc_pass = 1'b0;
      cfg_tile = '0;
      cfg_data = '0;
    end
  endtask

  task automatic drive_write(input logic [2:0] tile, input logic [23:0] data);
    cfg_valid = 1'b1;
    cfg_tile = tile;
    cfg_data = data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step();
      idle_lines();
    end
  endtask

  // Reset pin low from now, with writes at cycles counted from its fall
  task automatic reset_tile(input int cycles, input logic [2:0] strap, input int first_write, input int writes);
    int last;
    last = cycles;
    for (int index = 0; index < writes; index++) begin
      last = write_cycle(first_write + index) > last ? write_cycle(first_write + index) : last;
    end
    for (int count = 0; count <= last; count++) begin
      if (count > 0) begin
        step();
      end
      idle_lines();
      if (count == 0) begin
        core_rst_n = 1'b0;
        in_reset = 1'b1;
        reset_fall_cycle = cycle;
      end
      if (count == 1) begin
        tile_id = strap;
      end
      if (count == cycles) begin
        core_rst_n = 1'b1;
        reset_rise_cycle = cycle;
      end
      for (int index = 0; index < writes; index++) begin
        if (write_cycle(first_write + index) == count) begin
          drive_write(program_mem[first_write + index][26:24], program_mem[first_write + index][23:0]);
        end
      end
    end
  endtask

  // End of a reset: the cut block's unsent beats are dropped, the top's buffer
  // is empty, and the next block starts from an idle tile
  always @(posedge core_clk) begin : reset_end
    if (in_reset && core_rst_n === 1'b1 && cycle > reset_rise_cycle) begin
      in_reset <= 1'b0;
      while (expected_index < expected_count && expected_mem[expected_index][64]) begin
        expected_index++;
      end
      blocks_ended = blocks_sent;
      block_in_flight = 1'b0;
      held_release.delete();
    end
  end

  function automatic int write_cycle(input int index);
    return int'(program_mem[index][43:27]) - 65536;
  endfunction

  // Program

  task automatic wait_until(input string what, input longint limit);
    longint begin_cycle;
    begin_cycle = cycle;
    while (!check_condition(what)) begin
      if (cycle - begin_cycle > limit) begin
        fail($sformatf("time-out after %0d cycles waiting for %s (%0d of %0d beats taken, %0d of %0d blocks ended)",
                       limit, what, expected_index, expected_count, blocks_ended, blocks_sent));
      end
      step();
      idle_lines();
    end
  endtask

  function automatic bit check_condition(input string what);
    if (what == "bc_ready") begin
      return bc_ready === 1'b1 && !in_reset;
    end
    if (what == "drain") begin
      return blocks_ended == blocks_sent && held_release.size() == 0 && !in_reset && cycle > reset_rise_cycle + 3;
    end
    if (what == "first beat") begin
      return block_beats > 0;
    end
    return 1'b0;
  endfunction

  task automatic print_marks();
    if (mark_power_start) begin
      $display("FIGURE power_start_ns %0d", longint'($realtime));
      mark_power_start = 1'b0;
    end
    if (mark_power_end) begin
      $display("FIGURE power_end_ns %0d", longint'($realtime));
      mark_power_end = 1'b0;
    end
    if (mark_throughput_start) begin
      throughput_first_cycle = cycle;
      throughput_blocks = 0;
      throughput_counting = 1'b1;
      mark_throughput_start = 1'b0;
    end else if (throughput_counting) begin
      throughput_blocks++;
    end
    if (mark_throughput_end && throughput_counting) begin
      longint cycles;
      cycles = cycle - throughput_first_cycle;
      $display("throughput: %0d blocks in %0d cycles", throughput_blocks, cycles);
      $display("FIGURE position_cycles %0d", (cycles + longint'(throughput_blocks * LANES) - 1)
                                             / longint'(throughput_blocks * LANES));
      mark_throughput_end = 1'b0;
      throughput_counting = 1'b0;
    end
  endtask

  // A block from its BLOCK entry up to GO: fields, writes and a reset
  task automatic run_block(input int first, input int last);
    int sample_offset;
    int tap_base;
    int lead;
    int first_sample;
    int begin_at;
    int end_at;
    int reset_at;
    int reset_kind;
    int reset_cycles;
    logic [2:0] reset_strap;
    logic [23:0] fields [5];
    int field_count;
    int writes [$];
    bit reset_pending;

    sample_offset = int'(program_mem[first][15:0]);
    tap_base = TAPS * int'(program_mem[first][19:16]);
    lead = int'(program_mem[first][27:20]);
    field_count = 0;
    reset_pending = 1'b0;
    reset_at = 0;
    reset_kind = RESET_IN_BLOCK;
    reset_cycles = 0;
    reset_strap = tile_id;
    for (int index = first + 1; index < last; index++) begin
      case (program_mem[index][47:44])
        OP_FIELD: begin
          fields[field_count] = program_mem[index][23:0];
          field_count++;
        end
        OP_CFG: writes.push_back(index);
        OP_RESET: begin
          reset_pending = 1'b1;
          reset_at = int'(program_mem[index][15:0]) - 32768;
          reset_cycles = int'(program_mem[index][31:16]);
          reset_strap = program_mem[index][34:32];
          reset_kind = int'(program_mem[index][37:35]);
        end
        default: fail($sformatf("program entry %0d is no part of a block", index));
      endcase
    end
    if (field_count != 5) begin
      fail($sformatf("block at program entry %0d has %0d fields", first, field_count));
    end

    // Start on bc_ready, after the gap and the pace
    first_sample = 2 + lead;
    begin_at = 0;
    end_at = first_sample + 2 * PASS_BEATS - 1;
    foreach (writes[index]) begin
      begin_at = write_cycle(writes[index]) < begin_at ? write_cycle(writes[index]) : begin_at;
      end_at = write_cycle(writes[index]) > end_at ? write_cycle(writes[index]) : end_at;
    end
    if (reset_pending && reset_kind == RESET_IN_BLOCK && reset_at > end_at) begin
      end_at = reset_at;
    end
    wait_until("bc_ready", WAIT_LIMIT_CYCLES);
    repeat (start_gap) begin
      step();
      idle_lines();
    end
    while (cycle - begin_at < last_field_cycle + pace_cycles) begin
      step();
      idle_lines();
    end

    for (int time_step = begin_at; time_step <= end_at; time_step++) begin
      int beat;
      int pass;
      step();
      idle_lines();
      if (time_step == 0) begin
        print_marks();
        field_cycle = cycle;
        last_field_cycle = cycle;
        block_in_flight = 1'b1;
        blocks_sent++;
        block_beats = 0;
      end
      if (time_step >= 0 && time_step <= 2) begin
        bc_fld_valid = 1'b1;
        bc_fld_idx = 3'(time_step);
        bc_replica = fields[time_step];
      end
      beat = time_step - first_sample;
      if (beat >= 0 && beat < 2 * PASS_BEATS) begin
        pass = beat / PASS_BEATS;
        beat = beat % PASS_BEATS;
        bc_smp_valid = 1'b1;
        bc_sample = pass == 1 ? sample_mem[sample_offset + beat][31:16] : sample_mem[sample_offset + beat][15:0];
        bc_start = beat == 0;
        if (beat == 0 || !pass_junk) begin
          bc_pass = pass == 1;
        end
        if (beat < TAPS) begin
          bc_tap_valid = 1'b1;
          bc_replica = tap_mem[tap_base + beat];
        end else if (pass == 1 && beat < TAPS + 2) begin
          bc_fld_valid = 1'b1;
          bc_fld_idx = 3'(3 + beat - TAPS);
          bc_replica = fields[3 + beat - TAPS];
        end else begin
          bc_replica = '0;
        end
        if (!junk_lines) begin
          bc_fld_idx = bc_fld_valid ? bc_fld_idx : '0;
        end
      end
      if (time_step == first_sample + 2 * PASS_BEATS) begin
        block_in_flight = 1'b0;
        block_end_cycle = cycle;
      end
      foreach (writes[index]) begin
        if (write_cycle(writes[index]) == time_step) begin
          drive_write(program_mem[writes[index]][26:24], program_mem[writes[index]][23:0]);
        end
      end
      if (reset_pending && reset_kind == RESET_IN_BLOCK && time_step == reset_at) begin
        reset_tile(reset_cycles, reset_strap, 0, 0);
        return;
      end
    end
    block_in_flight = 1'b0;
    block_end_cycle = cycle;

    if (reset_pending && reset_kind == RESET_AFTER_FIRST_BEAT) begin
      wait_until("first beat", WAIT_LIMIT_CYCLES);
      repeat (reset_at) begin
        step();
        idle_lines();
      end
      step();
      reset_tile(reset_cycles, reset_strap, 0, 0);
    end
  endtask

  task automatic run_program();
    int index;
    index = 0;
    while (index < program_count) begin
      logic [43:0] argument;
      argument = program_mem[index][43:0];
      case (program_mem[index][47:44])
        OP_SAMPLE, OP_TAP, OP_STRAP: index++;
        OP_MODE: begin
          credit_mode = int'(argument[3:0]);
          junk_lines = argument[4];
          pass_junk = argument[5];
          start_gap = int'(argument[15:8]);
          pace_cycles = int'(argument[31:16]);
          index++;
        end
        OP_MARK: begin
          case (int'(argument[3:0]))
            MARK_POWER_START: mark_power_start = 1'b1;
            MARK_POWER_END: mark_power_end = 1'b1;
            MARK_THROUGHPUT_START: mark_throughput_start = 1'b1;
            default: mark_throughput_end = 1'b1;
          endcase
          index++;
        end
        OP_IDLE: begin
          idle(int'(argument[31:0]));
          index++;
        end
        OP_DRAIN: begin
          wait_until("drain", WAIT_LIMIT_CYCLES);
          index++;
        end
        OP_CFG: begin
          step();
          idle_lines();
          drive_write(argument[26:24], argument[23:0]);
          index++;
        end
        OP_RESET: begin
          int writes;
          writes = int'(argument[43:40]);
          step();
          reset_tile(int'(argument[31:16]), argument[34:32], index + 1, writes);
          index += 1 + writes;
        end
        OP_BLOCK: begin
          int last;
          last = index + 1;
          while (last < program_count && program_mem[last][47:44] != OP_GO) begin
            last++;
          end
          run_block(index, last);
          index = last + 1;
        end
        default: fail($sformatf("program entry %0d has an unknown operation %0d", index, program_mem[index][47:44]));
      endcase
    end
    wait_until("drain", WAIT_LIMIT_CYCLES);
    idle(FINAL_QUIET_CYCLES);
    if (expected_index != expected_count) begin
      fail($sformatf("%0d of %0d cand_ beats came", expected_index, expected_count));
    end
    $display("case %s: %0d blocks, %0d beats, %0d credits returned, done at cycle %0d", case_name, blocks_sent,
             beats_taken, credits_returned, cycle);
  endtask

  // Watchdog
  initial begin : watchdog
    wait (clocks_on);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run took over %0.0f ns", watchdog_ns));
  end

  // Main sequence
  initial begin : main
    test_name = "";
    case_name = "";
    failed = 1'b0;
    clocks_on = 1'b0;
    cycle = 0;
    judging = 1'b0;
    in_reset = 1'b1;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
    block_in_flight = 1'b0;
    field_cycle = 0;
    block_end_cycle = 0;
    last_field_cycle = 0;
    blocks_sent = 0;
    blocks_ended = 0;
    block_beats = 0;
    expected_index = 0;
    expected_count = 0;
    beats_taken = 0;
    credits_returned = 0;
    credit_mode = CREDIT_AT_ONCE;
    junk_lines = 1'b0;
    pass_junk = 1'b0;
    start_gap = 0;
    pace_cycles = 0;
    mark_power_start = 1'b0;
    mark_power_end = 1'b0;
    mark_throughput_start = 1'b0;
    mark_throughput_end = 1'b0;
    throughput_counting = 1'b0;
    throughput_first_cycle = 0;
    throughput_blocks = 0;
    held_release.delete();

    core_rst_n = 1'b0;
    tile_id = 3'd0;
    cand_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    idle_lines();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.943;
    end
    if (!$value$plusargs("corrupt_beat=%d", corrupt_beat)) begin
      corrupt_beat = -1;
    end
    if (!$value$plusargs("expect_delta=%d", expect_delta)) begin
      expect_delta = 0;
    end
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = 1000000.0;
    end
    junk_random = shuffle(32'h9E37_79B9 ^ 32'(seed));
    credit_random = shuffle(32'h85EB_CA6B ^ 32'(seed));
    for (int round = 0; round < 4; round++) begin
      junk_random = shuffle(junk_random);
      credit_random = shuffle(credit_random);
    end
    core_high_ns = real'(longint'(core_period_ns * 500.0 + 0.5)) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);

    load_case(test_name);
    if (program_mem[0][47:44] == OP_END) begin
      fail($sformatf("unknown test '%s'", test_name));
    end

    // Reset from time 0, then judge the ports
    clocks_on = 1'b1;
    repeat (START_RESET_CYCLES) begin
      step();
    end
    reset_fall_cycle = cycle - START_RESET_CYCLES;
    core_rst_n = 1'b1;
    reset_rise_cycle = cycle;
    judging = 1'b1;

    run_program();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
