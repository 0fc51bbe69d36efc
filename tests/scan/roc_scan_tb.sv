// Scan shift through the chains of the chip netlist
module roc_scan_tb;

  localparam int CHAINS = 4;

  logic        bunch_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic [23:0] link_data = '0;
  logic        trig_in = 1'b0;
  logic        spi_mosi = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [1:0]  cmd_out;
  logic [3:0]  lane_data;
  logic        lane_clk;
  logic        spi_miso;
  logic [3:0]  scan_out;

  // Shift mode with every reset pad released and spi_cs_n idle
  roc_chip dut (
    .link_data   (link_data),
    .bunch_clk   (bunch_clk),
    .trig_in     (trig_in),
    .core_clk    (core_clk),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (1'b1),
    .spi_mosi    (spi_mosi),
    .core_rst_n  (1'b1),
    .bunch_rst_n (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .bist_mode   (1'b0),
    .scan_in     (scan_in),
    .cmd_out     (cmd_out),
    .lane_data   (lane_data),
    .lane_clk    (lane_clk),
    .spi_miso    (spi_miso),
    .scan_out    (scan_out)
  );

  // Shift clock at 20 MHz on the bunch clock pad
  initial begin
    forever begin
      #25;
      bunch_clk = ~bunch_clk;
    end
  end

  // Keep the functional clocks running, which the test clock muxes must shut out
  initial begin
    forever begin
      #4.1667;
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #50;
      spi_sclk = ~spi_sclk;
    end
  end

  typedef enum int {
    ALTERNATING,
    WALKING_ONE,
    WALKING_ZERO
  } pattern_t;

  int       length [CHAINS];
  bit       inverted [CHAINS];
  bit       stream [CHAINS][$];
  pattern_t section [CHAINS][$];
  int       mismatches [CHAINS][3];
  int       first_mismatch [CHAINS];
  int       seen_length [CHAINS];
  int       injected [CHAINS];
  int       cycles;
  string    failing = "";
  string    names [3] = '{"1010", "walking one", "walking zero"};

  // Append one pattern to a chain's stream
  function automatic void append(int chain, pattern_t pattern, bit value, int count);
    for (int index = 0; index < count; index++) begin
      stream[chain].push_back(value);
      section[chain].push_back(pattern);
    end
  endfunction

  initial begin
    // Take the chain lengths traced in the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("scan: FAIL, no length given for chain %0d", chain);
        $finish;
      end
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]));
    end

    // Build each chain's stream of 1010 for two lengths, then a walking one
    // and a walking zero, each behind a full load of the opposite value
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < 2 * length[chain]; index++) begin
        append(chain, ALTERNATING, index % 2 == 0, 1);
      end
      append(chain, WALKING_ONE, 1'b0, length[chain]);
      injected[chain] = stream[chain].size();
      append(chain, WALKING_ONE, 1'b1, 1);
      append(chain, WALKING_ONE, 1'b0, length[chain]);
      append(chain, WALKING_ZERO, 1'b1, length[chain]);
      append(chain, WALKING_ZERO, 1'b0, 1);
      append(chain, WALKING_ZERO, 1'b1, length[chain]);
      cycles = cycles > stream[chain].size() ? cycles : stream[chain].size();
      first_mismatch[chain] = -1;
      seen_length[chain] = -1;
      mismatches[chain] = '{0, 0, 0};
      $display("scan: chain %0d, %0d flops, %0d shift cycles", chain, length[chain], stream[chain].size());
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      while (stream[chain].size() < cycles) begin
        append(chain, WALKING_ZERO, 1'b1, 1);
      end
    end

    // Sample scan_out and drive scan_in while the shift clock is low, so that
    // a chain's latency equals its flop count whichever edge its ends take
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge bunch_clk);
      #12.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          automatic int source = cycle - length[chain];
          automatic bit expected = stream[chain][source] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain][section[chain][source]]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
              $display("scan: chain %0d, cycle %0d: scan_out is %b, expected %b from the %s pattern", chain, cycle,
                       scan_out[chain], expected, names[section[chain][source]]);
            end
          end
        end
        // Time the walking one, whatever length was traced
        if (cycle > injected[chain] && cycle <= injected[chain] + 2 * length[chain] && seen_length[chain] < 0
            && scan_out[chain] === !inverted[chain]) begin
          seen_length[chain] = cycle - injected[chain];
        end
        scan_in[chain] = stream[chain][cycle];
      end
      link_data = $urandom();
      trig_in = $urandom_range(0, 1);
      spi_mosi = $urandom_range(0, 1);
      if (cycle % 2000 == 0) begin
        $display("scan: cycle %0d of %0d at %0.1f us", cycle, cycles, $realtime / 1000.0);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit good = seen_length[chain] == length[chain]
                           && mismatches[chain][0] + mismatches[chain][1] + mismatches[chain][2] == 0;
      automatic string seen = "never seen";
      automatic string counts = $sformatf("mismatches 1010 %0d, walking one %0d, walking zero %0d",
                                          mismatches[chain][0], mismatches[chain][1], mismatches[chain][2]);
      if (seen_length[chain] >= 0) begin
        seen = $sformatf("out after %0d cycles", seen_length[chain]);
      end
      if (good) begin
        $display("scan: chain %0d passes: %0d flops traced, walking one %s, %s", chain, length[chain], seen, counts);
      end else begin
        $display("scan: chain %0d fails: %0d flops traced, walking one %s, %s", chain, length[chain], seen, counts);
        failing = {failing, $sformatf(" %0d", chain)};
      end
    end
    if (failing == "") begin
      $display("scan: PASS, %0d chains, lengths %0d %0d %0d %0d, %0d shift cycles", CHAINS, length[0], length[1],
               length[2], length[3], cycles);
    end else begin
      $display("scan: FAIL, failing chains:%s", failing);
    end
    $finish;
  end

endmodule
