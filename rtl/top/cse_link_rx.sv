// Sample link receiver and input FIFO. The fabric side writes each accepted
// word into an eight-entry register array, and the core side reads it out
// through Gray pointers that cross in synchronizers. Both sides' pointers stay
// cleared while either domain is in reset, and smp_ready stays low during that time.
module cse_link_rx (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_rst_at_fab_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data,
  input  logic        smp_last,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        fab_rst_at_core_n,
  input  logic        scan_en,
  output logic        rx_valid,
  output logic [31:0] rx_data,
  output logic        rx_last,
  input  logic        rx_ready
);

  localparam int DEPTH = 8;
  localparam int INDEX_BITS = 3;
  localparam int POINTER_BITS = INDEX_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int position = POINTER_BITS - 2; position >= 0; position--) begin
      binary[position] = binary[position+1] ^ gray[position];
    end
    return binary;
  endfunction

  logic [32:0] entry [DEPTH];

  logic                    fab_clear;
  logic                    push;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_at_fab;
  logic [POINTER_BITS-1:0] fill_next;
  logic                    core_clear;
  logic                    pop;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_at_core;

  // Fabric side
  assign fab_clear = !fab_rst_n || !core_rst_at_fab_n;
  assign push = smp_valid && smp_ready;
  assign write_pointer_next = write_pointer + POINTER_BITS'(push);
  assign fill_next = write_pointer_next - gray_to_binary(read_gray_at_fab);

  cse_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (fab_clk),
    .rst_n    (!fab_clear),
    .data_in  (read_gray),
    .data_out (read_gray_at_fab)
  );

  always_ff @(posedge fab_clk) begin
    if (fab_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
      smp_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      smp_ready <= !fill_next[POINTER_BITS-1];
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_enable;
    logic        entry_clock;
    logic [32:0] stored;

    // No reset term: the core side may still read an entry while the fabric
    // reset reaches it, and only the pointers say which entries are valid.
    assign entry_enable = push && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(index);

    cse_clock_gate u_entry_gate (
      .clk         (fab_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {smp_last, smp_data};
    end

    assign entry[index] = stored;
  end

  // Core side
  assign core_clear = !rst_n || !fab_rst_at_core_n;
  assign rx_valid = !core_clear && read_gray != write_gray_at_core;
  assign {rx_last, rx_data} = entry[read_pointer[INDEX_BITS-1:0]];
  assign pop = rx_valid && rx_ready;
  assign read_pointer_next = read_pointer + POINTER_BITS'(pop);

  cse_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (core_clk),
    .rst_n    (!core_clear),
    .data_in  (write_gray),
    .data_out (write_gray_at_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
