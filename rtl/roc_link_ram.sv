// Link FIFO SRAM with BIST collar
module roc_link_ram (
  input  logic        clk_write,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic        read_issued,
  output logic [31:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  output logic        bist_fail,
  output logic        busy
);

  logic        collar_load;
  logic        clk_collar;
  logic        enable_q;
  logic        clear_q;
  logic        valid_q;
  logic        write_q;
  logic [8:0]  address_q;
  logic        data_q;
  logic        bist_read_issued_q;
  logic        bist_read_done_q;
  logic        expected_issued_q;
  logic        expected_done_q;

  logic        bist_write_now;
  logic        bist_read_now;
  logic        compare_load;
  logic        clk_compare;
  logic        clk_read;
  logic        capture_load;
  logic        clk_capture;
  logic [31:0] dout;
  logic [31:0] unused_port_a_dout;

  // Register the BIST command beside the macro
  assign collar_load = bist_enable || enable_q || bist_clear || clear_q || valid_q || bist_read_issued_q ||
                       bist_read_done_q;

  assign busy = collar_load;

  roc_clock_gate u_collar_gate (
    .clk         (clk_core),
    .enable      (collar_load),
    .test_enable (scan_en),
    .gated_clk   (clk_collar)
  );

  always_ff @(posedge clk_collar or negedge rst_n) begin
    if (!rst_n) begin
      enable_q           <= 1'b0;
      clear_q            <= 1'b0;
      valid_q            <= 1'b0;
      write_q            <= 1'b0;
      address_q          <= '0;
      data_q             <= 1'b0;
      bist_read_issued_q <= 1'b0;
      bist_read_done_q   <= 1'b0;
      expected_issued_q  <= 1'b0;
      expected_done_q    <= 1'b0;
    end else begin
      enable_q           <= bist_enable;
      clear_q            <= bist_clear;
      valid_q            <= bist_valid;
      write_q            <= bist_write;
      address_q          <= bist_address;
      data_q             <= bist_data;
      bist_read_issued_q <= bist_read_now;
      bist_read_done_q   <= bist_read_issued_q;
      expected_issued_q  <= data_q;
      expected_done_q    <= expected_issued_q;
    end
  end

  assign bist_write_now = enable_q && valid_q && write_q;
  assign bist_read_now  = enable_q && valid_q && !write_q;

  // Clock port B only for a read
  roc_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  // Capture read data beside the pins
  assign capture_load = read_issued || bist_read_issued_q;

  roc_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= dout;
    end
  end

  // Compare BIST reads
  assign compare_load = bist_read_done_q || clear_q;

  roc_clock_gate u_compare_gate (
    .clk         (clk_core),
    .enable      (compare_load),
    .test_enable (scan_en),
    .gated_clk   (clk_compare)
  );

  always_ff @(posedge clk_compare or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (clear_q) begin
      bist_fail <= 1'b0;
    end else if (read_data != {32{expected_done_q}}) begin
      bist_fail <= 1'b1;
    end
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk_write),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_port_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk_collar),
    .A_BIST_EN   (enable_q),
    .A_BIST_MEN  (bist_write_now),
    .A_BIST_WEN  (bist_write_now),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (address_q),
    .A_BIST_DIN  ({32{data_q}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk_read),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk_collar),
    .B_BIST_EN   (enable_q),
    .B_BIST_MEN  (bist_read_now),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read_now),
    .B_BIST_ADDR (address_q),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Check the macro enables
  assert property (@(posedge clk_write) !(write_enable && enable_q));
  assert property (@(posedge clk_core) !(read_enable && enable_q));

  // Change BIST_EN only with no BIST access in the cycles on either side, outside a core reset
  // A core reset clears the collar in the cycle after an access, whose data the reset discards.
  assert property (@(posedge clk_core) disable iff (!rst_n) (enable_q == $past(enable_q)) ||
                   !(bist_write_now || bist_read_now || $past(bist_write_now) || $past(bist_read_now)));

endmodule
