// Cell-search engine top. Samples from the link go into the history, which
// broadcasts each block to the eight correlator tiles. Their candidates are
// merged, combined per period and refined, and the results leave on the result
// and AFC links. Tiles 0 to 3 form the north row and 4 to 7 the south row, and
// each scan chain of a row runs through its four tiles in order.
module cse_top
  import cse_pkg::*;
(
  input  logic        core_clk,
  input  logic        fab_clk,
  input  logic        core_rst_n,
  input  logic        fab_rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data,
  input  logic        smp_last,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        res_last,
  output logic        afc_valid,
  input  logic        afc_ready,
  output logic [31:0] afc_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  // Chain 16 (fabric flops) and the ends of the tile rows are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Resets
  logic         core_rst_sync_n;
  logic         fab_rst_sync_n;
  logic         rst_n;
  logic         core_rst_at_fab_n;
  logic         fab_rst_at_core_n;

  // Input link and parser
  logic         rx_valid;
  logic [31:0]  rx_data;
  logic         rx_last;
  logic         rx_ready;
  logic         sample_valid;
  logic [31:0]  sample_data;
  logic         sample_ready;
  logic         replica_write;
  logic [7:0]   replica_address;
  logic [23:0]  replica_data;
  logic         broadcast_idle;
  logic         broadcast_lead;
  logic [23:0]  next_block_last;
  logic         config_settled;
  logic         search_enable;
  logic [7:0]   tile_mask;
  logic [2:0]   root_mask;
  logic [15:0]  threshold;
  logic         restart;
  logic [23:0]  restart_point;
  logic [18:0]  period_length;
  logic [3:0]   bin_shift;
  logic [15:0]  interval;
  logic [25:0]  interval_recip;
  logic [23:0]  interval_phase;
  logic [3:0]   window;
  logic         cfg_valid;
  logic [2:0]   cfg_tile;
  logic [23:0]  cfg_data;

  // History to broadcast
  logic         blk_commit;
  logic [7:0]   blk_tile_mask;
  logic         blk_last;
  logic [31:0]  hist0_data;
  logic [31:0]  hist1_data;
  logic [23:0]  replica_word;
  logic         read_sample_valid;
  logic         read_bank;
  logic         read_pass;
  logic         read_start;
  logic         read_tap_valid;
  logic         read_field_valid;
  logic [2:0]   read_field_index;
  logic [23:0]  read_field_value;
  logic [7:0]   read_tile_enable;

  // Tile ports
  logic [7:0]   tile_rst_n;
  logic [7:0]   tile_ready;
  logic [7:0]   bc_smp_valid;
  logic [127:0] bc_sample;
  logic [7:0]   bc_tap_valid;
  logic [7:0]   bc_fld_valid;
  logic [23:0]  bc_fld_idx;
  logic [191:0] bc_replica;
  logic [7:0]   bc_start;
  logic [7:0]   bc_pass;
  logic [7:0]   bc_ready;
  logic [7:0]   tile_cfg_valid;
  logic [23:0]  tile_cfg_tile;
  logic [191:0] tile_cfg_data;
  logic [7:0]   cand_valid;
  logic [511:0] cand_data;
  logic [7:0]   cand_ready;
  logic [63:0]  tile_scan_out;
  logic [63:0]  tile_scan_lockup;
  logic [15:0]  chain_end;

  // Candidates and results
  logic         arb_hold;
  logic         arb_valid;
  logic [63:0]  arb_data;
  logic         comb_ready;
  logic         rep_valid;
  logic [95:0]  rep_data;
  logic         rep_ready;
  logic         ref_busy;
  logic         afcw_valid;
  logic [31:0]  afcw_data;
  logic         afcw_ready;

  // Reset synchronizers and the first reset pipeline stage
  cse_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .pin_rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_sync_n)
  );

  cse_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .pin_rst_n (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (fab_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_sync_n;
  end

  // Each domain's reset also clears the far side of every link FIFO
  cse_sync u_core_reset_to_fab (
    .clk      (fab_clk),
    .rst_n    (fab_rst_sync_n),
    .data_in  (rst_n),
    .data_out (core_rst_at_fab_n)
  );

  cse_sync u_fab_reset_to_core (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .data_in  (fab_rst_sync_n),
    .data_out (fab_rst_at_core_n)
  );

  cse_link_rx u_link_rx (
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
    .scan_en           (scan_en),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_last           (rx_last),
    .rx_ready          (rx_ready)
  );

  cse_parser u_parser (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .fab_rst_at_core_n (fab_rst_at_core_n),
    .scan_en           (scan_en),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_last           (rx_last),
    .rx_ready          (rx_ready),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .sample_ready      (sample_ready),
    .replica_write     (replica_write),
    .replica_address   (replica_address),
    .replica_data      (replica_data),
    .broadcast_idle    (broadcast_idle),
    .broadcast_lead    (broadcast_lead),
    .next_block_last   (next_block_last),
    .config_settled    (config_settled),
    .search_enable     (search_enable),
    .tile_mask         (tile_mask),
    .root_mask         (root_mask),
    .threshold         (threshold),
    .restart           (restart),
    .restart_point     (restart_point),
    .period_length     (period_length),
    .bin_shift         (bin_shift),
    .interval          (interval),
    .interval_recip    (interval_recip),
    .interval_phase    (interval_phase),
    .window            (window),
    .cfg_valid         (cfg_valid),
    .cfg_tile          (cfg_tile),
    .cfg_data          (cfg_data)
  );

  cse_history u_history (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .sample_ready      (sample_ready),
    .replica_write     (replica_write),
    .replica_address   (replica_address),
    .replica_data      (replica_data),
    .broadcast_idle    (broadcast_idle),
    .broadcast_lead    (broadcast_lead),
    .search_enable     (search_enable),
    .tile_mask         (tile_mask),
    .root_mask         (root_mask),
    .threshold         (threshold),
    .config_settled    (config_settled),
    .restart           (restart),
    .restart_point     (restart_point),
    .period_length     (period_length),
    .next_block_last   (next_block_last),
    .comb_ready        (comb_ready),
    .tile_ready        (tile_ready),
    .blk_commit        (blk_commit),
    .blk_tile_mask     (blk_tile_mask),
    .blk_last          (blk_last),
    .hist0_data        (hist0_data),
    .hist1_data        (hist1_data),
    .replica_word      (replica_word),
    .read_sample_valid (read_sample_valid),
    .read_bank         (read_bank),
    .read_pass         (read_pass),
    .read_start        (read_start),
    .read_tap_valid    (read_tap_valid),
    .read_field_valid  (read_field_valid),
    .read_field_index  (read_field_index),
    .read_field_value  (read_field_value),
    .read_tile_enable  (read_tile_enable)
  );

  cse_bcast u_bcast (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hist0_data        (hist0_data),
    .hist1_data        (hist1_data),
    .replica_word      (replica_word),
    .read_sample_valid (read_sample_valid),
    .read_bank         (read_bank),
    .read_pass         (read_pass),
    .read_start        (read_start),
    .read_tap_valid    (read_tap_valid),
    .read_field_valid  (read_field_valid),
    .read_field_index  (read_field_index),
    .read_field_value  (read_field_value),
    .read_tile_enable  (read_tile_enable),
    .cfg_valid         (cfg_valid),
    .cfg_tile          (cfg_tile),
    .cfg_data          (cfg_data),
    .bc_ready          (bc_ready),
    .tile_ready        (tile_ready),
    .tile_rst_n        (tile_rst_n),
    .bc_smp_valid      (bc_smp_valid),
    .bc_sample         (bc_sample),
    .bc_tap_valid      (bc_tap_valid),
    .bc_fld_valid      (bc_fld_valid),
    .bc_fld_idx        (bc_fld_idx),
    .bc_replica        (bc_replica),
    .bc_start          (bc_start),
    .bc_pass           (bc_pass),
    .tile_cfg_valid    (tile_cfg_valid),
    .tile_cfg_tile     (tile_cfg_tile),
    .tile_cfg_data     (tile_cfg_data)
  );

  // Tiles

  cse_tile u_tile0 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[0]),
    .tile_id      (3'd0),
    .bc_smp_valid (bc_smp_valid[0]),
    .bc_sample    (bc_sample[15:0]),
    .bc_tap_valid (bc_tap_valid[0]),
    .bc_fld_valid (bc_fld_valid[0]),
    .bc_fld_idx   (bc_fld_idx[2:0]),
    .bc_replica   (bc_replica[23:0]),
    .bc_start     (bc_start[0]),
    .bc_pass      (bc_pass[0]),
    .bc_ready     (bc_ready[0]),
    .cfg_valid    (tile_cfg_valid[0]),
    .cfg_tile     (tile_cfg_tile[2:0]),
    .cfg_data     (tile_cfg_data[23:0]),
    .cand_valid   (cand_valid[0]),
    .cand_data    (cand_data[63:0]),
    .cand_ready   (cand_ready[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (tile_scan_out[7:0])
  );

  cse_tile u_tile1 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[1]),
    .tile_id      (3'd1),
    .bc_smp_valid (bc_smp_valid[1]),
    .bc_sample    (bc_sample[31:16]),
    .bc_tap_valid (bc_tap_valid[1]),
    .bc_fld_valid (bc_fld_valid[1]),
    .bc_fld_idx   (bc_fld_idx[5:3]),
    .bc_replica   (bc_replica[47:24]),
    .bc_start     (bc_start[1]),
    .bc_pass      (bc_pass[1]),
    .bc_ready     (bc_ready[1]),
    .cfg_valid    (tile_cfg_valid[1]),
    .cfg_tile     (tile_cfg_tile[5:3]),
    .cfg_data     (tile_cfg_data[47:24]),
    .cand_valid   (cand_valid[1]),
    .cand_data    (cand_data[127:64]),
    .cand_ready   (cand_ready[1]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_lockup[7:0]),
    .scan_out     (tile_scan_out[15:8])
  );

  cse_tile u_tile2 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[2]),
    .tile_id      (3'd2),
    .bc_smp_valid (bc_smp_valid[2]),
    .bc_sample    (bc_sample[47:32]),
    .bc_tap_valid (bc_tap_valid[2]),
    .bc_fld_valid (bc_fld_valid[2]),
    .bc_fld_idx   (bc_fld_idx[8:6]),
    .bc_replica   (bc_replica[71:48]),
    .bc_start     (bc_start[2]),
    .bc_pass      (bc_pass[2]),
    .bc_ready     (bc_ready[2]),
    .cfg_valid    (tile_cfg_valid[2]),
    .cfg_tile     (tile_cfg_tile[8:6]),
    .cfg_data     (tile_cfg_data[71:48]),
    .cand_valid   (cand_valid[2]),
    .cand_data    (cand_data[191:128]),
    .cand_ready   (cand_ready[2]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_lockup[15:8]),
    .scan_out     (tile_scan_out[23:16])
  );

  cse_tile u_tile3 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[3]),
    .tile_id      (3'd3),
    .bc_smp_valid (bc_smp_valid[3]),
    .bc_sample    (bc_sample[63:48]),
    .bc_tap_valid (bc_tap_valid[3]),
    .bc_fld_valid (bc_fld_valid[3]),
    .bc_fld_idx   (bc_fld_idx[11:9]),
    .bc_replica   (bc_replica[95:72]),
    .bc_start     (bc_start[3]),
    .bc_pass      (bc_pass[3]),
    .bc_ready     (bc_ready[3]),
    .cfg_valid    (tile_cfg_valid[3]),
    .cfg_tile     (tile_cfg_tile[11:9]),
    .cfg_data     (tile_cfg_data[95:72]),
    .cand_valid   (cand_valid[3]),
    .cand_data    (cand_data[255:192]),
    .cand_ready   (cand_ready[3]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_lockup[23:16]),
    .scan_out     (tile_scan_out[31:24])
  );

  cse_tile u_tile4 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[4]),
    .tile_id      (3'd4),
    .bc_smp_valid (bc_smp_valid[4]),
    .bc_sample    (bc_sample[79:64]),
    .bc_tap_valid (bc_tap_valid[4]),
    .bc_fld_valid (bc_fld_valid[4]),
    .bc_fld_idx   (bc_fld_idx[14:12]),
    .bc_replica   (bc_replica[119:96]),
    .bc_start     (bc_start[4]),
    .bc_pass      (bc_pass[4]),
    .bc_ready     (bc_ready[4]),
    .cfg_valid    (tile_cfg_valid[4]),
    .cfg_tile     (tile_cfg_tile[14:12]),
    .cfg_data     (tile_cfg_data[119:96]),
    .cand_valid   (cand_valid[4]),
    .cand_data    (cand_data[319:256]),
    .cand_ready   (cand_ready[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (tile_scan_out[39:32])
  );

  cse_tile u_tile5 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[5]),
    .tile_id      (3'd5),
    .bc_smp_valid (bc_smp_valid[5]),
    .bc_sample    (bc_sample[95:80]),
    .bc_tap_valid (bc_tap_valid[5]),
    .bc_fld_valid (bc_fld_valid[5]),
    .bc_fld_idx   (bc_fld_idx[17:15]),
    .bc_replica   (bc_replica[143:120]),
    .bc_start     (bc_start[5]),
    .bc_pass      (bc_pass[5]),
    .bc_ready     (bc_ready[5]),
    .cfg_valid    (tile_cfg_valid[5]),
    .cfg_tile     (tile_cfg_tile[17:15]),
    .cfg_data     (tile_cfg_data[143:120]),
    .cand_valid   (cand_valid[5]),
    .cand_data    (cand_data[383:320]),
    .cand_ready   (cand_ready[5]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_lockup[39:32]),
    .scan_out     (tile_scan_out[47:40])
  );

  cse_tile u_tile6 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[6]),
    .tile_id      (3'd6),
    .bc_smp_valid (bc_smp_valid[6]),
    .bc_sample    (bc_sample[111:96]),
    .bc_tap_valid (bc_tap_valid[6]),
    .bc_fld_valid (bc_fld_valid[6]),
    .bc_fld_idx   (bc_fld_idx[20:18]),
    .bc_replica   (bc_replica[167:144]),
    .bc_start     (bc_start[6]),
    .bc_pass      (bc_pass[6]),
    .bc_ready     (bc_ready[6]),
    .cfg_valid    (tile_cfg_valid[6]),
    .cfg_tile     (tile_cfg_tile[20:18]),
    .cfg_data     (tile_cfg_data[167:144]),
    .cand_valid   (cand_valid[6]),
    .cand_data    (cand_data[447:384]),
    .cand_ready   (cand_ready[6]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_lockup[47:40]),
    .scan_out     (tile_scan_out[55:48])
  );

  cse_tile u_tile7 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[7]),
    .tile_id      (3'd7),
    .bc_smp_valid (bc_smp_valid[7]),
    .bc_sample    (bc_sample[127:112]),
    .bc_tap_valid (bc_tap_valid[7]),
    .bc_fld_valid (bc_fld_valid[7]),
    .bc_fld_idx   (bc_fld_idx[23:21]),
    .bc_replica   (bc_replica[191:168]),
    .bc_start     (bc_start[7]),
    .bc_pass      (bc_pass[7]),
    .bc_ready     (bc_ready[7]),
    .cfg_valid    (tile_cfg_valid[7]),
    .cfg_tile     (tile_cfg_tile[23:21]),
    .cfg_data     (tile_cfg_data[191:168]),
    .cand_valid   (cand_valid[7]),
    .cand_data    (cand_data[511:448]),
    .cand_ready   (cand_ready[7]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_lockup[55:48]),
    .scan_out     (tile_scan_out[63:56])
  );

  // Candidates, combiner and refiner
  cse_cand_arb u_cand_arb (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready (cand_ready),
    .arb_hold   (arb_hold),
    .arb_valid  (arb_valid),
    .arb_data   (arb_data)
  );

  cse_combiner u_combiner (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .restart       (restart),
    .blk_commit    (blk_commit),
    .blk_tile_mask (blk_tile_mask),
    .blk_last      (blk_last),
    .bin_shift     (bin_shift),
    .arb_valid     (arb_valid),
    .arb_data      (arb_data),
    .arb_hold      (arb_hold),
    .comb_ready    (comb_ready),
    .rep_valid     (rep_valid),
    .rep_data      (rep_data),
    .rep_ready     (rep_ready),
    .ref_busy      (ref_busy)
  );

  cse_refiner u_refiner (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .restart        (restart),
    .period_len     (period_length[17:0]),
    .interval       (interval),
    .interval_recip (interval_recip),
    .interval_phase (interval_phase),
    .window         (window),
    .arb_valid      (arb_valid),
    .arb_data       (arb_data),
    .rpt_valid      (rep_valid && rep_ready),
    .rpt_data       (rep_data),
    .ref_busy       (ref_busy),
    .afcw_valid     (afcw_valid),
    .afcw_data      (afcw_data),
    .afcw_ready     (afcw_ready)
  );

  cse_link_tx u_link_tx (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .fab_rst_at_core_n (fab_rst_at_core_n),
    .scan_en           (scan_en),
    .rep_valid         (rep_valid),
    .rep_data          (rep_data),
    .rep_ready         (rep_ready),
    .afcw_valid        (afcw_valid),
    .afcw_data         (afcw_data),
    .afcw_ready        (afcw_ready),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_sync_n),
    .core_rst_at_fab_n (core_rst_at_fab_n),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .res_last          (res_last),
    .afc_valid         (afc_valid),
    .afc_ready         (afc_ready),
    .afc_data          (afc_data)
  );

  // Scan lockup latches
  // Each tile's chain leaves through a latch that is open while core_clk is
  // low, so the next tile, or the top's own flops after a row's last tile,
  // may be clocked later than the tile without a hold race. The flow stitches
  // the top's own flops in between the row ends and scan_out, and the fabric
  // flops from scan_in[16] to scan_out[16].
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_scan
    cse_scan_lockup u_scan_lockup (
      .clk (core_clk),
      .d   (tile_scan_out[bit_index]),
      .q   (tile_scan_lockup[bit_index])
    );
  end

  // Scan outputs
  // Each core chain ends in a register of its own, placed beside the
  // scan_out pins on one clock leaf so that the port registers are clocked
  // together. The flow stitches the top's own flops in ahead of it.
  always_ff @(posedge core_clk) begin
    chain_end <= {tile_scan_lockup[63:56], tile_scan_lockup[31:24]};
  end

  assign scan_out[15:0] = chain_end;
  assign scan_out[16]   = 1'b0;

endmodule
