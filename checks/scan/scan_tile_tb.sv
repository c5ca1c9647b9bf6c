// Scan shift of the tile netlist
`timescale 1ns/1ps
module scan_tile_tb;

  localparam int CHAINS = 8;
  localparam realtime HALF_PERIOD = 2.5;  // 200 MHz shift clock

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [31:0]       pattern [CHAINS];
  int                cycles;

  cse_tile dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .tile_id     (3'd0),
    .bc_smp_valid(1'b0),
    .bc_sample   (16'd0),
    .bc_tap_valid(1'b0),
    .bc_fld_valid(1'b0),
    .bc_fld_idx  (3'd0),
    .bc_replica  (24'd0),
    .bc_start    (1'b0),
    .bc_pass     (1'b0),
    .bc_ready    (),
    .cfg_valid   (1'b0),
    .cfg_tile    (3'd0),
    .cfg_data    (24'd0),
    .cand_valid  (),
    .cand_data   (),
    .cand_ready  (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // One line a cycle: the bits shifted in at the next rising edge, and the
  // chain ends just before it
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan: no +cycles given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1 + chain * 32'h9e37_79b9;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        scan_in[chain] = pattern[chain][0];
      end
      #(HALF_PERIOD - 0.5);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #0.5 core_clk = 1'b1;
      #(HALF_PERIOD) core_clk = 1'b0;
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
