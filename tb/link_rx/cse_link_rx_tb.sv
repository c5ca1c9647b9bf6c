// Sample link FIFO across a fabric reset with a routed delay toward the core side
module cse_link_rx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HIGH_NS = 0.472;
  localparam real CORE_LOW_NS = 0.471;
  localparam real CORE_PERIOD_NS = CORE_HIGH_NS + CORE_LOW_NS;
  localparam real FAB_PERIOD_NS = 2.0;
  localparam real RESET_MIN_NS = 20.0;
  localparam int PHASES = 16;
  localparam int DELAYS = 4;
  localparam real WIRE_DELAY_NS [DELAYS] = '{0.0, 0.3, 0.6, 0.9};
  localparam int WORDS = 4;
  localparam logic [31:0] FIRST_WORD = 32'h1000_0001;
  localparam logic [31:0] BUS_WORD = 32'hBAD0_0000;
  localparam int WAIT_LIMIT_CYCLES = 200;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [31:0] smp_data = '0;
  logic        smp_last = 1'b0;
  logic        rx_valid;
  logic [31:0] rx_data;
  logic        rx_last;
  logic        rx_ready = 1'b0;

  logic        core_rst_sync_n;
  logic        fab_rst_sync_n;
  logic        rst_n;
  logic        core_rst_at_fab_n;
  logic        fab_rst_at_core_n;
  logic        fab_rst_toward_core_n = 1'b0;

  real wire_delay_ns = 0.0;
  real core_rise_ns = 0.0;
  bit failed = 1'b0;
  bit reading = 1'b0;
  int taken = 0;
  logic [31:0] taken_word [8];

  // Reset network and FIFO, connected as in cse_top

  cse_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .pin_rst_n (core_rst_n),
    .scan_mode (1'b0),
    .rst_n     (core_rst_sync_n)
  );

  cse_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .pin_rst_n (fab_rst_n),
    .scan_mode (1'b0),
    .rst_n     (fab_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_sync_n;
  end

  cse_sync u_core_reset_to_fab (
    .clk      (fab_clk),
    .rst_n    (fab_rst_sync_n),
    .data_in  (rst_n),
    .data_out (core_rst_at_fab_n)
  );

  // The wire from the fabric reset synchronizer to the core-side synchronizer,
  // with a transport delay as routing would give it
  always @(fab_rst_sync_n) begin
    fab_rst_toward_core_n <= #(wire_delay_ns) fab_rst_sync_n;
  end

  cse_sync u_fab_reset_to_core (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .data_in  (fab_rst_toward_core_n),
    .data_out (fab_rst_at_core_n)
  );

  cse_link_rx dut (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_sync_n),
    .core_rst_at_fab_n (core_rst_at_fab_n),
    .smp_valid         (smp_valid),
    .smp_ready         (smp_ready),
    .smp_data          (smp_data),
    .smp_last          (smp_last),
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .fab_rst_at_core_n (fab_rst_at_core_n),
    .scan_en           (1'b0),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_last           (rx_last),
    .rx_ready          (rx_ready)
  );

  // Clocks

  initial begin : core_clock
    #(0.3);
    forever begin
      core_clk = 1'b1;
      core_rise_ns = $realtime;
      #(CORE_HIGH_NS);
      core_clk = 1'b0;
      #(CORE_LOW_NS);
    end
  end

  initial begin : fab_clock
    forever begin
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // Core side reads from the moment the reset reaches the fabric side
  always @(negedge fab_rst_sync_n) begin
    if (reading) begin
      rx_ready = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (rx_valid && rx_ready) begin
      if (taken < 8) begin
        taken_word[taken] = rx_data;
      end
      taken++;
    end
  end

  task automatic fail(input string message);
    if (!failed) begin
      $display("LINK-RX FAIL %s (at %0.3f ns)", message, $realtime);
    end
    failed = 1'b1;
  endtask

  // Four words into the FIFO with the core stalled
  task automatic fill();
    int cycles;
    rx_ready = 1'b0;
    for (int word = 0; word < WORDS; word++) begin
      @(negedge fab_clk);
      smp_valid = 1'b1;
      smp_data = FIRST_WORD + 32'(word);
      smp_last = word == WORDS - 1;
      cycles = 0;
      do begin
        @(posedge fab_clk);
        cycles++;
      end while (smp_ready !== 1'b1 && cycles < WAIT_LIMIT_CYCLES);
      if (smp_ready !== 1'b1) begin
        fail("smp_ready stayed low with the FIFO empty");
      end
    end
    @(negedge fab_clk);
    smp_valid = 1'b0;
    repeat (8) @(posedge core_clk);
    if (rx_valid !== 1'b1) begin
      fail("the core side sees no word after the fill");
    end
  endtask

  // The fabric pin falls at a fabric edge whose distance to the last core
  // edge lies in the given phase bucket, and the bus then carries a new word.
  task automatic trial(input int delay_index, input int phase, inout int bad_trials, inout int deep_trials);
    real offset_ns;
    string words;
    wire_delay_ns = WIRE_DELAY_NS[delay_index];
    fill();
    do begin
      @(posedge fab_clk);
      offset_ns = $realtime - core_rise_ns;
    end while (int'(offset_ns / CORE_PERIOD_NS * real'(PHASES) - 0.5) != phase);
    #(0.5);
    taken = 0;
    reading = 1'b1;
    fab_rst_n = 1'b0;
    smp_valid = 1'b1;
    smp_data = BUS_WORD;
    smp_last = 1'b0;
    #(RESET_MIN_NS);
    fab_rst_n = 1'b1;
    smp_valid = 1'b0;
    reading = 1'b0;
    rx_ready = 1'b0;
    repeat (12) @(posedge fab_clk);

    // Words taken must be the ones sent, in order
    words = "";
    for (int index = 0; index < taken && index < 8; index++) begin
      words = {words, $sformatf(" %08h", taken_word[index])};
      if (index >= WORDS || taken_word[index] !== FIRST_WORD + 32'(index)) begin
        bad_trials++;
        fail($sformatf("wire delay %0.0f ps, phase %0d of %0d: the core side took 0x%08h as word %0d, which was not sent as that word",
                       wire_delay_ns * 1000.0, phase, PHASES, taken_word[index], index + 1));
        break;
      end
    end
    if (taken > 1) begin
      deep_trials++;
    end
    $display("wire delay %3.0f ps, phase %2d: core edge %0.3f ns before the fabric edge, took%s",
             wire_delay_ns * 1000.0, phase, offset_ns, taken == 0 ? " nothing" : words);
  endtask

  initial begin : main
    int bad_trials;
    int deep_trials;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (16) @(posedge fab_clk);

    deep_trials = 0;
    for (int delay_index = 0; delay_index < DELAYS; delay_index++) begin
      bad_trials = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        trial(delay_index, phase, bad_trials, deep_trials);
      end
      $display("wire delay %0.0f ps: %0d of %0d phases took a word other than the one sent", WIRE_DELAY_NS[delay_index] * 1000.0,
               bad_trials, PHASES);
    end

    // The sweep must reach entries that the reset could rewrite, or it shows nothing
    if (deep_trials == 0) begin
      fail("no trial took more than one word after the reset reached the fabric side");
    end
    if (!failed) begin
      $display("LINK-RX PASS");
    end
    $finish;
  end

  initial begin : watchdog
    #(100000.0);
    fail("watchdog: the run took over 100 us");
    $finish;
  end

endmodule
