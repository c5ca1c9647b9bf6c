// Scan shift of the top netlist with the tile netlist in all eight places
`timescale 1ns/1ps
module scan_top_tb;

  localparam int CHAINS = 17;
  localparam realtime HALF_PERIOD = 2.5;  // 200 MHz shift clock

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [31:0]       pattern [CHAINS];
  int                cycles;

  // Both clocks come from the tester in shift, and scan_mode passes the
  // reset pins straight to the flops.
  cse_top dut (
    .core_clk  (clock),
    .fab_clk   (clock),
    .core_rst_n(1'b1),
    .fab_rst_n (1'b1),
    .smp_valid (1'b0),
    .smp_ready (),
    .smp_data  (32'd0),
    .smp_last  (1'b0),
    .res_valid (),
    .res_ready (1'b0),
    .res_data  (),
    .res_last  (),
    .afc_valid (),
    .afc_ready (1'b0),
    .afc_data  (),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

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
      #0.5 clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
