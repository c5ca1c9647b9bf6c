// Tile resets of the minimum length, with a write and a block in the first cycle after
module cse_tile_reset_min_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAPS = cse_pkg::TAPS;
  localparam int PASS_BEATS = cse_pkg::PASS_BEATS;
  localparam int PROGRAM_DEPTH = 16384;
  localparam int SAMPLE_DEPTH = 8192;
  localparam int TAP_DEPTH = 8 * TAPS;
  localparam int EXPECTED_DEPTH = 8192;
  localparam int BLOCK_DEPTH = 64;
  localparam int CREDITS = 4;
  localparam int CREDIT_DELAY = 3;
  localparam int RESET_LOW_CYCLES = 1;
  localparam int CUT_AFTER_CYCLES = 30;
  localparam int WAIT_LIMIT_CYCLES = 5000;
  localparam real HALF_PERIOD_NS = 0.4715;

  localparam logic [3:0] OP_SAMPLE = 4'd1;
  localparam logic [3:0] OP_TAP = 4'd2;
  localparam logic [3:0] OP_BLOCK = 4'd4;
  localparam logic [3:0] OP_FIELD = 4'd5;
  localparam logic [3:0] OP_END = 4'd15;

  // Blocks of the tile bench's reset case, named by p0 and threshold
  localparam string CASE_FOLDER = "tests/cases/tile/reset/";
  localparam logic [2:0] FIRST_STRAP = 3'd7;
  localparam logic [2:0] CUT_STRAP = 3'd6;
  localparam logic [23:0] LOST_INCREMENT = 24'h333333;
  localparam logic [23:0] WRITTEN_INCREMENT = 24'h123456;
  localparam logic [40:0] LOW_THRESHOLD = 41'h200000;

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
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Case data
  logic [47:0] program_mem [PROGRAM_DEPTH];
  logic [67:0] expected_mem [EXPECTED_DEPTH];
  logic [31:0] sample_mem [SAMPLE_DEPTH];
  logic [23:0] tap_mem [TAP_DEPTH];
  int          block_offset [BLOCK_DEPTH];
  int          block_taps [BLOCK_DEPTH];
  int          block_lead [BLOCK_DEPTH];
  logic [23:0] block_fields [BLOCK_DEPTH][5];
  int          block_count;
  int          expected_count;

  // Run state
  string       fault;
  bit          failed;
  longint      cycle;
  bit          judging;
  bit          in_reset;
  longint      fall_cycle;
  longint      rise_cycle;
  bit          block_in_flight;
  longint      field_cycle;
  int          block_beats;
  int          beats_taken;
  int          beats_dropped;
  logic [67:0] expected_beats [$];
  longint      held_release [$];

  task automatic fail(input string message);
    if (!failed) begin
      $display("RESET-MIN FAIL %s (fault %s, cycle %0d)", message, fault, cycle);
    end
    failed = 1'b1;
    $finish;
  endtask

  // Clock, cycles counted at the rising edge
  initial begin : clock
    core_clk = 1'b0;
    forever begin
      #(HALF_PERIOD_NS);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Case files
  task automatic load_case();
    int samples;
    int taps;
    int fields;
    for (int index = 0; index < PROGRAM_DEPTH; index++) begin
      program_mem[index] = {OP_END, 44'd0};
    end
    for (int index = 0; index < EXPECTED_DEPTH; index++) begin
      expected_mem[index] = {4'h8, 64'd0};
    end
    $readmemh({CASE_FOLDER, "prog.hex"}, program_mem);
    $readmemh({CASE_FOLDER, "cand.hex"}, expected_mem);

    samples = 0;
    taps = 0;
    fields = 0;
    block_count = 0;
    for (int index = 0; index < PROGRAM_DEPTH && program_mem[index][47:44] != OP_END; index++) begin
      case (program_mem[index][47:44])
        OP_SAMPLE: begin
          sample_mem[samples] = program_mem[index][31:0];
          samples++;
        end
        OP_TAP: begin
          tap_mem[taps] = program_mem[index][23:0];
          taps++;
        end
        OP_BLOCK: begin
          block_offset[block_count] = int'(program_mem[index][15:0]);
          block_taps[block_count] = TAPS * int'(program_mem[index][19:16]);
          block_lead[block_count] = int'(program_mem[index][27:20]);
          block_count++;
          fields = 0;
        end
        OP_FIELD: begin
          block_fields[block_count - 1][fields] = program_mem[index][23:0];
          fields++;
        end
        default: begin
        end
      endcase
    end
    expected_count = 0;
    while (expected_count < EXPECTED_DEPTH && !expected_mem[expected_count][67]) begin
      expected_count++;
    end
    if (block_count == 0 || expected_count == 0) begin
      fail({"no blocks or no cand_ beats under ", CASE_FOLDER});
    end
  endtask

  function automatic int find_block(input logic [23:0] p0, input logic [40:0] threshold);
    for (int block = 0; block < block_count; block++) begin
      if (block_fields[block][0] == p0 && {block_fields[block][4][16:0], block_fields[block][3]} == threshold) begin
        return block;
      end
    end
    return -1;
  endfunction

  // A block of the case, with its beats queued for the compare
  task automatic pick_block(input logic [23:0] p0, input logic [40:0] threshold, input bit cut, output int block);
    block = find_block(p0, threshold);
    if (block < 0) begin
      fail($sformatf("the case has no block with p0 %0d", p0));
    end
    expect_block(block, cut);
  endtask

  function automatic bit is_end_beat(input logic [63:0] beat);
    return beat[63:62] == 2'b10;
  endfunction

  // The case's beats of a block end with its end-of-block beat, found by pp0
  // and by the flag that marks the beats of a block cut by a reset
  task automatic expect_block(input int block, input bit cut);
    int last;
    int first;
    last = -1;
    for (int index = 0; index < expected_count && last < 0; index++) begin
      if (is_end_beat(expected_mem[index][63:0]) && expected_mem[index][42:25] == block_fields[block][1][17:0]
          && expected_mem[index][64] == cut) begin
        last = index;
      end
    end
    if (last < 0) begin
      fail($sformatf("the case has no beats for the block with p0 %0d", block_fields[block][0]));
    end
    first = last;
    while (first > 0 && !is_end_beat(expected_mem[first - 1][63:0])) begin
      first--;
    end
    for (int index = first; index <= last; index++) begin
      expected_beats.push_back(expected_mem[index]);
    end
  endtask

  // Port side: checks on the values of the cycle that ends, then the top's buffer
  always @(posedge core_clk) begin : port_side
    if (in_reset && cycle >= fall_cycle + 2) begin
      if (cand_valid !== 1'b0) begin
        fail("cand_valid is high while the tile is in reset");
      end
      if (bc_ready !== 1'b0) begin
        fail("bc_ready is high while the tile is in reset");
      end
    end
    if (block_in_flight && cycle >= field_cycle + 2 && bc_ready !== 1'b0) begin
      fail($sformatf("bc_ready is high %0d cycles after field 0", cycle - field_cycle));
    end
    if (cycle == rise_cycle + 2 && bc_ready !== 1'b1) begin
      fail("bc_ready is low in the second cycle after the pin rises");
    end

    if (judging && cand_valid === 1'b1) begin
      if (held_release.size() >= CREDITS) begin
        fail("cand_ beat sent without a credit");
      end
      if (expected_beats.size() == 0) begin
        fail($sformatf("cand_ beat 0x%016h beyond the expected ones", cand_data));
      end else if (cand_data !== expected_beats[0][63:0]) begin
        fail($sformatf("cand_ beat: expected 0x%016h, got 0x%016h", expected_beats[0][63:0], cand_data));
      end
      void'(expected_beats.pop_front());
      held_release.push_back(cycle + CREDIT_DELAY);
      block_beats++;
      beats_taken++;
    end

    if (in_reset && core_rst_n === 1'b1 && cycle > rise_cycle) begin
      in_reset = 1'b0;
      judging = 1'b1;
    end
  end

  always @(negedge core_clk) begin : credit_return
    cand_ready = 1'b0;
    if (!in_reset && held_release.size() > 0 && held_release[0] <= cycle) begin
      void'(held_release.pop_front());
      cand_ready = 1'b1;
    end
  end

  // Port drive, at the falling edge
  task automatic step();
    @(negedge core_clk);
    idle_lines();
  endtask

  task automatic idle_lines();
    bc_smp_valid = 1'b0;
    bc_sample = '0;
    bc_tap_valid = 1'b0;
    bc_fld_valid = 1'b0;
    bc_fld_idx = '0;
    bc_replica = '0;
    bc_start = 1'b0;
    bc_pass = 1'b0;
    cfg_valid = 1'b0;
    cfg_tile = '0;
    cfg_data = '0;
  endtask

  task automatic write(input logic [2:0] tile, input logic [23:0] data);
    cfg_valid = 1'b1;
    cfg_tile = tile;
    cfg_data = data;
  endtask

  // The pin low for the given cycles from this one, then high. Returns in the
  // first cycle with the pin high, whose end is the tile's last edge in reset.
  task automatic pulse_reset(input logic [2:0] strap, input int low_cycles);
    tile_id = strap;
    in_reset = 1'b1;
    fall_cycle = cycle;
    core_rst_n = low_cycles == 0;
    repeat (low_cycles == 0 ? 1 : low_cycles) begin
      step();
    end
    core_rst_n = 1'b1;
    rise_cycle = cycle;
  endtask

  // Into the first cycle after the reset. The beats of the last cycle are
  // taken, so a cut block's unsent beats are dropped and the top's buffer is
  // empty.
  task automatic step_out_of_reset();
    step();
    while (expected_beats.size() > 0 && expected_beats[0][64]) begin
      void'(expected_beats.pop_front());
      beats_dropped++;
    end
    held_release.delete();
  endtask

  // A block with field 0 in this cycle, as the top sends it
  task automatic send_block(input int block);
    int first_sample;
    first_sample = 2 + block_lead[block];
    block_in_flight = 1'b1;
    field_cycle = cycle;
    block_beats = 0;
    for (int time_step = 0; time_step < first_sample + 2 * PASS_BEATS; time_step++) begin
      int beat;
      int pass;
      if (time_step > 0) begin
        step();
      end
      if (time_step <= 2) begin
        bc_fld_valid = 1'b1;
        bc_fld_idx = 3'(time_step);
        bc_replica = block_fields[block][time_step];
      end
      beat = time_step - first_sample;
      if (beat >= 0) begin
        pass = beat / PASS_BEATS;
        beat = beat % PASS_BEATS;
        bc_smp_valid = 1'b1;
        bc_sample = pass == 1 ? sample_mem[block_offset[block] + beat][31:16]
                              : sample_mem[block_offset[block] + beat][15:0];
        bc_start = beat == 0;
        bc_pass = pass == 1;
        if (beat < TAPS) begin
          bc_tap_valid = 1'b1;
          bc_replica = tap_mem[block_taps[block] + beat];
        end else if (pass == 1 && beat < TAPS + 2) begin
          bc_fld_valid = 1'b1;
          bc_fld_idx = 3'(3 + beat - TAPS);
          bc_replica = block_fields[block][3 + beat - TAPS];
        end
      end
    end
    step();
    block_in_flight = 1'b0;
  endtask

  task automatic wait_for(input string what);
    longint begin_cycle;
    begin_cycle = cycle;
    forever begin
      if (what == "bc_ready" && bc_ready === 1'b1) begin
        return;
      end
      if (what == "beat" && block_beats > 0) begin
        return;
      end
      if (what == "drain" && expected_beats.size() == 0 && held_release.size() == 0) begin
        return;
      end
      if (cycle - begin_cycle > WAIT_LIMIT_CYCLES) begin
        fail($sformatf("time-out waiting for %s, %0d beats still expected", what, expected_beats.size()));
      end
      step();
    end
  endtask

  initial begin : main
    int block;
    failed = 1'b0;
    cycle = 0;
    judging = 1'b0;
    in_reset = 1'b1;
    fall_cycle = 0;
    rise_cycle = 0;
    block_in_flight = 1'b0;
    field_cycle = 0;
    block_beats = 0;
    beats_taken = 0;
    beats_dropped = 0;
    cand_ready = 1'b0;
    idle_lines();
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    load_case();

    // From the random start state, the pin low in the first cycle only. The
    // write in the cycle after is lost. In the next one the tile takes a
    // write and field 0, and the block keeps the strap's reset increment
    // because the write lands in the same cycle as field 0.
    pulse_reset(FIRST_STRAP, RESET_LOW_CYCLES);
    write(FIRST_STRAP, fault == "early_write" ? WRITTEN_INCREMENT : LOST_INCREMENT);
    if (fault != "early_block") begin
      step_out_of_reset();
      if (fault != "early_write") begin
        write(FIRST_STRAP, WRITTEN_INCREMENT);
      end
    end
    pick_block(24'd77, LOW_THRESHOLD, 1'b0, block);
    send_block(block);

    // The written increment applies from the next block
    wait_for("bc_ready");
    step();
    pick_block(24'd78, LOW_THRESHOLD, 1'b0, block);
    send_block(block);
    wait_for("drain");

    // A reset alone with a new strap and a block at once, then a reset while
    // that block's candidates are sent, which cuts it and changes the strap
    step();
    pulse_reset(CUT_STRAP, RESET_LOW_CYCLES);
    step_out_of_reset();
    pick_block(24'd6000, 41'd0, 1'b1, block);
    send_block(block);
    wait_for("beat");
    repeat (CUT_AFTER_CYCLES) begin
      step();
    end
    pulse_reset(FIRST_STRAP, fault == "short_reset" ? RESET_LOW_CYCLES - 1 : RESET_LOW_CYCLES);
    step_out_of_reset();
    pick_block(24'd6000, LOW_THRESHOLD, 1'b0, block);
    send_block(block);
    wait_for("drain");

    repeat (20) begin
      step();
    end
    if (bc_ready !== 1'b1) begin
      fail("bc_ready is low with every block ended");
    end
    $display("%0d cand_ beats compared, %0d beats of the cut block dropped", beats_taken, beats_dropped);
    $display("RESET-MIN PASS (fault %s, %0d cycles)", fault, cycle);
    $finish;
  end

endmodule
