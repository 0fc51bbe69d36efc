// Link receiver slip test
module link_receiver_tb;

  import link_encoder_pkg::*;

  localparam int IDLE_CHARACTERS = 12;
  localparam int LOSS_CROSSINGS  = 15;

  logic        clk_bunch;
  logic        clk_link;
  logic [2:0]  rst_n;
  logic [1:0]  link_data;
  logic        wake;
  logic        aligned;
  logic        last_character;
  logic        realigned;
  logic        link_error;
  logic        stamp_valid;
  logic [7:0]  stamp;
  logic        hit_valid;
  logic [31:0] hit;

  roc_clock_gate u_gate (
    .clk         (clk_bunch),
    .enable      (wake),
    .test_enable (1'b0),
    .gated_clk   (clk_link)
  );

  roc_link_receiver dut (
    .clk_bunch_root (clk_bunch),
    .clk_link       (clk_link),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .link_data      (link_data),
    .link_active    (1'b1),
    .link_awake     (wake),
    .wake           (wake),
    .aligned        (aligned),
    .last_character (last_character),
    .realigned      (realigned),
    .link_error     (link_error),
    .stamp_valid    (stamp_valid),
    .stamp          (stamp),
    .hit_valid      (hit_valid),
    .hit            (hit)
  );

  logic        bits [$];
  int          bits_sent;
  logic        disparity;
  int          failures;
  int          error_count;
  int          hit_count;
  logic [31:0] last_hit;
  logic [31:0] sent_word;

  initial begin
    clk_bunch = 1'b0;
    forever #12.5 clk_bunch = !clk_bunch;
  end

  // Queue one character, K28.5 or data
  task automatic queue_character(input logic [7:0] value, input logic is_control);
    logic [10:0] encoded;
    encoded   = encode(value, is_control, disparity);
    disparity = encoded[10];
    for (int i = 9; i >= 0; i--) begin
      bits.push_back(encoded[i]);
    end
  endtask

  task automatic queue_idle(input int count);
    repeat (count) queue_character(8'hBC, 1'b1);
  endtask

  task automatic queue_word(input logic [31:0] word);
    for (int i = 3; i >= 0; i--) begin
      queue_character(word[8 * i +: 8], 1'b0);
    end
    sent_word = word;
  endtask

  // Send two bits per crossing, the earlier bit on the upper wire
  task automatic send_pair();
    @(negedge clk_bunch);
    link_data[1] = bits.pop_front();
    link_data[0] = bits.pop_front();
    bits_sent += 2;
  endtask

  task automatic send_all();
    while (bits.size() >= 2) begin
      send_pair();
    end
  endtask

  always @(posedge clk_bunch) begin
    if (link_error) begin
      error_count++;
    end
    if (hit_valid) begin
      hit_count++;
      last_hit = hit;
    end
  end

  // Start the characters at a bit offset on the pair grid, align, stop on idle, slip by one bit and
  // check that alignment is lost, reported and regained
  task automatic run_slip(input int offset, input bit insert, input bit value, input bit busy);
    int errors_before;
    int hits_before;
    int crossings;
    int lost_after;
    repeat ((offset - bits_sent - bits.size() + 1000) % 10) bits.push_back(1'b1);
    queue_idle(IDLE_CHARACTERS);
    if (busy) begin
      queue_word({8'h11, 10'd5, 10'd7, 4'd3});
      queue_idle(1);
    end
    send_all();
    if (!aligned) begin
      $display("link_receiver: offset %0d not aligned before the slip", offset);
      failures++;
    end
    errors_before = error_count;
    hits_before   = hit_count;

    // Slip by one bit on the line
    queue_idle(1);
    if (insert) begin
      bits.push_back(value);
    end else begin
      void'(bits.pop_back());
    end
    queue_idle(IDLE_CHARACTERS);
    crossings  = 0;
    lost_after = -1;
    while (bits.size() >= 2) begin
      send_pair();
      crossings++;
      if (!aligned && lost_after < 0) begin
        lost_after = crossings;
      end
    end
    queue_word({8'h22, 10'd9, 10'd4, 4'd1});
    queue_idle(2);
    send_all();

    // The first K28.5 at the new offset must drop alignment, sooner than four character errors would
    if (lost_after < 0 || lost_after > LOSS_CROSSINGS || error_count == errors_before || !aligned ||
        hit_count != hits_before + 1 || last_hit != sent_word) begin
      $display("link_receiver: offset %0d, %s, %s: lost after %0d, errors %0d, aligned %0d, hits %0d, last %h",
               offset, insert ? (value ? "1 inserted" : "0 inserted") : "bit removed", busy ? "after a word" : "idle",
               lost_after, error_count - errors_before, aligned, hit_count - hits_before, last_hit);
      failures++;
    end
  endtask

  initial begin
    failures    = 0;
    error_count = 0;
    hit_count   = 0;
    bits_sent   = 0;
    disparity   = 1'b0;
    link_data   = '0;
    rst_n       = '0;
    #60;
    rst_n = '1;

    // Slip at every bit offset, both ways, from idle and after a word
    for (int busy = 0; busy < 2; busy++) begin
      for (int slip = 0; slip < 3; slip++) begin
        for (int offset = 0; offset < 10; offset++) begin
          run_slip(offset, slip != 0, slip == 2, 1'(busy));
        end
      end
      $display("link_receiver: %s slips done, %0d failures so far", busy ? "busy" : "idle", failures);
    end

    if (failures == 0) begin
      $display("PASS link_receiver");
    end else begin
      $display("FAIL link_receiver, %0d failures", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("FAIL link_receiver, watchdog expired");
    $finish;
  end

endmodule
