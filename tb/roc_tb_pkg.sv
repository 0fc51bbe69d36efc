// Bench vectors, 8b/10b tables and record checker
package roc_tb_pkg;

  localparam int LINK_ITEMS = 65536;
  localparam int TRIGGER_ITEMS = 8192;
  localparam int RECORD_ITEMS = 16384;
  localparam int COMMAND_ITEMS = 512;
  localparam int ACTION_ITEMS = 2048;
  localparam int MAX_ERRORS = 20;

  // Vectors from the reference model
  logic [71:0]  link_items [LINK_ITEMS];
  logic [39:0]  trigger_items [TRIGGER_ITEMS];
  logic [135:0] record_items [RECORD_ITEMS];
  logic [63:0]  command_items [COMMAND_ITEMS];
  logic [207:0] action_items [ACTION_ITEMS];
  logic [31:0]  config_words [16];

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t ns: %s", $time / 1000, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // 5b/6b and 3b/4b codes, abcdei and fghj with bit a first (most significant)
  function automatic logic [5:0] six_bit(int low, bit negative);
    logic [5:0] code;
    case (low)
      0: code = 6'b100111;  1: code = 6'b011101;  2: code = 6'b101101;  3: code = 6'b110001;
      4: code = 6'b110101;  5: code = 6'b101001;  6: code = 6'b011001;  7: code = 6'b111000;
      8: code = 6'b111001;  9: code = 6'b100101;  10: code = 6'b010101; 11: code = 6'b110100;
      12: code = 6'b001101; 13: code = 6'b101100; 14: code = 6'b011100; 15: code = 6'b010111;
      16: code = 6'b011011; 17: code = 6'b100011; 18: code = 6'b010011; 19: code = 6'b110010;
      20: code = 6'b001011; 21: code = 6'b101010; 22: code = 6'b011010; 23: code = 6'b111010;
      24: code = 6'b110011; 25: code = 6'b100110; 26: code = 6'b010110; 27: code = 6'b110110;
      28: code = 6'b001110; 29: code = 6'b101110; 30: code = 6'b011110; default: code = 6'b101011;
    endcase
    if (!negative && ($countones(code) != 3 || low == 7)) begin
      code = ~code;
    end
    return code;
  endfunction

  function automatic logic [3:0] four_bit(int high, int low, bit negative);
    logic [3:0] code;
    case (high)
      0: code = 4'b1011;  1: code = 4'b1001;  2: code = 4'b0101;  3: code = 4'b1100;
      4: code = 4'b1101;  5: code = 4'b1010;  6: code = 4'b0110;  default: code = 4'b1110;
    endcase
    if (high == 7 && ((negative && (low == 17 || low == 18 || low == 20))
                      || (!negative && (low == 11 || low == 13 || low == 14)))) begin
      code = 4'b0111;
    end
    if (!negative && ($countones(code) != 2 || high == 3)) begin
      code = ~code;
    end
    return code;
  endfunction

  // Encode one byte; negative is the running disparity, updated in place
  function automatic logic [9:0] encode(logic [7:0] value, ref bit negative);
    logic [5:0] six;
    logic [3:0] four;
    six = six_bit(int'(value[4:0]), negative);
    if ($countones(six) != 3) begin
      negative = !negative;
    end
    four = four_bit(int'(value[7:5]), int'(value[4:0]), negative);
    if ($countones(four) != 2) begin
      negative = !negative;
    end
    return {six, four};
  endfunction

  localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
  localparam logic [9:0] COMMA_POSITIVE = 10'b1100000101;
  localparam logic [9:0] K28_1_NEGATIVE = 10'b0011111001;
  localparam logic [9:0] K28_1_POSITIVE = 10'b1100000110;

  function automatic logic [9:0] comma(ref bit negative);
    logic [9:0] code;
    code = negative ? COMMA_NEGATIVE : COMMA_POSITIVE;
    negative = !negative;
    return code;
  endfunction

  // Decoder table: bit 9 valid at negative disparity, bit 8 valid at positive, bit 10 comma, 7:0 byte
  logic [10:0] decode_table [1024];

  function automatic void build_decode_table();
    bit negative;
    logic [9:0] code;
    for (int entry = 0; entry < 1024; entry++) begin
      decode_table[entry] = '0;
    end
    for (int value = 0; value < 256; value++) begin
      negative = 1;
      code = encode(8'(value), negative);
      decode_table[code] = decode_table[code] | 11'h200 | 11'(value);
      negative = 0;
      code = encode(8'(value), negative);
      decode_table[code] = decode_table[code] | 11'h100 | 11'(value);
    end
    decode_table[COMMA_NEGATIVE] = 11'h600;
    decode_table[COMMA_POSITIVE] = 11'h500;
  endfunction

  // Record checker state
  int  record_count;
  int  expect_index = 0;
  int  record_start = 0;
  bit  in_record = 0;
  bit  resync = 0;
  bit  have_event = 0;
  logic [15:0] last_event;
  logic [63:0] header_word;
  bit  loose = 0;
  int  loose_end;
  int  loose_hits;
  bit  loose_used [];
  int  words_received = 0;
  int  records_received = 0;
  int  record_hits = 0;
  int  words_skipped = 0;

  function automatic bit word_fits(logic [63:0] word, int index);
    logic [63:0] mask;
    logic [63:0] value;
    mask = record_items[index][127:64];
    value = record_items[index][63:0];
    return ((word ^ value) & mask) == 64'd0;
  endfunction

  function automatic bit record_flag(int index, int bit_index);
    return record_items[index][128 + bit_index];
  endfunction

  function automatic int next_record(int index);
    index++;
    while (index < record_count && !record_flag(index, 0)) begin
      index++;
    end
    return index;
  endfunction

  // Whether every record that must arrive, up to word index limit, has arrived
  function automatic bit records_done(int limit);
    int index;
    index = in_record ? record_start : expect_index;
    if (in_record && !record_flag(record_start, 1)) begin
      return 0;
    end
    if (in_record) begin
      index = next_record(record_start);
    end else if (index < record_count && !record_flag(index, 0)) begin
      // A record that ended short was judged already
      index = next_record(index);
    end
    while (index < record_count && index < limit) begin
      if (!record_flag(index, 1) || record_flag(index, 5)) begin
        return 0;
      end
      index = next_record(index);
    end
    return 1;
  endfunction

  function automatic void check_header(logic [63:0] word);
    int index;
    int later;
    int skipped;
    int dropped;
    if (in_record && !record_flag(record_start, 1)) begin
      fail($sformatf("record of event %0d ended after %0d words, header %016h follows",
                     record_items[record_start][59:44], expect_index - record_start, word));
    end
    index = in_record ? next_record(record_start) : expect_index;
    if (index < record_count && !record_flag(index, 0)) begin
      index = next_record(index);
    end
    while (index < record_count && !word_fits(word, index) && record_flag(index, 1)) begin
      index = next_record(index);
    end
    if (index < record_count && !word_fits(word, index)) begin
      later = next_record(index);
      skipped = 1;
      while (later < record_count && skipped < 64 && !word_fits(word, later)) begin
        later = next_record(later);
        skipped++;
      end
      if (later < record_count && skipped < 64) begin
        fail($sformatf("%0d records missing before event %0d, from event %0d on", skipped,
                       record_items[later][59:44], record_items[index][59:44]));
        index = later;
      end else begin
        fail($sformatf("header %016h, expected %016h (mask %016h)", word, record_items[index][63:0],
                       record_items[index][127:64]));
      end
    end
    if (index >= record_count) begin
      fail($sformatf("header %016h after the last expected record", word));
      in_record = 0;
      resync = 1;
      return;
    end
    if (record_flag(index, 2) && have_event) begin
      dropped = int'(16'(word[59:44] - last_event - 16'd1));
      dropped = dropped > 15 ? 15 : dropped;
      if (dropped != int'(word[27:24])) begin
        fail($sformatf("event %0d carries dropped count %0d, the event numbers say %0d", word[59:44],
                       word[27:24], dropped));
      end
    end
    last_event = word[59:44];
    have_event = 1;
    header_word = word;
    record_hits = 0;
    words_skipped = 0;
    record_start = index;
    expect_index = index + 1;
    in_record = 1;
    resync = 0;
    loose = record_flag(index, 3);
    if (loose) begin
      loose_end = next_record(index) - 1;
      loose_hits = 0;
      loose_used = new[loose_end - index];
    end
  endfunction

  // Check a hit word against the header of its record
  function automatic void check_hit_header(logic [63:0] word);
    if (!header_word[int'(word[59:56])]) begin
      fail($sformatf("event %0d holds a hit of link %0d, which its header shows disabled (LINK_ENABLE %03h): %016h",
                     header_word[59:44], word[59:56], header_word[11:0], word));
    end
    if (word[31:24] != header_word[35:28]) begin
      fail($sformatf("event %0d (crossing %04h) holds a hit of another crossing: %016h", header_word[59:44],
                     header_word[43:28], word));
    end
  endfunction

  // Check a word of a record whose hits may come in any order, and whose optional hits may be missing
  function automatic void check_loose_word(logic [63:0] word);
    int found;
    found = -1;
    if (word[63:60] == 4'b0101) begin
      check_hit_header(word);
      for (int index = record_start + 1; index < loose_end && found < 0; index++) begin
        if (!loose_used[index - record_start] && word_fits(word, index)) begin
          found = index;
        end
      end
      if (found < 0) begin
        fail($sformatf("event %0d: hit %016h is not one of the record's", record_items[record_start][59:44], word));
      end else begin
        loose_used[found - record_start] = 1;
      end
      loose_hits++;
      return;
    end
    if (!word_fits(word, loose_end)) begin
      fail($sformatf("event %0d word %0d: got %016h, expected the trailer %016h (mask %016h)",
                     record_items[record_start][59:44], loose_hits + 1, word, record_items[loose_end][63:0],
                     record_items[loose_end][127:64]));
    end else if (int'(word[43:32]) != loose_hits) begin
      fail($sformatf("event %0d: trailer counts %0d hit words, the record holds %0d", word[59:44], word[43:32],
                     loose_hits));
    end
    for (int index = record_start + 1; index < loose_end; index++) begin
      if (!loose_used[index - record_start] && !record_flag(index, 4)) begin
        fail($sformatf("event %0d: hit %016h is missing", record_items[record_start][59:44],
                       record_items[index][63:0]));
      end
    end
    expect_index = loose_end + 1;
    in_record = 0;
    loose = 0;
    if (word[63:60] == 4'b1110) begin
      records_received++;
    end
  endfunction

  // Check the trailer of an event that may have been ended at the third BCR after its crossing
  // Such a trailer either fits as expected or sets the error flag of every link enabled in the header, and it
  // must set them all when a hit word of the record is missing.
  function automatic void check_ended_trailer(logic [63:0] word);
    logic [11:0] enable;
    logic [63:0] unflagged;
    bit          flagged;
    enable = header_word[11:0];
    unflagged = word;
    unflagged[31:20] = (word[31:20] & ~enable) | (record_items[expect_index][31:20] & enable);
    flagged = (word[31:20] & enable) == enable && word_fits(unflagged, expect_index);
    if (words_skipped > 0 && !flagged) begin
      fail($sformatf("event %0d lacks %0d hit words but its trailer does not flag every enabled link (%03h): %016h",
                     word[59:44], words_skipped, enable, word));
    end else if (!flagged && !word_fits(word, expect_index)) begin
      fail($sformatf("event %0d word %0d: got %016h, expected %016h (mask %016h) or every enabled link flagged",
                     record_items[record_start][59:44], expect_index - record_start, word,
                     record_items[expect_index][63:0], record_items[expect_index][127:64]));
    end
  endfunction

  function automatic void check_word(logic [63:0] word);
    words_received++;
    if (word[63:60] == 4'b1010) begin
      check_header(word);
      return;
    end
    if (!in_record) begin
      if (!resync) begin
        fail($sformatf("word %016h outside a record", word));
      end
      return;
    end
    if (loose) begin
      check_loose_word(word);
      return;
    end
    if (word[63:60] == 4'b0101) begin
      check_hit_header(word);
    end
    if (expect_index >= record_count || record_flag(expect_index, 0)) begin
      fail($sformatf("record of event %0d is too long: %016h", record_items[record_start][59:44], word));
      in_record = 0;
      resync = 1;
      return;
    end

    // Pass over hit words that the record may lack, keeping the order of the rest
    if (!word_fits(word, expect_index) && record_flag(expect_index, 4)) begin
      int later;
      later = expect_index;
      while (later < record_count && record_flag(later, 4) && !word_fits(word, later)) begin
        later++;
      end
      if (later < record_count && (word_fits(word, later) || record_items[later][63:60] == word[63:60])) begin
        words_skipped += later - expect_index;
        expect_index = later;
      end
    end
    if (word[63:60] == 4'b1110 && record_flag(expect_index, 1)) begin
      check_ended_trailer(word);
    end else if (!word_fits(word, expect_index)) begin
      fail($sformatf("event %0d word %0d: got %016h, expected %016h (mask %016h)",
                     record_items[record_start][59:44], expect_index - record_start, word,
                     record_items[expect_index][63:0], record_items[expect_index][127:64]));
    end
    expect_index++;
    if (word[63:60] == 4'b0101) begin
      record_hits++;
    end
    if (word[63:60] == 4'b1110) begin
      if (int'(word[43:32]) != record_hits) begin
        fail($sformatf("event %0d: trailer counts %0d hit words, the record holds %0d", word[59:44], word[43:32],
                       record_hits));
      end
      if (record_flag(record_start, 6) && words_skipped == 0) begin
        fail($sformatf("event %0d holds every hit, so the flush did not fall before its last hit", word[59:44]));
      end
      in_record = 0;
      records_received++;
    end
  endfunction

endpackage
