// SPI slave
module roc_spi_slave (
  input  logic        clk_spi_root,
  input  logic        spi_frame_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        clk_core_root,
  input  logic [2:0]  core_rst_n,
  input  logic        scan_en,

  output logic        spi_request,
  output logic        spi_write,
  output logic [6:0]  spi_address,
  output logic [15:0] spi_write_data,
  input  logic [31:0] spi_response
);

  localparam logic [5:0] FRAME_BITS = 6'd32;

  // Count the rising edges of the frame
  logic [5:0] bit_count;
  logic       frame_running;
  logic       last_bit;
  logic       bit_count_disagree;

  assign frame_running = bit_count != FRAME_BITS;
  assign last_bit = bit_count == FRAME_BITS - 6'd1;

  roc_tmr_reg #(
    .WIDTH       (6),
    .RESET_VALUE ('0)
  ) u_bit_count (
    .clk         (clk_spi_root),
    .rst_n       ({3{spi_frame_rst_n}}),
    .test_enable (scan_en),
    .update      (frame_running),
    .next_value  (bit_count + 6'd1),
    .value       (bit_count),
    .disagree    (bit_count_disagree)
  );

  // Shift in the request and out the response
  logic        clk_frame;
  logic        first_edge;
  logic [31:0] shift;

  roc_clock_gate u_frame_gate (
    .clk         (clk_spi_root),
    .enable      (frame_running | bit_count_disagree),
    .test_enable (scan_en),
    .gated_clk   (clk_frame)
  );

  assign first_edge = bit_count == 6'd0;

  // The response is loaded at the first rising edge, so that a core reset
  // during the frame cannot change the bits still to be sent.
  always_ff @(posedge clk_frame or negedge spi_frame_rst_n) begin
    if (!spi_frame_rst_n) begin
      shift <= '0;
    end else if (first_edge) begin
      shift <= {spi_response[30:0], spi_mosi};
    end else begin
      shift <= {shift[30:0], spi_mosi};
    end
  end

  // Launch each later response bit on the rising edge that samples the one before
  // Bit 31 is driven from the falling edge of spi_cs_n, before any clock
  // edge. A bit launched on the falling edge would leave 10 ns for the clock
  // tree, the flop and the 10 pF pad, which takes 4.5 ns alone at the slow
  // corner. Launched on the sampling edge it has 60 ns, and the pad's own
  // delay holds the previous bit past that edge.
  logic first_bit;
  logic miso_q;

  always_ff @(posedge clk_frame or negedge spi_frame_rst_n) begin
    if (!spi_frame_rst_n) begin
      first_bit <= 1'b1;
      miso_q    <= 1'b0;
    end else if (first_edge) begin
      first_bit <= 1'b0;
      miso_q    <= spi_response[30];
    end else begin
      miso_q    <= shift[30];
    end
  end

  assign spi_miso = spi_frame_rst_n & (first_bit ? spi_response[31] : miso_q);

  // Hold the finished word until the next frame ends
  // These flops are reset by the core reset and not by spi_cs_n, so that a
  // word survives the end of its frame until the core has taken it.
  logic        clk_word;
  logic        word_write;
  logic [6:0]  word_address;
  logic [15:0] word_data;

  roc_clock_gate u_word_gate (
    .clk         (clk_spi_root),
    .enable      (last_bit),
    .test_enable (scan_en),
    .gated_clk   (clk_word)
  );

  always_ff @(posedge clk_word or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      word_write   <= 1'b0;
      word_address <= '0;
      word_data    <= '0;
    end else begin
      word_write   <= shift[30];
      word_address <= shift[29:23];
      word_data    <= {shift[14:0], spi_mosi};
    end
  end

  // Toggle the request at the last edge
  // A frame that ends while the core is in reset leaves the toggle at its
  // reset value, so the frame is dropped. The copies hang below the word gate,
  // so they are clocked at a frame's last edge only and an upset copy waits
  // there for its rewrite. A rewrite from the vote at any other edge would turn
  // two upset copies into a change that the core takes as a finished frame.
  logic [2:0] request_toggle_copy;
  logic [2:0] request_toggle_vote;

  for (genvar copy = 0; copy < 3; copy++) begin : g_request_toggle
    roc_tmr_copy #(
      .WIDTH       (1),
      .RESET_VALUE (1'b0)
    ) u_copy (
      .clk         (clk_word),
      .rst_n       (core_rst_n[copy]),
      .test_enable (scan_en),
      .update      (last_bit),
      .next_value  (~request_toggle_vote[copy]),
      .sibling_a   (request_toggle_copy[(copy + 1) % 3]),
      .sibling_b   (request_toggle_copy[(copy + 2) % 3]),
      .copy_q      (request_toggle_copy[copy]),
      .vote        (request_toggle_vote[copy]),
      .disagree    ()
    );
  end

  // Synchronize each toggle copy into the core domain on its own
  // Each synchronizer takes the reset of its copy, so that a strike on one
  // reset synchronizer cannot show a change in all three.
  logic [2:0] request_sync;
  logic       request_seen;
  logic       request_seen_disagree;
  logic       request_disagree;
  logic       request_new;

  roc_sync u_sync_copy0 (
    .clk      (clk_core_root),
    .rst_n    (core_rst_n[0]),
    .async_in (request_toggle_copy[0]),
    .sync_out (request_sync[0])
  );

  roc_sync u_sync_copy1 (
    .clk      (clk_core_root),
    .rst_n    (core_rst_n[1]),
    .async_in (request_toggle_copy[1]),
    .sync_out (request_sync[1])
  );

  roc_sync u_sync_copy2 (
    .clk      (clk_core_root),
    .rst_n    (core_rst_n[2]),
    .async_in (request_toggle_copy[2]),
    .sync_out (request_sync[2])
  );

  // Take a change only when all three copies show it
  // One or two upset copies then start nothing, and a copy that settles a
  // cycle late only delays the request.
  assign request_new = request_sync[0] == request_sync[1] && request_sync[1] == request_sync[2]
                       && request_sync[0] != request_seen;

  // Gate the core side on a new request or an upset copy
  logic unit_enable;
  logic clk_unit;

  assign unit_enable = request_new | spi_request | request_seen_disagree | request_disagree;

  roc_clock_gate u_unit_gate (
    .clk         (clk_core_root),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  roc_tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_seen (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (request_new),
    .next_value  (request_sync[0]),
    .value       (request_seen),
    .disagree    (request_seen_disagree)
  );

  // Capture the held word in the core domain
  logic clk_request;

  roc_clock_gate u_request_gate (
    .clk         (clk_unit),
    .enable      (request_new),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      spi_write      <= 1'b0;
      spi_address    <= '0;
      spi_write_data <= '0;
    end else begin
      spi_write      <= word_write;
      spi_address    <= word_address;
      spi_write_data <= word_data;
    end
  end

  // Pulse the request for one cycle, triplicated, since an upset pulse would execute the word again
  roc_tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (request_new | spi_request),
    .next_value  (request_new),
    .value       (spi_request),
    .disagree    (request_disagree)
  );

endmodule
