// Link group select and transport register
module roc_group_select #(
  parameter int CHANNEL = 0
) (
  input  logic             clk_unit,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       link_enable,
  input  logic             current_valid,
  input  logic [18:0]      current_crossing,
  input  logic [18:0]      horizon,
  input  logic             flushed,

  input  logic [3:0]       head_match,
  input  logic [3:0]       head_newer,
  input  logic [3:0]       buffered,
  input  logic [3:0][31:0] head_hit,
  input  logic [3:0][2:0]  head_age,
  output logic [3:0]       take,

  input  logic             active_channel,
  input  logic             transport_ready,
  output logic             transport_valid,
  output logic [3:0]       transport_link,
  output logic [31:0]      transport_hit,
  output logic [2:0]       transport_age,
  output logic             channel_complete,
  output logic             channel_waiting,
  output logic             busy
);

  logic        valid_q;
  logic [18:0] crossing_q;
  logic        horizon_passed_q;
  logic        complete_q;
  logic [3:0]  done_q;
  logic        settled;
  logic        clk_event;

  logic [3:0]  complete_now;
  logic [3:0]  incomplete;
  logic [3:0]  selected;
  logic        room;
  logic        push;
  logic        pop;
  logic [31:0] push_hit;
  logic [1:0]  push_index;
  logic [2:0]  push_age;

  logic [1:0]  count_q;
  logic [1:0]  count_next;
  logic [2:0]  transport_age_q;
  logic [2:0]  skid_age_q;
  logic [31:0] skid_hit_q;
  logic [1:0]  transport_index_q;
  logic [1:0]  skid_index_q;
  logic        load_transport;
  logic        load_skid;
  logic        clk_control;
  logic        clk_transport;
  logic        clk_skid;

  // Compare crossings, each with its BCR count above it
  function automatic logic older(input logic [18:0] a, input logic [18:0] b);
    if (a[18:16] != b[18:16]) begin
      return 3'(a[18:16] - b[18:16]) >= 3'd4;
    end
    return (a[15:0] - b[15:0]) >= 16'h8000;
  endfunction

  // Register the current event
  roc_clock_gate u_event_gate (
    .clk         (clk_unit),
    .enable      (current_valid || valid_q),
    .test_enable (scan_en),
    .gated_clk   (clk_event)
  );

  always_ff @(posedge clk_event or negedge rst_n) begin
    if (!rst_n) begin
      valid_q          <= 1'b0;
      crossing_q       <= '0;
      horizon_passed_q <= 1'b0;
      complete_q       <= 1'b0;
      done_q           <= '0;
    end else begin
      valid_q          <= current_valid;
      crossing_q       <= current_crossing;
      horizon_passed_q <= older(current_crossing, horizon);
      complete_q       <= settled && (&complete_now) && (count_next == 2'd0);
      done_q           <= settled ? complete_now : '0;
    end
  end

  assign settled = current_valid && valid_q && (current_crossing == crossing_q);

  // Pick the lowest incomplete link
  // A link stays complete for the rest of the event. A hit that reaches an empty link after the
  // horizon has passed would otherwise make it incomplete again after the builder has left the
  // channel, and its word would wait in the transport register for a later event.
  assign complete_now = ~link_enable | {4{flushed}} | head_newer | (~buffered & {4{horizon_passed_q && settled}}) |
                        done_q;
  assign incomplete   = ~complete_now;
  assign selected     = incomplete & (~incomplete + 4'd1);

  assign room = (count_q != 2'd2);
  assign take = selected & head_match & {4{room}};
  assign push = |take;
  assign pop  = transport_ready && (count_q != 2'd0);

  always_comb begin
    push_hit   = '0;
    push_index = '0;
    push_age   = '0;
    for (int j = 0; j < 4; j++) begin
      if (selected[j]) begin
        push_hit   = head_hit[j];
        push_index = 2'(j);
        push_age   = (head_age[j] == 3'd7) ? 3'd7 : head_age[j] + 3'd1;
      end
    end
  end

  // Update transport and skid
  // Words wait only while their event is current. The builder is idle for at least one cycle
  // between events, so an event that ends or is abandoned leaves no word for the next one.
  assign count_next     = current_valid ? count_q + {1'b0, push} - {1'b0, pop} : 2'd0;
  assign load_transport = (push && (count_q == 2'd0 || (count_q == 2'd1 && pop))) || (pop && count_q == 2'd2);
  assign load_skid      = push && (count_q == 2'd1) && !pop;

  roc_clock_gate u_control_gate (
    .clk         (clk_unit),
    .enable      (push || (count_q != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      count_q         <= '0;
      transport_age_q <= '0;
      skid_age_q      <= '0;
    end else begin
      count_q <= count_next;
      if (load_transport) begin
        transport_age_q <= (count_q == 2'd2) ? skid_age_q : push_age;
      end else if (active_channel && transport_age_q != 3'd7) begin
        transport_age_q <= transport_age_q + 3'd1;
      end
      if (load_skid) begin
        skid_age_q <= push_age;
      end
    end
  end

  roc_clock_gate u_transport_gate (
    .clk         (clk_unit),
    .enable      (load_transport),
    .test_enable (scan_en),
    .gated_clk   (clk_transport)
  );

  always_ff @(posedge clk_transport or negedge rst_n) begin
    if (!rst_n) begin
      transport_hit     <= '0;
      transport_index_q <= '0;
    end else if (count_q == 2'd2) begin
      transport_hit     <= skid_hit_q;
      transport_index_q <= skid_index_q;
    end else begin
      transport_hit     <= push_hit;
      transport_index_q <= push_index;
    end
  end

  roc_clock_gate u_skid_gate (
    .clk         (clk_unit),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clk   (clk_skid)
  );

  always_ff @(posedge clk_skid or negedge rst_n) begin
    if (!rst_n) begin
      skid_hit_q   <= '0;
      skid_index_q <= '0;
    end else begin
      skid_hit_q   <= push_hit;
      skid_index_q <= push_index;
    end
  end

  assign transport_valid  = current_valid && (count_q != 2'd0);
  assign transport_link   = 4'(CHANNEL * 4) + {2'b00, transport_index_q};
  assign transport_age    = transport_age_q;
  assign channel_waiting  = transport_valid || (|head_match);
  assign channel_complete = complete_q && settled;
  assign busy             = valid_q || (count_q != 2'd0);

endmodule
