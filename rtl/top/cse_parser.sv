// Sample link packet decoder and configuration registers. Samples go to the
// history writer and replica words to the replica SRAM. Static settings are
// staged and become active at a restart, while tagged settings wait in a queue
// with the count of samples parsed before them and apply to the active set
// when the next block to be committed ends at or after that count. A static
// write is held on the link while a search enable waits in the queue, so that
// the restart takes exactly the statics parsed before its enable.
module cse_parser
  import cse_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        fab_rst_at_core_n,
  input  logic        scan_en,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        rx_last,
  output logic        rx_ready,
  output logic        sample_valid,
  output logic [31:0] sample_data,
  input  logic        sample_ready,
  output logic        replica_write,
  output logic [7:0]  replica_address,
  output logic [23:0] replica_data,
  input  logic        broadcast_idle,
  input  logic        broadcast_lead,
  input  logic [23:0] next_block_last,
  output logic        config_settled,
  output logic        search_enable,
  output logic [7:0]  tile_mask,
  output logic [2:0]  root_mask,
  output logic [15:0] threshold,
  output logic        restart,
  output logic [23:0] restart_point,
  output logic [18:0] period_length,
  output logic [3:0]  bin_shift,
  output logic [15:0] interval,
  output logic [25:0] interval_recip,
  output logic [23:0] interval_phase,
  output logic [3:0]  window,
  output logic        cfg_valid,
  output logic [2:0]  cfg_tile,
  output logic [23:0] cfg_data
);

  typedef enum logic [2:0] {
    DISCARD,
    HEADER,
    SAMPLES,
    CONFIG,
    REPLICA_HOLD,
    REPLICA
  } state_t;

  localparam logic [3:0] TYPE_SAMPLES = 4'd0;
  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_REPLICA = 4'd2;

  // Register addresses and reset values
  localparam logic [7:0] ADDRESS_PERIOD_BLOCKS = 8'h04;
  localparam logic [7:0] ADDRESS_BIN_SHIFT = 8'h05;
  localparam logic [7:0] ADDRESS_INTERVAL = 8'h06;
  localparam logic [7:0] ADDRESS_INTERVAL_RECIP = 8'h07;
  localparam logic [7:0] ADDRESS_INTERVAL_PHASE = 8'h08;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h09;

  localparam logic [15:0] RESET_PERIOD_BLOCKS = 16'(153600 / LANES);
  localparam logic [3:0] RESET_BIN_SHIFT = 4'd10;
  localparam logic [15:0] RESET_INTERVAL = 16'd1096;
  localparam logic [25:0] RESET_INTERVAL_RECIP = 26'd3918766;
  localparam logic [3:0] RESET_WINDOW = 4'd4;
  localparam logic [15:0] RESET_THRESHOLD = 16'h0100;
  localparam logic [3:0] WINDOW_LIMIT = 4'd8;

  // Queue entry codes: 0 to 3 for addresses 0x00 to 0x03, 8 + t for PHASE_INC[t]
  localparam logic [3:0] CODE_SEARCH_EN = 4'd0;
  localparam logic [3:0] CODE_TILE_MASK = 4'd1;
  localparam logic [3:0] CODE_ROOT_MASK = 4'd2;
  localparam logic [3:0] CODE_THRESHOLD = 4'd3;

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_INDEX_BITS = 3;

  state_t      state;
  state_t      state_next;
  logic [7:0]  header_address;
  logic [8:0]  replica_count;
  logic        last_search_enable;
  logic        take;
  logic        config_word;
  logic        header_take;
  logic        replica_take;
  logic        address_tagged;
  logic        address_static;
  logic [3:0]  address_code;
  logic        replica_clear;
  logic        control_enable;
  logic        control_clock;

  logic [23:0] sample_count;
  logic        sample_take;
  logic        count_enable;
  logic        count_clock;

  logic [51:0]                 queue_entry [QUEUE_DEPTH];
  logic [QUEUE_INDEX_BITS:0]   queue_write_pointer;
  logic [QUEUE_INDEX_BITS:0]   queue_read_pointer;
  logic                        queue_empty;
  logic                        queue_full;
  logic                        queue_push;
  logic [23:0]                 head_tag;
  logic [3:0]                  head_code;
  logic [23:0]                 head_data;
  logic signed [23:0]          head_margin;
  logic                        head_due;
  logic                        head_waiting;
  logic                        apply;
  logic                        fab_rst_at_core_delayed_n;
  logic                        fabric_release;
  logic                        fabric_restart;
  logic [23:0]                 fabric_point;
  logic [QUEUE_INDEX_BITS:0]   entries_before_release;
  logic                        enable_push;
  logic                        enable_pop;
  logic [QUEUE_INDEX_BITS:0]   enables_waiting;
  logic                        static_hold;
  logic                        restart_now;
  logic                        apply_enable;
  logic                        apply_clock;

  logic [15:0] staged_period_blocks;
  logic [3:0]  staged_bin_shift;
  logic [15:0] staged_interval;
  logic [25:0] staged_interval_recip;
  logic [23:0] staged_interval_phase;
  logic [3:0]  staged_window;
  logic        static_write;
  logic        staged_enable;
  logic        staged_clock;
  logic        active_enable;
  logic        active_clock;

  // Packet decode
  assign take = rx_valid && rx_ready;
  // Words of each state are taken under that state's own ready term, so
  // that the sample writer's flow control stays out of the decode paths.
  assign header_take = rx_valid && state == HEADER;
  assign replica_take = rx_valid && state == REPLICA;
  assign config_word = rx_valid && state == CONFIG && !queue_full && !static_hold && rx_last;
  assign address_tagged = header_address[7:2] == 6'h00 || header_address[7:3] == 5'b00010;
  assign address_static = header_address >= ADDRESS_PERIOD_BLOCKS && header_address <= ADDRESS_WINDOW;
  assign address_code = {header_address[4], header_address[4] ? header_address[2] : 1'b0, header_address[1:0]};
  assign replica_clear = broadcast_idle && !search_enable && queue_empty;
  assign sample_valid = state == SAMPLES && rx_valid;
  assign sample_data = rx_data;
  assign sample_take = sample_valid && sample_ready;

  always_comb begin
    case (state)
      SAMPLES: rx_ready = sample_ready;
      CONFIG: rx_ready = !queue_full && !static_hold;
      REPLICA_HOLD: rx_ready = 1'b0;
      default: rx_ready = 1'b1;
    endcase
  end

  always_comb begin
    state_next = state;
    if (state == REPLICA_HOLD) begin
      if (replica_clear) begin
        state_next = REPLICA;
      end
    end else if (take) begin
      case (state)
        HEADER: begin
          if (rx_last) begin
            state_next = HEADER;
          end else if (rx_data[31:28] == TYPE_SAMPLES) begin
            state_next = SAMPLES;
          end else if (rx_data[31:28] == TYPE_CONFIG) begin
            state_next = CONFIG;
          end else if (rx_data[31:28] == TYPE_REPLICA && !last_search_enable) begin
            state_next = REPLICA_HOLD;
          end else begin
            state_next = DISCARD;
          end
        end
        CONFIG: begin
          if (rx_last) begin
            state_next = HEADER;
          end else begin
            state_next = DISCARD;
          end
        end
        default: begin
          if (rx_last) begin
            state_next = HEADER;
          end
        end
      endcase
    end
  end

  assign control_enable = rx_valid || state == REPLICA_HOLD || replica_write || !fab_rst_at_core_n || !rst_n;

  cse_clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  // A reset of either domain can cut a packet, so decoding resumes after the next last word
  always_ff @(posedge control_clock) begin
    if (!rst_n || !fab_rst_at_core_n) begin
      state <= DISCARD;
      header_address <= '0;
      replica_count <= '0;
      replica_write <= 1'b0;
      replica_address <= '0;
      replica_data <= '0;
    end else begin
      state <= state_next;
      if (header_take) begin
        header_address <= rx_data[23:16];
      end
      if (state == REPLICA_HOLD) begin
        replica_count <= '0;
      end else if (replica_take && !replica_count[8]) begin
        replica_count <= replica_count + 9'd1;
      end
      replica_write <= replica_take && !replica_count[8];
      replica_address <= replica_count[7:0];
      replica_data <= rx_data[23:0];
    end
  end

  // The last parsed search enable survives a fabric reset with the rest of the configuration
  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      last_search_enable <= 1'b0;
    end else if (config_word && header_address == 8'h00) begin
      last_search_enable <= rx_data[0];
    end
  end

  // Sample count
  assign count_enable = sample_take || !rst_n;

  cse_clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 24'd1;
    end
  end

  // Tagged write queue
  assign queue_push = config_word && address_tagged;
  assign queue_empty = queue_write_pointer == queue_read_pointer;
  assign queue_full = queue_write_pointer == {!queue_read_pointer[QUEUE_INDEX_BITS], queue_read_pointer[QUEUE_INDEX_BITS-1:0]};

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic        entry_enable;
    logic        entry_clock;
    logic [51:0] stored;

    assign entry_enable = (queue_push && queue_write_pointer[QUEUE_INDEX_BITS-1:0] == QUEUE_INDEX_BITS'(index)) || !rst_n;

    cse_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {sample_count, address_code, rx_data[23:0]};
    end

    assign queue_entry[index] = stored;
  end

  assign {head_tag, head_code, head_data} = queue_entry[queue_read_pointer[QUEUE_INDEX_BITS-1:0]];
  assign head_margin = next_block_last - head_tag;
  assign head_due = head_margin >= 0;

  // While the search is off every entry applies at once, one per cycle.
  // No entry applies during a block's field lead, so that a phase increment
  // written on the cfg_ bus reaches the tiles after that block's field 0.
  assign head_waiting = !queue_empty && (!search_enable || head_due);
  assign fabric_release = !fab_rst_at_core_delayed_n && fab_rst_at_core_n;
  assign fabric_restart = fabric_release && search_enable;
  assign apply = head_waiting && !restart && !fabric_release && !broadcast_lead;
  assign restart_now = fabric_restart || (apply && head_code == CODE_SEARCH_EN && head_data[0] && !search_enable);

  // The scheduler sees the queue one cycle late. That is safe because an entry
  // pushed now is never due for a block whose samples are all written, and a
  // pop always follows a cycle in which the queue was not settled.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fab_rst_at_core_delayed_n <= 1'b0;
      config_settled <= 1'b0;
    end else begin
      fab_rst_at_core_delayed_n <= fab_rst_at_core_n;
      config_settled <= !head_waiting;
    end
  end

  // Search enables in the queue
  assign enable_push = queue_push && address_code == CODE_SEARCH_EN && rx_data[0];
  assign enable_pop = apply && head_code == CODE_SEARCH_EN && head_data[0];
  assign static_hold = address_static && enables_waiting != '0;

  assign apply_enable = queue_push || apply || restart_now || restart || cfg_valid || fabric_release || !rst_n;

  cse_clock_gate u_apply_gate (
    .clk         (core_clk),
    .enable      (apply_enable),
    .test_enable (scan_en),
    .gated_clk   (apply_clock)
  );

  always_ff @(posedge apply_clock) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      enables_waiting <= '0;
      fabric_point <= '0;
      entries_before_release <= '0;
      search_enable <= 1'b0;
      tile_mask <= 8'hFF;
      root_mask <= 3'h7;
      threshold <= RESET_THRESHOLD;
      restart <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_tile <= '0;
      cfg_data <= '0;
    end else begin
      queue_write_pointer <= queue_write_pointer + (QUEUE_INDEX_BITS + 1)'(queue_push);
      queue_read_pointer <= queue_read_pointer + (QUEUE_INDEX_BITS + 1)'(apply);
      enables_waiting <= enables_waiting + (QUEUE_INDEX_BITS + 1)'(enable_push) - (QUEUE_INDEX_BITS + 1)'(enable_pop);
      // The release cycle neither pushes (the decoder still discards) nor
      // applies, so the queue's fill at that cycle counts the entries
      // written before the reset, and each apply takes the oldest of them.
      if (fabric_release) begin
        fabric_point <= sample_count;
        entries_before_release <= queue_write_pointer - queue_read_pointer;
      end else if (apply && entries_before_release != '0) begin
        entries_before_release <= entries_before_release - (QUEUE_INDEX_BITS + 1)'(1);
      end
      restart <= restart_now;
      cfg_valid <= apply && head_code[3];
      cfg_tile <= head_code[2:0];
      cfg_data <= head_data;
      if (apply) begin
        case (head_code)
          CODE_SEARCH_EN: search_enable <= head_data[0];
          CODE_TILE_MASK: tile_mask <= head_data[7:0];
          CODE_ROOT_MASK: root_mask <= head_data[2:0];
          CODE_THRESHOLD: threshold <= head_data[15:0];
          default: ;
        endcase
      end
    end
  end

  // Static settings
  assign static_write = config_word && address_static;
  assign staged_enable = static_write || !rst_n;

  cse_clock_gate u_staged_gate (
    .clk         (core_clk),
    .enable      (staged_enable),
    .test_enable (scan_en),
    .gated_clk   (staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    if (!rst_n) begin
      staged_period_blocks <= RESET_PERIOD_BLOCKS;
      staged_bin_shift <= RESET_BIN_SHIFT;
      staged_interval <= RESET_INTERVAL;
      staged_interval_recip <= RESET_INTERVAL_RECIP;
      staged_interval_phase <= '0;
      staged_window <= RESET_WINDOW;
    end else begin
      case (header_address)
        ADDRESS_PERIOD_BLOCKS: staged_period_blocks <= rx_data[15:0];
        ADDRESS_BIN_SHIFT: staged_bin_shift <= rx_data[3:0];
        ADDRESS_INTERVAL: staged_interval <= rx_data[15:0];
        ADDRESS_INTERVAL_RECIP: staged_interval_recip <= rx_data[25:0];
        ADDRESS_INTERVAL_PHASE: staged_interval_phase <= rx_data[23:0];
        ADDRESS_WINDOW: staged_window <= rx_data[3:0];
        default: ;
      endcase
    end
  end

  assign active_enable = restart_now || !rst_n;

  cse_clock_gate u_active_gate (
    .clk         (core_clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!rst_n) begin
      restart_point <= '0;
      period_length <= 19'(RESET_PERIOD_BLOCKS) * 19'(LANES);
      bin_shift <= RESET_BIN_SHIFT;
      interval <= RESET_INTERVAL;
      interval_recip <= RESET_INTERVAL_RECIP;
      interval_phase <= '0;
      window <= RESET_WINDOW;
    end else begin
      // Samples parsed before a fabric reset are not one stream with those
      // after it, so an enable written before the reset restarts at the
      // reset's point. Queue order tells which enables those are, since
      // sample counts wrap after 2^24 samples.
      if (fabric_restart) begin
        restart_point <= sample_count;
      end else if (entries_before_release != '0) begin
        restart_point <= fabric_point;
      end else begin
        restart_point <= head_tag;
      end
      period_length <= 19'(staged_period_blocks) * 19'(LANES);
      bin_shift <= staged_bin_shift;
      interval <= staged_interval;
      interval_recip <= staged_interval_recip;
      interval_phase <= staged_interval_phase;
      window <= staged_window > WINDOW_LIMIT ? WINDOW_LIMIT : staged_window;
    end
  end

endmodule
