// Self-checking top-level testbench of the cell-search engine
module cse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = cse_pkg::LANES;
  localparam int STIM_DEPTH = 65536;
  localparam int RESULT_DEPTH = 4096;
  localparam int AFC_DEPTH = 1024;
  localparam logic [31:0] ABORT_WORD = 32'hF800_0000;
  localparam logic [31:0] SYNC_WORD = 32'hF000_0000;
  localparam real FAB_PERIOD_NS = 2.0;
  localparam real RESET_MIN_NS = 20.0;
  localparam real RESET_EFFECT_NS = 10.0;
  localparam real LINK_RETURN_NS = 50.0;
  localparam real IDLE_LIMIT_NS = 150000.0;
  localparam int SAMPLE_CYCLES = 138;
  localparam int PHASE_INC_RESET [8] = '{-76459, -54613, -32768, -10923, 10923, 32768, 54613, 76459};
  localparam int POWER_WINDOW_CYCLES = 46000;
  localparam int THROUGHPUT_POSITIONS = 160;
  localparam int HISTORY_SAMPLES = 512;
  localparam real STALL_LIMIT_NS = 100000.0;
  localparam int LINK_RESET_TRIALS = 16;
  localparam int AFC_RESET_TRIALS = 8;
  localparam int LATE_FILLER_SAMPLES = 8453100;
  localparam int FILLER_PACKET_SAMPLES = 4096;
  localparam real WATCHDOG_NS = 6000000.0;
  localparam real LATE_WATCHDOG_NS = 20000000.0;

  localparam int PACE_FULL = 0;
  localparam int PACE_BURST = 1;
  localparam int PACE_SAMPLE = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_STOP = 3;

  // Design ports
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [31:0] smp_data = '0;
  logic smp_last = 1'b0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [31:0] res_data;
  logic res_last;
  logic afc_valid;
  logic afc_ready = 1'b0;
  logic [31:0] afc_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  cse_top dut (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .core_rst_n (core_rst_n),
    .fab_rst_n  (fab_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .smp_last   (smp_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .afc_valid  (afc_valid),
    .afc_ready  (afc_ready),
    .afc_data   (afc_data),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name = "";
  string part_name = "";
  int seed = 1;
  real core_period_ns = 0.943;
  real core_high_ns = 0.472;
  real core_low_ns = 0.471;
  real core_phase_ns = 0.0;
  real fab_phase_ns = 0.0;
  bit clocks_on = 1'b0;
  bit failed = 1'b0;
  longint core_cycle = 0;

  // Random streams
  logic [31:0] gap_random = 32'h1;
  logic [31:0] result_random = 32'h2;
  logic [31:0] afc_random = 32'h3;
  logic [31:0] timing_random = 32'h4;

  // Case data
  logic [35:0] stim_mem [STIM_DEPTH];
  logic [35:0] result_mem [RESULT_DEPTH];
  logic [35:0] afc_mem [AFC_DEPTH];
  longint sample_cycle [STIM_DEPTH];
  string case_name = "";
  int stim_count = 0;
  int stim_samples = 0;
  int result_count = 0;
  int afc_count = 0;
  int drain_cycles = 1000;
  int tile_shift = 0;
  int root_shift = 0;

  // Sample link sender
  bit offer_valid = 1'b0;
  logic [31:0] offer_data = '0;
  logic offer_last = 1'b0;
  int offer_index = -1;
  int stim_taken = 0;
  int samples_taken = 0;
  int smp_words_taken = 0;
  bit packet_open = 1'b0;
  bit sender_busy = 1'b0;
  bit sender_stop = 1'b0;
  int pace_mode = PACE_FULL;
  int gap_percent = 0;
  int gap_max = 1;
  longint next_sample_cycle = 0;
  longint smp_stall_cycles = 0;

  // Result and AFC receivers
  int result_index = 0;
  int result_limit = 0;
  int afc_index = 0;
  int afc_limit = 0;
  int result_packet_words = 0;
  int packet_core_resets = 0;
  bit abort_required = 1'b0;
  int aborts_taken = 0;
  int result_mode = READY_LOW;
  int result_percent = 100;
  int result_run_max = 1;
  int result_run_left = 0;
  bit result_run_level = 1'b1;
  int result_stop = 0;
  int afc_mode = READY_LOW;
  int afc_percent = 100;
  int afc_run_max = 1;
  int afc_run_left = 0;
  bit afc_run_level = 1'b1;
  int afc_stop = 0;
  bit result_held = 1'b0;
  logic [32:0] result_held_word = '0;
  bit afc_held = 1'b0;
  logic [31:0] afc_held_word = '0;

  // Reset tracking
  real core_fall_ns = 0.0;
  real fab_fall_ns = 0.0;
  int core_reset_count = 1;
  bit core_effect_seen = 1'b0;
  bit fab_effect_seen = 1'b0;
  bit both_high_before = 1'b0;
  bit outputs_judged = 1'b0;
  bit pulse_done = 1'b1;
  real release_ns = 0.0;
  int release_taken = 0;
  real last_activity_ns = 0.0;

  // Sample link stall watch
  real stall_limit_ns = 0.0;
  int watched_words = 0;
  real watched_since_ns = 0.0;
  real longest_stall_ns = 0.0;

  // Link reset trials
  int packets_aborted = 0;
  int packets_whole = 0;
  int afc_words_moved = 0;

  // Common tasks

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, case %s, at %0.3f ns)", message, test_name, case_name, $realtime);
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

  function automatic real jitter_ns(input real range_ns);
    timing_random = shuffle(timing_random);
    return range_ns * real'(below(timing_random, 1000)) / 1000.0;
  endfunction

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Clocks

  initial begin : core_clock
    wait (clocks_on);
    #(core_phase_ns);
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin : fab_clock
    wait (clocks_on);
    #(fab_phase_ns);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Case files

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    drain_cycles = 1000;
    for (int index = 0; index < STIM_DEPTH; index++) begin
      stim_mem[index] = '0;
    end
    for (int index = 0; index < RESULT_DEPTH; index++) begin
      result_mem[index] = '0;
    end
    for (int index = 0; index < AFC_DEPTH; index++) begin
      afc_mem[index] = '0;
    end
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "res.hex"}, result_mem);
    $readmemh({folder, "afc.hex"}, afc_mem);

    // Lengths up to the end markers
    stim_count = -1;
    stim_samples = 0;
    for (int index = 0; index < STIM_DEPTH && stim_count < 0; index++) begin
      if (stim_mem[index][35]) begin
        stim_count = index;
      end else if (stim_mem[index][33]) begin
        stim_samples++;
      end
    end
    result_count = -1;
    for (int index = 0; index < RESULT_DEPTH && result_count < 0; index++) begin
      if (result_mem[index][35]) begin
        result_count = index;
      end
    end
    afc_count = -1;
    for (int index = 0; index < AFC_DEPTH && afc_count < 0; index++) begin
      if (afc_mem[index][35]) begin
        afc_count = index;
      end
    end
    if (stim_count <= 0 || result_count < 0 || afc_count < 0) begin
      fail($sformatf("case files under %s are missing or have no end marker", folder));
    end
    if (tile_shift != 0 || root_shift != 0) begin
      relabel_case();
      case_name = $sformatf("%s (tiles +%0d, roots +%0d)", name, tile_shift, root_shift);
    end
  endtask

  function automatic bit is_header(input int index);
    return index == 0 || stim_mem[index - 1][32];
  endfunction

  // First word after the header of the first packet of a type
  function automatic int packet_body(input logic [3:0] kind);
    for (int index = 0; index < stim_count; index++) begin
      if (is_header(index) && stim_mem[index][31:28] == kind && !stim_mem[index][32]) begin
        return index + 1;
      end
    end
    return -1;
  endfunction

  // Relabelled cases
  // Moving every phase increment, mask bit and replica root to another tile or root
  // changes only the labels of the results, because the combiner and refiner order
  // candidates by content. This lets every tile and root win a reported bin in some run.
  function automatic logic [2:0] tile_label(input logic [2:0] tile);
    return tile + 3'(tile_shift);
  endfunction

  function automatic logic [1:0] root_label(input logic [1:0] root);
    return 2'((int'(root) + root_shift) % 3);
  endfunction

  task automatic relabel_case();
    logic [35:0] word;
    logic [7:0] address;
    for (int index = 0; index < stim_count; index++) begin
      if (is_header(index) && !stim_mem[index][32] && stim_mem[index][31:28] == 4'd1) begin
        address = stim_mem[index][23:16];
        word = stim_mem[index + 1];
        if (address[7:3] == 5'b00010) begin
          stim_mem[index][18:16] = tile_label(address[2:0]);
        end else if (address == 8'h01) begin
          for (int tile = 0; tile < 8; tile++) begin
            stim_mem[index + 1][tile_label(3'(tile))] = word[tile];
          end
        end else if (address == 8'h02) begin
          for (int root = 0; root < 3; root++) begin
            stim_mem[index + 1][root_label(2'(root))] = word[root];
          end
        end
      end else if (is_header(index) && !stim_mem[index][32] && stim_mem[index][31:28] == 4'd2) begin
        for (int tap = index + 1; tap < stim_count && !stim_mem[tap - 1][32]; tap++) begin
          word = stim_mem[tap];
          for (int root = 0; root < 3; root++) begin
            stim_mem[tap][8 * root_label(2'(root)) +: 8] = word[8 * root +: 8];
          end
        end
      end
    end

    // Hypothesis and root fields of reports that found a cell, and of AFC words
    for (int index = 0; index < result_count; index += 3) begin
      if (result_mem[index][26]) begin
        result_mem[index][25:23] = tile_label(result_mem[index][25:23]);
        result_mem[index][22:21] = root_label(result_mem[index][22:21]);
      end
    end
    for (int index = 0; index < afc_count; index++) begin
      afc_mem[index][28:26] = tile_label(afc_mem[index][28:26]);
      afc_mem[index][30:29] = root_label(afc_mem[index][30:29]);
    end
  endtask

  task automatic set_labels(input int tiles, input int roots);
    tile_shift = tiles;
    root_shift = roots;
  endtask

  // Short case of zero samples
  // With zero input every energy and threshold is 0, and E > T never holds, so each
  // period ends in a report with found = 0. No case file is needed for it.
  task automatic put_word(inout int count, input logic [31:0] data, input bit last, input bit sample);
    stim_mem[count] = {2'b00, sample, last, data};
    count++;
  endtask

  task automatic put_config(inout int count, input logic [7:0] address, input logic [31:0] value);
    put_word(count, {4'd1, 4'd0, address, 16'd0}, 1'b0, 1'b0);
    put_word(count, value, 1'b1, 1'b0);
  endtask

  task automatic make_zero_case(input int periods);
    int count;
    int samples;
    int interval;
    count = 0;
    drain_cycles = 100;
    interval = LANES;
    case_name = $sformatf("zero-%0d", periods);
    put_word(count, SYNC_WORD, 1'b1, 1'b0);
    put_config(count, 8'h00, 32'd0);
    put_config(count, 8'h01, 32'hFF);
    put_config(count, 8'h02, 32'h7);
    put_config(count, 8'h03, 32'h100);
    put_config(count, 8'h04, 32'd2);
    put_config(count, 8'h05, 32'd0);
    put_config(count, 8'h06, 32'(interval));
    put_config(count, 8'h07, 32'((64'd1 << 32) / interval));
    put_config(count, 8'h08, 32'd0);
    put_config(count, 8'h09, 32'd0);
    for (int tile = 0; tile < 8; tile++) begin
      put_config(count, 8'h10 + 8'(tile), 32'(PHASE_INC_RESET[tile]) & 32'hFF_FFFF);
    end
    put_word(count, 32'h2000_0000, 1'b0, 1'b0);
    for (int tap = 0; tap < 4; tap++) begin
      put_word(count, 32'd0, tap == 3, 1'b0);
    end
    put_config(count, 8'h00, 32'd1);

    // Blocks 0 to 2 periods - 1, the last one ending at sample 2 periods LANES + 254
    samples = 2 * periods * LANES + 255;
    stim_samples = samples;
    for (int sample = 0; sample < samples; sample++) begin
      if (sample % 32 == 0) begin
        put_word(count, 32'd0, 1'b0, 1'b0);
      end
      put_word(count, 32'd0, sample % 32 == 31 || sample == samples - 1, 1'b1);
    end
    stim_mem[count] = 36'h8_0000_0000;
    stim_count = count;

    for (int period = 1; period <= periods; period++) begin
      result_mem[3 * period - 3] = {4'd0, 32'h1000_0000};
      result_mem[3 * period - 2] = {4'd0, 32'h0000_0000};
      result_mem[3 * period - 1] = {4'd1, 16'(period), 16'h0000};
    end
    result_count = 3 * periods;
    afc_count = 0;
  endtask

  // Sample link
  // The sender thread posts one word at a time. The word is driven at the falling edge
  // and taken at a rising edge with smp_ready high.

  always @(negedge fab_clk) begin
    smp_valid = offer_valid;
    if (offer_valid) begin
      smp_data = offer_data;
      smp_last = offer_last;
    end
  end

  always @(posedge fab_clk) begin
    if (smp_valid && smp_ready === 1'b1) begin
      offer_valid = 1'b0;
      smp_words_taken++;
      last_activity_ns = $realtime;
      if (offer_index >= 0) begin
        stim_taken = offer_index + 1;
        packet_open = !smp_last;
        if (stim_mem[offer_index][33]) begin
          sample_cycle[samples_taken] = core_cycle;
          samples_taken++;
        end
      end
    end
    if (smp_valid && smp_ready !== 1'b1) begin
      smp_stall_cycles++;
    end
  end

  // A restart that never frees the history holds the link for good. A held
  // static write or a full history waits at most until the blocks have drained
  // the history, about 50 blocks, so the restart runs fail well beyond that.
  always @(negedge fab_clk) begin : stall_watch
    if (!smp_valid || smp_words_taken != watched_words) begin
      watched_words = smp_words_taken;
      watched_since_ns = $realtime;
    end else if ($realtime - watched_since_ns > longest_stall_ns) begin
      longest_stall_ns = $realtime - watched_since_ns;
    end
    if (stall_limit_ns > 0.0 && $realtime - watched_since_ns > stall_limit_ns) begin
      fail($sformatf("time-out: the sample link took no word for %0.0f ns, with word %0d of %0d on offer (%0d samples taken)",
                     stall_limit_ns, stim_taken, stim_count, samples_taken));
    end
  end

  task automatic post_word(input logic [31:0] data, input logic last, input int index);
    offer_data = data;
    offer_last = last;
    offer_index = index;
    offer_valid = 1'b1;
    wait (!offer_valid);
  endtask

  task automatic pause_before(input int index);
    if (pace_mode == PACE_BURST) begin
      gap_random = shuffle(gap_random);
      if (below(gap_random, 100) < gap_percent) begin
        gap_random = shuffle(gap_random);
        repeat (1 + below(gap_random, gap_max)) begin
          if (!sender_stop) begin
            @(negedge fab_clk);
          end
        end
      end
    end
    if (stim_mem[index][33]) begin
      if (pace_mode == PACE_SAMPLE) begin
        while (!sender_stop && pace_mode == PACE_SAMPLE && core_cycle < next_sample_cycle) begin
          @(negedge fab_clk);
        end
        next_sample_cycle = next_sample_cycle + SAMPLE_CYCLES;
      end
    end
  endtask

  task automatic send_stream();
    sender_busy = 1'b1;
    for (int index = 0; index < stim_count; index++) begin
      if (!sender_stop) begin
        pause_before(index);
      end
      if (!sender_stop) begin
        post_word(stim_mem[index][31:0], stim_mem[index][32], index);
      end
    end
    sender_busy = 1'b0;
  endtask

  // The case's samples alone, from its first SAMPLES header, for a fabric
  // reset that keeps the configuration that the case writes
  task automatic send_samples();
    int first;
    sender_busy = 1'b1;
    first = packet_body(4'd0) - 1;
    if (first < 0) begin
      fail("the case has no SAMPLES packet");
    end
    for (int index = first; index < stim_count; index++) begin
      if (!sender_stop) begin
        pause_before(index);
      end
      if (!sender_stop) begin
        post_word(stim_mem[index][31:0], stim_mem[index][32], index);
      end
    end
    sender_busy = 1'b0;
  endtask

  // Result and AFC links

  function automatic bit next_ready(input int mode, input int percent, input int run_max, input int taken,
                                    input int stop, inout logic [31:0] state, inout int run_left,
                                    inout bit run_level);
    if (mode == READY_LOW) begin
      return 1'b0;
    end
    if (mode == READY_STOP) begin
      return taken < stop;
    end
    if (mode == READY_RANDOM) begin
      if (run_left == 0) begin
        state = shuffle(state);
        run_level = below(state, 100) < percent;
        state = shuffle(state);
        run_left = 1 + below(state, run_max);
      end
      run_left--;
      return run_level;
    end
    return 1'b1;
  endfunction

  always @(negedge fab_clk) begin
    res_ready = next_ready(result_mode, result_percent, result_run_max, result_index, result_stop, result_random,
                           result_run_left, result_run_level);
    afc_ready = next_ready(afc_mode, afc_percent, afc_run_max, afc_index, afc_stop, afc_random,
                           afc_run_left, afc_run_level);
  end

  task automatic take_result(input logic last, input logic [31:0] data);
    if (last && data == ABORT_WORD && result_packet_words > 0 && core_reset_count != packet_core_resets) begin
      // The receiver drops the cut packet
      result_packet_words = 0;
      abort_required = 1'b0;
      aborts_taken++;
      return;
    end
    if (abort_required) begin
      fail($sformatf("expected the abort word 0x%08h with res_last, got 0x%08h last %0d", ABORT_WORD, data, last));
    end else if (result_index >= result_limit) begin
      fail($sformatf("unexpected result word %0d: 0x%08h last %0d (%0d expected)", result_index, data, last,
                     result_count));
    end else if ({last, data} !== result_mem[result_index][32:0]) begin
      fail($sformatf("result word %0d: expected 0x%08h last %0d, got 0x%08h last %0d", result_index,
                     result_mem[result_index][31:0], result_mem[result_index][32], data, last));
    end
    result_index++;
    if (result_packet_words == 0) begin
      packet_core_resets = core_rst_n ? core_reset_count : core_reset_count - 1;
    end
    if (last) begin
      if (result_packet_words != 2) begin
        fail($sformatf("result packet of %0d words", result_packet_words + 1));
      end
      result_packet_words = 0;
    end else begin
      result_packet_words++;
    end
  endtask

  task automatic take_afc(input logic [31:0] data);
    if (afc_index >= afc_limit) begin
      fail($sformatf("unexpected AFC word %0d: 0x%08h (%0d expected)", afc_index, data, afc_count));
    end else if (data !== afc_mem[afc_index][31:0]) begin
      fail($sformatf("AFC word %0d: expected 0x%08h, got 0x%08h", afc_index, afc_mem[afc_index][31:0], data));
    end
    afc_index++;
  endtask

  // Port checks
  // A reset is in effect from 10 ns after its pin falls until the pin rises. Then the
  // links take and offer nothing, but for the abort word of a cut result packet.
  always @(posedge fab_clk) begin : port_checks
    bit core_effect;
    bit fab_effect;
    bit both_high;
    core_effect = !core_rst_n && ($realtime - core_fall_ns >= RESET_EFFECT_NS);
    fab_effect = !fab_rst_n && ($realtime - fab_fall_ns >= RESET_EFFECT_NS);
    both_high = core_rst_n && fab_rst_n;

    // Start of effect
    if (core_effect && !core_effect_seen) begin
      result_limit = result_index;
      afc_limit = afc_index;
      abort_required = result_packet_words > 0 && fab_rst_n;
    end
    if (fab_effect && !fab_effect_seen) begin
      result_limit = result_index;
      afc_limit = afc_index;
      abort_required = 1'b0;
    end
    core_effect_seen = core_effect;
    fab_effect_seen = fab_effect;
    if (core_effect && fab_effect) begin
      outputs_judged = 1'b1;
    end

    if (core_effect || fab_effect) begin
      if (smp_ready !== 1'b0) begin
        fail("smp_ready is not low while a reset is in effect");
      end
      if (afc_valid !== 1'b0) begin
        fail("afc_valid is not low while a reset is in effect");
      end
      if (res_valid !== 1'b0 && (fab_effect || result_packet_words == 0 || res_data !== ABORT_WORD || res_last !== 1'b1)) begin
        fail($sformatf("res_valid is high while a reset is in effect (0x%08h last %0d), and it is no abort word of a cut packet",
                       res_data, res_last));
      end
    end

    // Known values
    if (outputs_judged) begin
      if ($isunknown({smp_ready, res_valid, afc_valid})) begin
        fail("a control output is X or Z");
      end
      if (res_valid && $isunknown({res_last, res_data})) begin
        fail("res_data or res_last is X or Z while res_valid is high");
      end
      if (afc_valid && $isunknown(afc_data)) begin
        fail("afc_data is X or Z while afc_valid is high");
      end
    end

    // Valid, data and last hold until taken
    if (both_high && both_high_before) begin
      if (result_held && !(res_valid === 1'b1 && {res_last, res_data} === result_held_word)) begin
        fail($sformatf("result word 0x%08h was withdrawn or changed before it was taken", result_held_word[31:0]));
      end
      if (afc_held && !(afc_valid === 1'b1 && afc_data === afc_held_word)) begin
        fail($sformatf("AFC word 0x%08h was withdrawn or changed before it was taken", afc_held_word));
      end
    end
    result_held = res_valid === 1'b1 && !res_ready;
    result_held_word = {res_last, res_data};
    afc_held = afc_valid === 1'b1 && !afc_ready;
    afc_held_word = afc_data;
    both_high_before = both_high;

    // Transfers
    if (res_valid === 1'b1 && res_ready) begin
      last_activity_ns = $realtime;
      take_result(res_last, res_data);
    end
    if (afc_valid === 1'b1 && afc_ready) begin
      last_activity_ns = $realtime;
      take_afc(afc_data);
    end

    if ($realtime - last_activity_ns > IDLE_LIMIT_NS) begin
      fail($sformatf("no transfer on any link for %0.0f ns", IDLE_LIMIT_NS));
    end
  end

  always @(negedge core_rst_n) begin
    core_fall_ns = $realtime;
    core_reset_count++;
  end

  always @(negedge fab_rst_n) begin
    fab_fall_ns = $realtime;
    abort_required = 1'b0;
  end

  // The fabric-side receiver drops a packet that its own reset cut
  always @(posedge fab_rst_n) begin
    result_packet_words = 0;
  end

  // Resets

  task automatic pulse_resets(input bit core, input bit fab, input real fab_delay_ns, input real core_ns,
                              input real fab_ns);
    pulse_done = 1'b0;
    fork
      begin
        if (core) begin
          core_rst_n = 1'b0;
          #(core_ns);
          core_rst_n = 1'b1;
        end
      end
      begin
        if (fab) begin
          #(fab_delay_ns);
          fab_rst_n = 1'b0;
          #(fab_ns);
          fab_rst_n = 1'b1;
        end
      end
    join
    release_ns = $realtime;
    release_taken = smp_words_taken;
    pulse_done = 1'b1;
  endtask

  // Reset in mid-traffic, then resynchronize the sample link
  // The sender keeps offering its word through the reset, so the link sees an access in
  // its first cycle after the reset. The sync word then closes any cut packet, since the
  // parser drops words up to the next smp_last.
  task automatic cut_with_reset(input bit core, input bit fab, input real fab_delay_ns, input real core_ns,
                                input real fab_ns);
    string kind;
    if (core && fab) begin
      kind = "core and fabric";
    end else if (core) begin
      kind = "core";
    end else begin
      kind = "fabric";
    end
    $display("%s reset at %0.3f ns: case %s, word %0d of %0d, sample %0d, %0d result and %0d AFC words taken",
             kind, $realtime, case_name, stim_taken, stim_count, samples_taken, result_index, afc_index);
    sender_stop = 1'b1;
    fork
      pulse_resets(core, fab, fab_delay_ns, core_ns, fab_ns);
    join_none
    #(RESET_EFFECT_NS + (core ? 0.0 : fab_delay_ns));
    while (sender_busy) begin
      check_link_return();
      @(posedge fab_clk);
    end
    offer_data = SYNC_WORD;
    offer_last = 1'b1;
    offer_index = -1;
    offer_valid = 1'b1;
    while (offer_valid || !pulse_done) begin
      check_link_return();
      @(posedge fab_clk);
    end
    sender_stop = 1'b0;
  endtask

  // An access waits at every release, so the link must take a word soon after it
  task automatic check_link_return();
    if (pulse_done && smp_words_taken == release_taken && $realtime - release_ns > LINK_RETURN_NS) begin
      fail($sformatf("the sample link took no word within %0.0f ns after the reset", LINK_RETURN_NS));
    end
  endtask

  // Cases

  task automatic start_expectations();
    result_index = 0;
    result_limit = result_count;
    afc_index = 0;
    afc_limit = afc_count;
    stim_taken = 0;
    samples_taken = 0;
    packet_open = 1'b0;
  endtask

  task automatic start_sender();
    sender_stop = 1'b0;
    sender_busy = 1'b1;
    fork
      send_stream();
    join_none
  endtask

  task automatic start_case(input string name);
    load_case(name);
    start_expectations();
    start_sender();
  endtask

  task automatic start_samples(input string name);
    load_case(name);
    start_expectations();
    sender_stop = 1'b0;
    sender_busy = 1'b1;
    fork
      send_samples();
    join_none
  endtask

  task automatic start_zero_case(input int periods);
    make_zero_case(periods);
    start_expectations();
    start_sender();
  endtask

  function automatic real case_limit_ns();
    return 20000.0 + 8.0 * real'(stim_count) + 200.0 * core_period_ns * real'(stim_samples);
  endfunction

  task automatic finish_case();
    real begin_ns;
    longint begin_cycle;
    real limit_ns;
    begin_ns = $realtime;
    begin_cycle = core_cycle;
    limit_ns = case_limit_ns();
    while (sender_busy || result_index < result_count || afc_index < afc_count || abort_required) begin
      if ($realtime - begin_ns > limit_ns && abort_required) begin
        fail("time-out: the abort word of the cut result packet did not come");
      end else if ($realtime - begin_ns > limit_ns) begin
        fail($sformatf("time-out: %0d of %0d words sent, %0d of %0d result words, %0d of %0d AFC words",
                       stim_taken, stim_count, result_index, result_count, afc_index, afc_count));
      end
      @(posedge fab_clk);
    end
    wait_core(drain_cycles);
    $display("case %s: %0d words, %0d samples, %0d result words, %0d AFC words, done at core cycle %0d",
             case_name, stim_count, stim_samples, result_count, afc_count, core_cycle);
  endtask

  task automatic run_case(input string name);
    start_case(name);
    finish_case();
  endtask

  task automatic run_zero_case(input int periods);
    start_zero_case(periods);
    finish_case();
  endtask

  task automatic set_burst(input int percent, input int longest);
    pace_mode = PACE_BURST;
    gap_percent = percent;
    gap_max = longest;
  endtask

  task automatic set_result_ready(input int mode, input int percent, input int run_max);
    result_mode = mode;
    result_percent = percent;
    result_run_max = run_max;
    result_run_left = 0;
  endtask

  task automatic set_afc_ready(input int mode, input int percent, input int run_max);
    afc_mode = mode;
    afc_percent = percent;
    afc_run_max = run_max;
    afc_run_left = 0;
  endtask

  task automatic wait_words(input int count);
    while (stim_taken < count) begin
      @(posedge fab_clk);
    end
  endtask

  task automatic wait_samples(input int count);
    while (samples_taken < count) begin
      @(posedge fab_clk);
    end
  endtask

  // Tests

  task automatic test_idle();
    longint stalls;
    longint begin_cycle;
    pace_mode = PACE_FULL;
    stalls = smp_stall_cycles;
    start_case("idle");
    power_window();
    wait (!sender_busy);
    if (smp_stall_cycles - stalls > longint'(stim_count)) begin
      fail($sformatf("with the search off the sample link stalled for %0d cycles over %0d words",
                     smp_stall_cycles - stalls, stim_count));
    end
    finish_case();
    set_labels(7, 2);
    run_case("parser");
  endtask

  task automatic test_flood();
    set_labels(1, 2);
    set_burst(5, 16);
    set_result_ready(READY_LOW, 0, 1);
    start_case("flood");

    // Hold the first report long enough for later ones to queue behind it
    while (res_valid !== 1'b1) begin
      @(posedge fab_clk);
    end
    #(20000.0);
    set_result_ready(READY_RANDOM, 30, 64);
    finish_case();
  endtask

  task automatic test_reset_core();
    int body;
    set_burst(5, 4);
    set_labels(1, 1);

    // In a replica packet
    start_case("recover");
    body = packet_body(4'd2);
    wait_words(body + 100);
    #(jitter_ns(FAB_PERIOD_NS));
    cut_with_reset(1'b1, 1'b0, 0.0, RESET_MIN_NS + jitter_ns(20.0), 0.0);

    // In a sample packet
    start_case("recover");
    wait_samples(150 + below(timing_random, 20));
    if (!packet_open) begin
      wait_samples(samples_taken + 1);
    end
    #(jitter_ns(FAB_PERIOD_NS));
    cut_with_reset(1'b1, 1'b0, 0.0, RESET_MIN_NS + jitter_ns(20.0), 0.0);

    // While a result packet waits on res_ready, after its first word
    result_stop = 1;
    set_result_ready(READY_STOP, 0, 1);
    start_case("recover");
    while (!(result_index == 1 && res_valid === 1'b1)) begin
      @(posedge fab_clk);
    end
    wait_fab(1 + below(timing_random, 8));
    #(jitter_ns(FAB_PERIOD_NS));
    cut_with_reset(1'b1, 1'b0, 0.0, RESET_MIN_NS + jitter_ns(20.0), 0.0);
    if (!abort_required) begin
      fail("the cut result packet was not seen as cut at the core reset");
    end
    wait_fab(below(timing_random, 6));
    set_result_ready(READY_HIGH, 100, 1);
    while (abort_required) begin
      @(posedge fab_clk);
    end

    // Reset values after a core reset, then the short case
    set_labels(0, 2);
    run_case("defaults");
    set_labels(6, 1);
    run_case("recover");
    if (aborts_taken != 1) begin
      fail($sformatf("%0d abort words taken, 1 expected", aborts_taken));
    end
  endtask

  task automatic test_reset_fab();
    int body;
    set_burst(5, 4);

    // In the last result packet, with an AFC word waiting, from the reset values
    start_case("defaults");
    result_stop = result_count - 2;
    set_result_ready(READY_STOP, 0, 1);
    set_afc_ready(READY_LOW, 0, 1);
    while (!(result_index == result_stop && res_valid === 1'b1)) begin
      @(posedge fab_clk);
    end
    for (int cycle = 0; cycle < 2000 && afc_valid !== 1'b1; cycle++) begin
      @(posedge fab_clk);
    end
    if (afc_valid !== 1'b1) begin
      fail("no AFC word came out to be cut by the fabric reset");
    end
    #(jitter_ns(FAB_PERIOD_NS));
    fork
      begin
        wait (!fab_rst_n);
        set_result_ready(READY_HIGH, 100, 1);
        set_afc_ready(READY_HIGH, 100, 1);
      end
    join_none
    cut_with_reset(1'b0, 1'b1, 0.0, 0.0, RESET_MIN_NS + jitter_ns(20.0));

    // In a replica packet
    set_labels(5, 0);
    start_case("recover");
    body = packet_body(4'd2);
    wait_words(body + 180);
    #(jitter_ns(FAB_PERIOD_NS));
    cut_with_reset(1'b0, 1'b1, 0.0, 0.0, RESET_MIN_NS + jitter_ns(20.0));

    // In a sample packet
    start_case("recover");
    wait_samples(100 + below(timing_random, 20));
    if (!packet_open) begin
      wait_samples(samples_taken + 1);
    end
    #(jitter_ns(FAB_PERIOD_NS));
    cut_with_reset(1'b0, 1'b1, 0.0, 0.0, RESET_MIN_NS + jitter_ns(20.0));

    run_case("recover");
    if (aborts_taken != 0) begin
      fail($sformatf("%0d abort words after fabric resets alone", aborts_taken));
    end
  endtask

  // One reset of each kind at the minimum length, in mid-traffic at a random time
  task automatic reset_at_random(input bit core, input bit fab, input real fab_delay_ns);
    start_case("recover");
    wait_core(1500 + below(timing_random, 9000));
    timing_random = shuffle(timing_random);
    #(jitter_ns(3.0));
    cut_with_reset(core, fab, fab_delay_ns, RESET_MIN_NS, RESET_MIN_NS);
    run_zero_case(1);
  endtask

  // The reset edge stepped through the cycles in which a sample word crosses the link
  task automatic reset_stepped(input bit core, input bit fab, input int step);
    start_zero_case(1);
    wait_samples(24);
    #(0.1 + core_period_ns * real'(step));
    cut_with_reset(core, fab, 0.0, RESET_MIN_NS, RESET_MIN_NS);
    run_zero_case(1);
  endtask

  // The same, around a result word crossing toward the fabric side
  task automatic reset_stepped_result(input bit core, input bit fab, input int step);
    set_result_ready(READY_RANDOM, 50, 3);
    start_zero_case(1);
    while (res_valid !== 1'b1) begin
      @(posedge fab_clk);
    end
    #(0.1 + core_period_ns * real'(step));
    cut_with_reset(core, fab, 0.0, RESET_MIN_NS, RESET_MIN_NS);
    set_result_ready(READY_HIGH, 100, 1);
    run_zero_case(1);
  endtask

  task automatic test_reset_min();
    pace_mode = PACE_FULL;
    set_labels(4, 2);
    run_zero_case(2);
    reset_at_random(1'b1, 1'b0, 0.0);
    reset_at_random(1'b0, 1'b1, 0.0);
    reset_at_random(1'b1, 1'b1, 0.0);
    reset_at_random(1'b1, 1'b1, jitter_ns(15.0));
    for (int step = 0; step < 8; step++) begin
      reset_stepped(1'b1, 1'b0, step);
      reset_stepped(1'b0, 1'b1, step);
    end
    for (int step = 0; step < 4; step++) begin
      reset_stepped(1'b1, 1'b1, 2 * step);
      reset_stepped_result(1'b1, 1'b0, step);
      reset_stepped_result(1'b0, 1'b1, step);
    end
    run_case("recover");
  endtask

  // Power window at 7.68 Msps, from the sample that lets the first block start
  task automatic power_window();
    int saved_pace;
    int paced_first;
    longint window_begin;
    longint stalls;
    real power_start_ns;
    real power_end_ns;
    saved_pace = pace_mode;
    wait_samples(256 + LANES);
    next_sample_cycle = core_cycle;
    pace_mode = PACE_SAMPLE;
    paced_first = samples_taken;
    wait_samples(paced_first + 16);
    power_start_ns = $realtime;
    window_begin = core_cycle;
    stalls = smp_stall_cycles;
    while (core_cycle < window_begin + POWER_WINDOW_CYCLES) begin
      @(posedge core_clk);
    end
    power_end_ns = $realtime;
    if (!sender_busy || samples_taken >= stim_samples) begin
      fail("the samples ran out inside the power window");
    end else begin
      $display("power window: %0d samples at %0d core cycles each, %0d stalled link cycles",
               samples_taken - paced_first - 16, SAMPLE_CYCLES, smp_stall_cycles - stalls);
      $display("FIGURE power_start_ns %0d", longint'(power_start_ns));
      $display("FIGURE power_end_ns %0d", longint'(power_end_ns));
    end
    pace_mode = saved_pace;
  endtask

  // 7.68 Msps for the power window, then a backlog for the throughput figure
  // The backlog's positions lie inside period 1 of the case, clear of the
  // sweeps at the period ends, as in service, where a sweep comes once in
  // 30,720 blocks.
  task automatic test_workload();
    int first;
    int last;
    longint stalls;
    longint cycles;
    longint position_cycles;
    pace_mode = PACE_FULL;
    set_labels(5, 1);
    start_case("workload");
    power_window();

    // Backlog: the engine stalls the link, and each accepted sample is one position
    stalls = smp_stall_cycles;
    while (smp_stall_cycles == stalls && sender_busy) begin
      @(posedge fab_clk);
    end
    first = samples_taken + 16;
    last = first + THROUGHPUT_POSITIONS;
    if (last >= stim_samples) begin
      fail("the workload case is too short for the backlog phase");
    end
    wait_samples(first);
    stalls = smp_stall_cycles;
    wait_samples(last);
    if (smp_stall_cycles == stalls) begin
      fail("the engine never stalled the sample link in the backlog phase");
    end
    cycles = sample_cycle[last - 1] - sample_cycle[first - 1];
    position_cycles = (cycles + longint'(last - first) - 1) / longint'(last - first);
    $display("backlog: samples %0d to %0d, %0d core cycles", first, last, cycles);
    $display("FIGURE position_cycles %0d", position_cycles);
    finish_case();
  endtask

  // Restarts
  // The cases run at the link's full rate, so that the blocks lag the writer
  // and the enables wait in the configuration queue, as they do in a backlog.

  function automatic bit part_on(input string name);
    return part_name == "" || part_name == name;
  endfunction

  task automatic test_restart();
    pace_mode = PACE_FULL;
    stall_limit_ns = STALL_LIMIT_NS;

    // Enable that restarts one sample past the writer
    if (part_on("reenable")) begin
      set_labels(3, 2);
      run_case("reenable");
    end

    // Static writes parsed after an enable that waits in the queue
    if (part_on("statics")) begin
      set_labels(6, 1);
      run_case("statics");
    end
    $display("longest sample link stall %0.0f ns", longest_stall_ns);
  endtask

  task automatic wait_link_stalled(input int cycles);
    int stalled;
    stalled = 0;
    while (stalled < cycles) begin
      @(posedge fab_clk);
      stalled = smp_valid && smp_ready !== 1'b1 ? stalled + 1 : 0;
    end
  endtask

  // Each fabric reset cuts a case with the configuration of recover, and then
  // only the samples of recover follow. The restarted search must count them
  // from the first one after the reset, as recover does from its enable.
  task automatic test_restart_fab();
    pace_mode = PACE_FULL;
    stall_limit_ns = STALL_LIMIT_NS;
    set_labels(2, 1);

    // While the history holds the link, between two blocks
    if (part_on("backlog")) begin
      start_case("backlog");
      wait_samples(HISTORY_SAMPLES);
      wait_link_stalled(16);
      #(jitter_ns(FAB_PERIOD_NS));
      cut_with_reset(1'b0, 1'b1, 0.0, 0.0, RESET_MIN_NS);
      start_samples("recover");
      finish_case();
    end

    // With a disable and an enable still queued behind the running blocks
    if (part_on("queued")) begin
      start_case("queued");
      wait (!sender_busy);
      wait_fab(100);
      if (result_index != 0) begin
        fail("a report came out before the fabric reset that should cut the case");
      end
      #(jitter_ns(FAB_PERIOD_NS));
      cut_with_reset(1'b0, 1'b1, 0.0, 0.0, RESET_MIN_NS);
      start_samples("recover");
      finish_case();
    end

    if (aborts_taken != 0) begin
      fail($sformatf("%0d abort words after fabric resets alone", aborts_taken));
    end
    $display("longest sample link stall %0.0f ns", longest_stall_ns);
  endtask

  // Core reset while a report or AFC word waits on its link, whose ready then
  // rises 1 to 8 core cycles after the pin falls. Every packet must arrive
  // whole and equal to the model's, or end with the abort word after the words
  // that moved, and every AFC word that moves must be the model's next one.
  task automatic link_reset_trial(input int trial, input bit afc);
    int delay_cycles;
    int aborts;
    delay_cycles = 1 + trial % 8;
    if (afc) begin
      set_result_ready(READY_HIGH, 100, 1);
      set_afc_ready(READY_LOW, 0, 1);
    end else begin
      set_result_ready(READY_LOW, 0, 1);
      set_afc_ready(READY_HIGH, 100, 1);
    end
    start_case("handoff");

    // By report 5 one AFC word is on offer and two more wait in the FIFO
    if (afc) begin
      while (result_index < 15) begin
        @(posedge fab_clk);
      end
    end else begin
      while (res_valid !== 1'b1) begin
        @(posedge fab_clk);
      end
    end
    timing_random = shuffle(timing_random);
    wait_fab(below(timing_random, 4));
    #(jitter_ns(FAB_PERIOD_NS));

    aborts = aborts_taken;
    fork
      begin
        wait (!core_rst_n);
        #(core_period_ns * real'(delay_cycles));
        set_result_ready(READY_HIGH, 100, 1);
        set_afc_ready(READY_HIGH, 100, 1);
      end
    join_none
    cut_with_reset(1'b1, 1'b0, 0.0, RESET_MIN_NS, 0.0);
    for (int cycle = 0; cycle < 100 && abort_required; cycle++) begin
      @(posedge fab_clk);
    end
    if (abort_required) begin
      fail("time-out: the abort word of the cut result packet did not come");
    end
    if (afc) begin
      $display("AFC trial %0d: ready %0d core cycles after the fall, %0d AFC words moved",
               trial, delay_cycles, afc_index);
      afc_words_moved += afc_index;
    end else begin
      $display("result trial %0d: ready %0d core cycles after the fall, %0d words moved, %0s",
               trial, delay_cycles, result_index,
               aborts_taken != aborts ? "aborted" : result_index == 3 ? "whole" : "withdrawn");
      packets_aborted += aborts_taken - aborts;
      packets_whole += int'(result_index == 3);
    end
  endtask

  task automatic test_link_reset();
    pace_mode = PACE_FULL;
    packets_aborted = 0;
    packets_whole = 0;
    afc_words_moved = 0;
    set_labels(4, 2);

    // The trials must reach into the reset, or they test nothing
    if (part_on("result")) begin
      for (int trial = 0; trial < LINK_RESET_TRIALS; trial++) begin
        link_reset_trial(trial, 1'b0);
      end
      if (packets_aborted == 0 || packets_whole == 0) begin
        fail($sformatf("the result trials missed the reset: %0d packets aborted, %0d whole",
                       packets_aborted, packets_whole));
      end
    end
    if (part_on("afc")) begin
      for (int trial = 0; trial < AFC_RESET_TRIALS; trial++) begin
        link_reset_trial(trial, 1'b1);
      end
      if (afc_words_moved == 0) begin
        fail("the AFC trials missed the reset: no AFC word moved");
      end
    end
    $display("link resets: %0d packets aborted, %0d whole, %0d AFC words moved", packets_aborted,
             packets_whole, afc_words_moved);
    set_result_ready(READY_HIGH, 100, 1);
    set_afc_ready(READY_HIGH, 100, 1);
    run_case("handoff");
  endtask

  // Late enable
  // The search stays off while more than 2^23 filler samples pass, with no
  // fabric reset after power-up, and then a case writes its configuration and
  // enables. The sample index restarts at the enable's own tag, so the case
  // must give exactly its own reports and AFC words.

  task automatic send_filler(input int samples);
    logic [31:0] data;
    int length;
    int words;
    int taken_before;

    // No result or AFC word may come out
    case_name = "filler";
    result_index = 0;
    result_limit = 0;
    afc_index = 0;
    afc_limit = 0;
    taken_before = smp_words_taken;
    data = shuffle(32'h1656_67B1 ^ 32'(seed));

    post_word(SYNC_WORD, 1'b1, -1);
    words = 1;
    for (int left = samples; left > 0; left -= FILLER_PACKET_SAMPLES) begin
      length = left < FILLER_PACKET_SAMPLES ? left : FILLER_PACKET_SAMPLES;
      post_word(32'h0000_0000, 1'b0, -1);
      for (int sample = 0; sample < length; sample++) begin
        data = shuffle(data);
        post_word(data, sample == length - 1, -1);
      end
      words += length + 1;
    end

    if (smp_words_taken - taken_before != words) begin
      fail($sformatf("the sample link took %0d of %0d filler words", smp_words_taken - taken_before, words));
    end
    if (result_index != 0 || afc_index != 0) begin
      fail($sformatf("%0d result and %0d AFC words came out with the search off", result_index, afc_index));
    end
    $display("filler: %0d samples in %0d words, all taken by %0.3f ns", samples, words, $realtime);
  endtask

  // Sample words ahead of the case's first SEARCH_EN = 1 write
  function automatic int samples_before_enable();
    int samples;
    samples = 0;
    for (int index = 0; index + 1 < stim_count; index++) begin
      if (is_header(index) && !stim_mem[index][32] && stim_mem[index][31:28] == 4'd1 &&
          stim_mem[index][23:16] == 8'h00 && stim_mem[index + 1][32] && stim_mem[index + 1][0]) begin
        return samples;
      end
      if (stim_mem[index][33]) begin
        samples++;
      end
    end
    return -1;
  endfunction

  task automatic test_late_enable();
    int before_enable;
    longint stream_count;
    pace_mode = PACE_FULL;
    send_filler(LATE_FILLER_SAMPLES);

    set_labels(6, 2);
    start_case("full");
    before_enable = samples_before_enable();
    if (before_enable < 0) begin
      fail("the case has no SEARCH_EN = 1 write");
    end
    stream_count = longint'(LATE_FILLER_SAMPLES) + longint'(before_enable);
    $display("search enable at stream count %0d (%0d filler samples and %0d of the case), 2^23 is %0d",
             stream_count, LATE_FILLER_SAMPLES, before_enable, 1 << 23);
    if (stream_count <= longint'(1 << 23)) begin
      fail("the enable does not lie beyond 2^23 samples");
    end
    finish_case();
  endtask

  // Watchdog
  // The late_enable run alone gets a longer limit, because its filler takes
  // about 17 ms at the link's full rate.
  initial begin : watchdog
    string name;
    real limit_ns;
    limit_ns = WATCHDOG_NS;
    if ($value$plusargs("test=%s", name) && name == "late_enable") begin
      limit_ns = LATE_WATCHDOG_NS;
    end
    #(limit_ns);
    fail($sformatf("watchdog: the run took over %0.0f ms of simulated time", limit_ns / 1000000.0));
  end

  // Main sequence
  initial begin : main
    string text;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("part=%s", part_name)) begin
      part_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.943;
    end

    // Random streams and clock phases from the seed
    gap_random = shuffle(32'h9E37_79B9 ^ 32'(seed));
    result_random = shuffle(32'h85EB_CA6B ^ 32'(seed));
    afc_random = shuffle(32'hC2B2_AE35 ^ 32'(seed));
    timing_random = shuffle(32'h27D4_EB2F ^ 32'(seed));
    for (int round = 0; round < 4; round++) begin
      gap_random = shuffle(gap_random);
      result_random = shuffle(result_random);
      afc_random = shuffle(afc_random);
      timing_random = shuffle(timing_random);
    end
    core_high_ns = real'(longint'(core_period_ns * 500.0 + 0.5)) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    core_phase_ns = jitter_ns(core_period_ns);
    fab_phase_ns = jitter_ns(FAB_PERIOD_NS);
    clocks_on = 1'b1;
    $display("test %s, seed %0d, core_clk %0.3f ns from %0.3f ns, fab_clk %0.1f ns from %0.3f ns",
             test_name, seed, core_period_ns, core_phase_ns, FAB_PERIOD_NS, fab_phase_ns);

    // Both resets from time 0
    pulse_resets(1'b1, 1'b1, 0.0, test_name == "reset_min" ? RESET_MIN_NS : 40.0,
                 test_name == "reset_min" ? RESET_MIN_NS : 40.0);
    wait_fab(4);
    last_activity_ns = $realtime;
    set_result_ready(READY_HIGH, 100, 1);
    set_afc_ready(READY_HIGH, 100, 1);

    case (test_name)
      "full": begin
        set_labels(1, 0);
        set_burst(10, 8);
        run_case("full");
      end
      "partial": begin
        set_labels(3, 1);
        set_burst(10, 8);
        set_result_ready(READY_RANDOM, 70, 8);
        set_afc_ready(READY_RANDOM, 70, 8);
        start_case("partial");
        power_window();
        finish_case();
      end
      "idle": begin
        test_idle();
      end
      "config": begin
        if (seed == 1) begin
          set_burst(10, 8);
        end else begin
          set_labels(6, 0);
          set_burst(3, 3000);
        end
        set_result_ready(READY_RANDOM, 60, 16);
        set_afc_ready(READY_RANDOM, 60, 16);
        run_case("config");
      end
      "flood": begin
        test_flood();
      end
      "refiner": begin
        set_labels(2, 1);
        set_burst(10, 8);
        set_result_ready(READY_RANDOM, 50, 32);
        set_afc_ready(READY_RANDOM, 20, 400);
        run_case("refiner");
      end
      "reset_core": begin
        test_reset_core();
        test_link_reset();
      end
      "reset_fab": begin
        test_reset_fab();
        test_restart_fab();
      end
      "reset_min": begin
        test_reset_min();
      end
      "replica": begin
        set_labels(0, 2);
        set_burst(10, 8);
        run_case("replica");
        test_restart();
      end
      "workload": begin
        test_workload();
      end
      "restart": begin
        test_restart();
      end
      "restart_fab": begin
        test_restart_fab();
      end
      "link_reset": begin
        test_link_reset();
      end
      "late_enable": begin
        test_late_enable();
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase

    $display("%0d abort words taken, %0d sample link stall cycles", aborts_taken, smp_stall_cycles);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
