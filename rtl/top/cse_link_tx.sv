// Result and AFC link FIFOs with their fabric-side senders. The result FIFO
// holds whole three-word reports, one per entry, so the Gray pointer moves
// once per packet and the sender never sees part of one. If a core reset
// clears the FIFO after some words of a report have gone out, the sender
// closes the packet with the abort word.
module cse_link_tx (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        fab_rst_at_core_n,
  input  logic        scan_en,
  input  logic        rep_valid,
  input  logic [95:0] rep_data,
  output logic        rep_ready,
  input  logic        afcw_valid,
  input  logic [31:0] afcw_data,
  output logic        afcw_ready,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_rst_at_fab_n,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        res_last,
  output logic        afc_valid,
  input  logic        afc_ready,
  output logic [31:0] afc_data
);

  localparam logic [31:0] ABORT_WORD = 32'hF800_0000;

  function automatic logic [1:0] binary_to_gray(input logic [1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [1:0] gray_to_binary(input logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  logic       core_clear;
  logic       fab_clear;

  logic [95:0] report_entry [2];
  logic        report_push;
  logic [1:0]  report_write_pointer;
  logic [1:0]  report_write_gray;
  logic [1:0]  report_write_gray_at_fab;
  logic [1:0]  report_read_pointer;
  logic [1:0]  report_read_pointer_next;
  logic [1:0]  report_read_gray;
  logic [1:0]  report_read_gray_at_core;
  logic        report_available;
  logic [95:0] report_head;
  logic [1:0]  word_index;
  logic [31:0] word_next;
  logic        res_load;
  logic        res_take;
  logic        res_moved;
  logic        packet_open;
  logic        packet_open_next;
  logic        res_data_enable;
  logic        res_data_clock;

  logic [31:0] afc_entry [2];
  logic        afc_push;
  logic [1:0]  afc_write_pointer;
  logic [1:0]  afc_write_gray;
  logic [1:0]  afc_write_gray_at_fab;
  logic [1:0]  afc_read_pointer;
  logic [1:0]  afc_read_pointer_next;
  logic [1:0]  afc_read_gray;
  logic [1:0]  afc_read_gray_at_core;
  logic        afc_available;
  logic        afc_load;
  logic        afc_take;
  logic        afc_data_enable;
  logic        afc_data_clock;

  assign core_clear = !rst_n || !fab_rst_at_core_n;
  assign fab_clear = !fab_rst_n || !core_rst_at_fab_n;

  // Core side writes
  assign rep_ready = !core_clear && (report_write_pointer ^ gray_to_binary(report_read_gray_at_core)) != 2'b10;
  assign report_push = rep_valid && rep_ready;
  assign afcw_ready = !core_clear && (afc_write_pointer ^ gray_to_binary(afc_read_gray_at_core)) != 2'b10;
  assign afc_push = afcw_valid && afcw_ready;

  cse_sync #(
    .WIDTH (2)
  ) u_report_read_sync (
    .clk      (core_clk),
    .rst_n    (!core_clear),
    .data_in  (report_read_gray),
    .data_out (report_read_gray_at_core)
  );

  cse_sync #(
    .WIDTH (2)
  ) u_afc_read_sync (
    .clk      (core_clk),
    .rst_n    (!core_clear),
    .data_in  (afc_read_gray),
    .data_out (afc_read_gray_at_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      report_write_pointer <= '0;
      report_write_gray <= '0;
      afc_write_pointer <= '0;
      afc_write_gray <= '0;
    end else begin
      report_write_pointer <= report_write_pointer + 2'(report_push);
      report_write_gray <= binary_to_gray(report_write_pointer + 2'(report_push));
      afc_write_pointer <= afc_write_pointer + 2'(afc_push);
      afc_write_gray <= binary_to_gray(afc_write_pointer + 2'(afc_push));
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic        report_enable;
    logic        report_clock;
    logic [95:0] report_stored;
    logic        afc_enable;
    logic        afc_clock;
    logic [31:0] afc_stored;

    // No reset term: the fabric side may still send from an entry until the
    // core reset reaches it, and only the pointers say which entries are valid.
    assign report_enable = report_push && report_write_pointer[0] == 1'(index);
    assign afc_enable = afc_push && afc_write_pointer[0] == 1'(index);

    cse_clock_gate u_report_gate (
      .clk         (core_clk),
      .enable      (report_enable),
      .test_enable (scan_en),
      .gated_clk   (report_clock)
    );

    cse_clock_gate u_afc_gate (
      .clk         (core_clk),
      .enable      (afc_enable),
      .test_enable (scan_en),
      .gated_clk   (afc_clock)
    );

    always_ff @(posedge report_clock) begin
      report_stored <= rep_data;
    end

    always_ff @(posedge afc_clock) begin
      afc_stored <= afcw_data;
    end

    assign report_entry[index] = report_stored;
    assign afc_entry[index] = afc_stored;
  end

  // Fabric side result sender
  cse_sync #(
    .WIDTH (2)
  ) u_report_write_sync (
    .clk      (fab_clk),
    .rst_n    (!fab_clear),
    .data_in  (report_write_gray),
    .data_out (report_write_gray_at_fab)
  );

  assign report_available = !fab_clear && report_read_gray != report_write_gray_at_fab;
  assign report_head = report_entry[report_read_pointer[0]];
  assign res_load = !res_valid || res_ready;
  assign res_take = res_load && report_available;
  assign res_moved = res_valid && res_ready;
  assign packet_open_next = res_moved ? !res_last : packet_open;
  assign report_read_pointer_next = report_read_pointer + 2'(res_take && word_index == 2'd2);

  always_comb begin
    case (word_index)
      2'd0: word_next = report_head[31:0];
      2'd1: word_next = report_head[63:32];
      default: word_next = report_head[95:64];
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (fab_clear) begin
      report_read_pointer <= '0;
      report_read_gray <= '0;
      word_index <= '0;
    end else begin
      report_read_pointer <= report_read_pointer_next;
      report_read_gray <= binary_to_gray(report_read_pointer_next);
      if (res_take) begin
        word_index <= word_index == 2'd2 ? 2'd0 : word_index + 2'd1;
      end
    end
  end

  // A core reset in mid-packet replaces the pending word with the abort word
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      res_valid <= 1'b0;
      packet_open <= 1'b0;
    end else if (!core_rst_at_fab_n) begin
      res_valid <= packet_open_next;
      packet_open <= packet_open_next;
    end else begin
      packet_open <= packet_open_next;
      if (res_load) begin
        res_valid <= report_available;
      end
    end
  end

  assign res_data_enable = res_take || !core_rst_at_fab_n || !fab_rst_n;

  cse_clock_gate u_res_data_gate (
    .clk         (fab_clk),
    .enable      (res_data_enable),
    .test_enable (scan_en),
    .gated_clk   (res_data_clock)
  );

  always_ff @(posedge res_data_clock) begin
    if (!fab_rst_n) begin
      res_data <= '0;
      res_last <= 1'b0;
    end else if (!core_rst_at_fab_n) begin
      res_data <= ABORT_WORD;
      res_last <= 1'b1;
    end else begin
      res_data <= word_next;
      res_last <= word_index == 2'd2;
    end
  end

  // Fabric side AFC sender
  cse_sync #(
    .WIDTH (2)
  ) u_afc_write_sync (
    .clk      (fab_clk),
    .rst_n    (!fab_clear),
    .data_in  (afc_write_gray),
    .data_out (afc_write_gray_at_fab)
  );

  assign afc_available = !fab_clear && afc_read_gray != afc_write_gray_at_fab;
  assign afc_load = !afc_valid || afc_ready;
  assign afc_take = afc_load && afc_available;
  assign afc_read_pointer_next = afc_read_pointer + 2'(afc_take);

  always_ff @(posedge fab_clk) begin
    if (fab_clear) begin
      afc_read_pointer <= '0;
      afc_read_gray <= '0;
      afc_valid <= 1'b0;
    end else begin
      afc_read_pointer <= afc_read_pointer_next;
      afc_read_gray <= binary_to_gray(afc_read_pointer_next);
      if (afc_load) begin
        afc_valid <= afc_available;
      end
    end
  end

  assign afc_data_enable = afc_take || !fab_rst_n;

  cse_clock_gate u_afc_data_gate (
    .clk         (fab_clk),
    .enable      (afc_data_enable),
    .test_enable (scan_en),
    .gated_clk   (afc_data_clock)
  );

  always_ff @(posedge afc_data_clock) begin
    if (!fab_rst_n) begin
      afc_data <= '0;
    end else begin
      afc_data <= afc_entry[afc_read_pointer[0]];
    end
  end

endmodule
