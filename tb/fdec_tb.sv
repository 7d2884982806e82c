// ----------------------------------------------------------------------------
// fdec_tb.sv
// Self-checking testbench of the frame decoder
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module fdec_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  // Case files
  localparam int RX_LINES_MAX       = 131072;
  localparam int EXPECTED_WORDS_MAX = 65536;
  localparam int REPLY_WORDS_MAX    = 4096;
  localparam int LATENCY_MAX        = 4096;
  localparam int EVENTS_MAX         = 1024;
  localparam int PACKETS_MAX        = 32768;
  localparam int PACKET_WORDS_MAX   = 160;
  localparam int BLOCKS_MAX         = 1024;
  localparam int WINDOWS_MAX        = 64;

  // Line format
  localparam int         LANES        = 4;
  localparam int         BLOCK_CYCLES = 512;
  localparam logic [2:0] TYPE_STATUS  = 3'd4;

  // Order of the scalars in counts.hex
  localparam int COUNT_RX_CYCLES      = 0;
  localparam int COUNT_EXPECTED_WORDS = 1;
  localparam int COUNT_REPLY_WORDS    = 2;
  localparam int COUNT_FRAMES         = 3;
  localparam int COUNT_FIRST_BLOCK    = 4;
  localparam int COUNT_LATENCY        = 5;
  localparam int COUNT_FLAGS          = 6;

  // Run timing, in clk_sym cycles
  localparam int INITIAL_RESET_CYCLES = 16;
  localparam int RESET_PULSE_GAP      = 4;
  localparam int RX_START_EDGE        = 64;
  localparam int DRAIN_CYCLES         = 4096;
  localparam int SETTLE_CYCLES        = 1024;
  localparam int LATENCY_LIMIT        = 1200;
  localparam int WINDOW_TAIL_CYCLES   = 4 * BLOCK_CYCLES + LATENCY_LIMIT;
  localparam int RECOVERY_DELAY       = 2 * BLOCK_CYCLES;
  localparam int RECOVERY_CYCLES      = 6 * BLOCK_CYCLES;
  localparam int SYM_RESET_SETTLE     = 16;
  localparam int SYM_RESET_STOP       = 3;
  localparam int SYM_GLITCH_EDGE      = RX_START_EDGE - 8;
  localparam int SYM_GLITCH_PAUSE     = 24;

  // Checks
  localparam int  PKT_RESET_SETTLE_EDGES = 3;
  localparam int  MIN_RECOVERY_PACKETS   = 2;
  localparam int  MIN_DISRUPTIONS        = 4;
  localparam int  SEQUENCE_SEARCH        = 256;
  localparam int  FIGURE_START_FRAMES    = 5;
  localparam int  FIGURE_MIN_FRAMES      = 8;
  localparam int  PAYLOAD_MBPS_MIN       = 3950;
  localparam real CLK_SYM_MHZ            = 133.33;
  localparam int  MESSAGES_MAX           = 24;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk_sym   = 1'b0;
  logic         rst_sym_n = 1'b0;
  logic         rst_dec_n = 1'b0;
  logic         rst_pkt_n = 1'b0;
  logic [95:0]  rx_line   = '0;
  logic         pkt_ready = 1'b1;
  logic         scan_clk  = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [19:0]  scan_in   = '0;

  logic [127:0] pkt_data;
  logic         pkt_valid;
  logic         pkt_sop;
  logic         pkt_eop;
  logic         pkt_error;
  logic [3:0]   pkt_empty;
  logic [2:0]   pkt_type;
  logic         clk_pkt_out;
  logic [19:0]  scan_out;

  fdec dut (
    .clk_sym         (clk_sym),
    .rst_sym_n       (rst_sym_n),
    .rst_dec_n       (rst_dec_n),
    .rst_pkt_n       (rst_pkt_n),
    .rx0_sample_a    (rx_line[9:0]),
    .rx0_sample_b    (rx_line[19:10]),
    .rx0_block_start (rx_line[20]),
    .rx1_sample_a    (rx_line[33:24]),
    .rx1_sample_b    (rx_line[43:34]),
    .rx1_block_start (rx_line[44]),
    .rx2_sample_a    (rx_line[57:48]),
    .rx2_sample_b    (rx_line[67:58]),
    .rx2_block_start (rx_line[68]),
    .rx3_sample_a    (rx_line[81:72]),
    .rx3_sample_b    (rx_line[91:82]),
    .rx3_block_start (rx_line[92]),
    .pkt_data        (pkt_data),
    .pkt_valid       (pkt_valid),
    .pkt_sop         (pkt_sop),
    .pkt_eop         (pkt_eop),
    .pkt_error       (pkt_error),
    .pkt_empty       (pkt_empty),
    .pkt_type        (pkt_type),
    .pkt_ready       (pkt_ready),
    .clk_pkt_out     (clk_pkt_out),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  string test_name;
  string case_name;

  logic [95:0]  rx_lines        [RX_LINES_MAX];
  logic [143:0] expected_words  [EXPECTED_WORDS_MAX];
  logic [143:0] reply_words     [REPLY_WORDS_MAX];
  logic [31:0]  counts          [16];
  logic [63:0]  latency_entries [LATENCY_MAX];
  logic [63:0]  events          [EVENTS_MAX];

  int rx_cycles;
  int expected_count;
  int reply_count;
  int frame_count;
  int first_block_cycle;
  int latency_count;
  bit match_by_sequence;

  // Expected data packets
  int          packet_first    [PACKETS_MAX];
  int          packet_words    [PACKETS_MAX];
  logic [15:0] packet_sequence [PACKETS_MAX];
  bit          packet_errored  [PACKETS_MAX];
  int          expected_packets;

  // Block starts seen in rx.hex: each lane's start near lane 0's, or -1, and
  // the earliest and latest of them
  int block_lane  [LANES][BLOCKS_MAX];
  int block_first [BLOCKS_MAX];
  int block_last  [BLOCKS_MAX];
  int block_count;

  // Stretches of rx lines with pkt_ready held low, from events.hex
  int ready_low_first [EVENTS_MAX];
  int ready_low_end   [EVENTS_MAX];
  int ready_low_count;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int sym_edge      = 0;
  int error_count   = 0;
  int message_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (message_count < MESSAGES_MAX)
      $display("BENCH ERROR at clk_sym cycle %0d: %s", sym_edge, message);
    else if (message_count == MESSAGES_MAX)
      $display("BENCH ERROR: further messages suppressed");
    message_count++;
  endfunction

  function automatic string describe(logic [143:0] word);
    return $sformatf("data %h empty %0d type %0d sop %0b eop %0b error %0b",
                     word[127:0], word[131:128], word[134:132], word[135], word[136], word[137]);
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  bit checking         = 1'b0;
  bit trace            = 1'b0;
  int sym_reset_cycles = 0;
  int pkt_rise_edge    = -1;
  bit pkt_period_known = 1'b0;
  int clock_pause_end  = -1;

  // Ready policy
  bit          ready_next    = 1'b1;
  bit          ready_pending = 1'b0;
  bit          ready_gaps    = 1'b0;
  int          toggle_until  = -1;
  logic [15:0] ready_lfsr    = 16'hACE1;

  // Protocol state
  logic [143:0] last_word;
  logic         last_valid        = 1'b0;
  logic         last_ready        = 1'b0;
  bit           reset_since_edge  = 1'b0;
  bit           output_reset_seen = 1'b0;
  int           pkt_reset_edges   = 0;
  bit           quiet_until_word  = 1'b1;

  // Open packet
  bit           in_packet        = 1'b0;
  bit           packet_is_status = 1'b0;
  logic [2:0]   packet_type;
  int           packet_length    = 0;
  int           packet_sop_edge;
  logic [143:0] packet_buffer [PACKET_WORDS_MAX];

  // Scoreboard
  int expected_index      = 0;
  int reply_index         = 0;
  int expected_packet     = 0;
  int good_packets        = 0;
  int error_packets       = 0;
  int lost_packets        = 0;
  int status_packets      = 0;
  int recovery_packets    = 0;
  int accept_edge [EXPECTED_WORDS_MAX];

  // Disruption windows, in clk_sym edges
  int window_open    [WINDOWS_MAX];
  int window_close   [WINDOWS_MAX];
  int window_hits    [WINDOWS_MAX];
  int window_count     = 0;
  int last_release     = -1;
  int first_good_bound = 32'h7FFF_FFFF;
  bit first_good_seen  = 1'b1;

  // Open packet as the protocol assertions see it, updated between edges
  bit packet_open = 1'b0;

  // ==========================================================================
  // Clocks and inputs
  // ==========================================================================

  real period_ns = 7.5;
  real sym_rise_time;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      sym_edge      = sym_edge + 1;
      sym_rise_time = $realtime;
      clk_sym       = 1'b1;
      #(period_ns / 2.0);
      clk_sym       = 1'b0;
    end
  end

  // Output snapshot
  // Outputs are sampled half a clk_sym cycle before each clk_pkt_out edge,
  // because the forwarded clock and the output registers change in the same
  // time step and their order is not defined.
  logic [127:0] seen_data;
  logic         seen_valid;
  logic         seen_sop;
  logic         seen_eop;
  logic         seen_error;
  logic [3:0]   seen_empty;
  logic [2:0]   seen_type;
  logic         seen_ready;

  always @(negedge clk_sym) begin
    int line;

    seen_data  = pkt_data;
    seen_valid = pkt_valid;
    seen_sop   = pkt_sop;
    seen_eop   = pkt_eop;
    seen_error = pkt_error;
    seen_empty = pkt_empty;
    seen_type  = pkt_type;
    seen_ready = pkt_ready;

    // Samples for the next edge
    line = sym_edge + 1 - RX_START_EDGE;
    if (line >= 0 && line < rx_cycles)
      rx_line = rx_lines[line];
    else
      rx_line = '0;

    // Ready for the next clk_pkt period
    if (ready_pending) begin
      pkt_ready     = ready_next;
      ready_pending = 1'b0;
    end

    // Clocks stop low in the clk_sym reset, and pause after a glitch on it
    if (!rst_sym_n) begin
      sym_reset_cycles++;
      pkt_period_known = 1'b0;
    end else begin
      sym_reset_cycles = 0;
    end
    if (sym_edge < clock_pause_end)
      pkt_period_known = 1'b0;
    if (sym_reset_cycles > SYM_RESET_SETTLE)
      quiet_until_word = 1'b1;
    if (checking && sym_reset_cycles > SYM_RESET_SETTLE) begin
      if (pkt_valid !== 1'b0)
        fail("pkt_valid not low in the clk_sym reset");
      if (clk_pkt_out !== 1'b0)
        fail("clk_pkt_out not stopped low in the clk_sym reset");
    end
  end

  // ==========================================================================
  // Forwarded clock
  // ==========================================================================

  always @(posedge clk_pkt_out) begin
    if (checking) begin
      if ($realtime != sym_rise_time)
        fail("clk_pkt_out rises away from a clk_sym rising edge");
      if (pkt_period_known && rst_sym_n && sym_edge - pkt_rise_edge != 4)
        fail($sformatf("clk_pkt_out period of %0d clk_sym cycles", sym_edge - pkt_rise_edge));
      // The run synchronizer and the last period of the divider
      if (sym_reset_cycles > SYM_RESET_STOP)
        fail($sformatf("clk_pkt_out rises %0d clk_sym cycles into the clk_sym reset", sym_reset_cycles));
    end
    pkt_rise_edge    = sym_edge;
    pkt_period_known = rst_sym_n;
  end

  always @(negedge clk_pkt_out) begin
    // Whole high phases, in the clk_sym reset too
    if (checking && pkt_rise_edge >= 0 && sym_edge - pkt_rise_edge != 2)
      fail($sformatf("clk_pkt_out high for %0d clk_sym cycles", sym_edge - pkt_rise_edge));
    packet_open = in_packet;
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  always @(posedge clk_pkt_out) begin
    if (checking)
      monitor_edge();

    // Ready policy
    ready_next    = choose_ready();
    ready_pending = 1'b1;
  end

  function automatic int open_window();
    for (int w = window_count - 1; w >= 0; w--)
      if (sym_edge >= window_open[w] && sym_edge <= window_close[w])
        return w;
    return -1;
  endfunction

  function automatic void monitor_edge();
    logic [143:0] word;
    bit           reset_now;
    bit           skip_hold;

    reset_now = !rst_pkt_n || !rst_sym_n;
    skip_hold = reset_since_edge || reset_now;
    reset_since_edge = 1'b0;
    if (reset_now)
      pkt_reset_edges++;
    else
      pkt_reset_edges = 0;

    word = {6'd0, seen_error, seen_eop, seen_sop, seen_type,
            seen_eop ? seen_empty : 4'd0, seen_data};

    // Valid and ready
    if ($isunknown(seen_valid))
      fail("pkt_valid unknown");
    if (pkt_reset_edges > PKT_RESET_SETTLE_EDGES && seen_valid === 1'b1)
      fail("pkt_valid high while the clk_pkt domain is in reset");

    // Every output 0 from a reset until the first word
    if (pkt_reset_edges > PKT_RESET_SETTLE_EDGES)
      quiet_until_word = 1'b1;
    if (seen_valid === 1'b1 && !reset_now)
      quiet_until_word = 1'b0;
    else if (quiet_until_word && (!reset_now || pkt_reset_edges > PKT_RESET_SETTLE_EDGES)
             && {seen_error, seen_eop, seen_sop, seen_type, seen_empty, seen_data} !== '0)
      fail($sformatf("pkt_ outputs not 0 between a reset and the first word: data %h empty %0d type %0d sop %0b eop %0b error %0b",
                     seen_data, seen_empty, seen_type, seen_sop, seen_eop, seen_error));

    // Words held while stalled
    if (last_valid && !last_ready && !skip_hold) begin
      if (seen_valid !== 1'b1)
        fail("pkt_valid fell before its word was accepted");
      else if (word !== last_word)
        fail($sformatf("word changed while stalled: was %s, now %s",
                       describe(last_word), describe(word)));
    end
    last_valid = (seen_valid === 1'b1);
    last_ready = (seen_ready === 1'b1);
    last_word  = word;

    if (seen_valid === 1'b1 && seen_ready === 1'b1)
      accept_word(word);
  endfunction

  function automatic void accept_word(logic [143:0] word);
    if (trace)
      $display("bench: word at clk_sym cycle %0d %h", sym_edge, word);
    if ($isunknown(word)) begin
      fail($sformatf("accepted word has unknown bits: %s", describe(word)));
      return;
    end

    // Framing
    if (!seen_eop && seen_empty != 4'd0)
      fail("pkt_empty set without pkt_eop");
    if (!seen_eop && seen_error)
      fail("pkt_error set without pkt_eop");

    if (seen_sop) begin
      if (in_packet) begin
        if (!output_reset_seen)
          fail("pkt_sop inside an open packet");
        close_packet(1'b1);
      end
      in_packet         = 1'b1;
      packet_is_status  = (seen_type == TYPE_STATUS);
      packet_type       = seen_type;
      packet_length     = 0;
      packet_sop_edge   = sym_edge;
      output_reset_seen = 1'b0;
    end else begin
      if (!in_packet) begin
        fail($sformatf("word outside a packet: %s", describe(word)));
        return;
      end
      // The output may go on until the synchronized reset arrives
      if (output_reset_seen && pkt_reset_edges == 0) begin
        fail("packet continues across a clk_pkt reset");
        output_reset_seen = 1'b0;
      end
      if (seen_type != packet_type)
        fail($sformatf("pkt_type changed from %0d to %0d inside a packet", packet_type, seen_type));
    end

    if (packet_length < PACKET_WORDS_MAX)
      packet_buffer[packet_length] = word;
    else if (packet_length == PACKET_WORDS_MAX)
      fail("packet longer than any on the line");
    packet_length++;

    // Word by word comparison
    if (packet_is_status)
      compare_reply(word);
    else if (!match_by_sequence)
      compare_expected(word);

    if (seen_eop)
      close_packet(1'b0);
  endfunction

  function automatic void compare_reply(logic [143:0] word);
    if (reply_index >= reply_count)
      fail($sformatf("status word beyond the %0d expected: %s", reply_count, describe(word)));
    else if (word !== reply_words[reply_index])
      fail($sformatf("status word %0d is %s, expected %s",
                     reply_index, describe(word), describe(reply_words[reply_index])));
    reply_index++;
  endfunction

  function automatic void compare_expected(logic [143:0] word);
    if (expected_index >= expected_count) begin
      fail($sformatf("data word beyond the %0d expected: %s", expected_count, describe(word)));
    end else begin
      if (word !== expected_words[expected_index])
        fail($sformatf("data word %0d is %s, expected %s",
                       expected_index, describe(word), describe(expected_words[expected_index])));
      accept_edge[expected_index] = sym_edge;
    end
    expected_index++;
  endfunction

  // A packet ends with pkt_eop, or is cut when pkt_sop follows a clk_pkt reset
  function automatic void close_packet(bit cut);
    in_packet = 1'b0;
    if (packet_is_status) begin
      status_packets++;
      if (cut)
        fail("status packet cut off");
      return;
    end

    if (cut || packet_buffer[packet_length - 1][137])
      error_packets++;
    if (match_by_sequence)
      match_packet(cut);
    else if (cut)
      fail("data packet cut off by a reset in a run without disruptions");
  endfunction

  function automatic void match_packet(bit cut);
    logic [15:0] sequence_number;
    int          found;
    int          length;
    bit          errored;
    bit          predicted;
    int           window;
    logic [143:0] last;

    length          = (packet_length < PACKET_WORDS_MAX) ? packet_length : PACKET_WORDS_MAX;
    sequence_number = packet_buffer[0][47:32];
    last            = packet_buffer[length - 1];
    errored         = cut || last[137];
    window          = open_window();

    // Find the packet by its sequence number, never going back
    found = -1;
    for (int j = expected_packet; j < expected_packets && j < expected_packet + SEQUENCE_SEARCH; j++) begin
      if (packet_sequence[j] == sequence_number) begin
        found = j;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("packet with sequence %h is unknown, duplicated or out of order", sequence_number));
      return;
    end

    // Packets lost ahead of it
    predicted = 1'b1;
    for (int j = expected_packet; j < found; j++)
      predicted &= packet_errored[j];
    if (found > expected_packet) begin
      lost_packets += found - expected_packet;
      if (window < 0 && !predicted)
        fail($sformatf("%0d packets lost ahead of sequence %h outside a disruption",
                       found - expected_packet, sequence_number));
      if (window >= 0)
        window_hits[window]++;
    end
    expected_packet = found + 1;

    // Good packet: exact
    if (!errored) begin
      if (length != packet_words[found])
        fail($sformatf("packet %h has %0d words, expected %0d", sequence_number, length, packet_words[found]));
      else
        for (int i = 0; i < length; i++)
          if (packet_buffer[i] !== expected_words[packet_first[found] + i]) begin
            fail($sformatf("packet %h word %0d is %s, expected %s", sequence_number, i,
                           describe(packet_buffer[i]), describe(expected_words[packet_first[found] + i])));
            return;
          end
      good_packets++;
      if (last_release >= 0 && packet_sop_edge >= last_release + RECOVERY_DELAY)
        recovery_packets++;
      if (!first_good_seen && packet_sop_edge > last_release) begin
        first_good_seen = 1'b1;
        if (packet_sop_edge > first_good_bound)
          fail($sformatf("first good packet after the disruption starts at clk_sym cycle %0d, later than %0d",
                         packet_sop_edge, first_good_bound));
      end
      return;
    end

    // Errored packet: a true prefix, closed where a disruption allows it
    if (window < 0 && !packet_errored[found])
      fail($sformatf("packet %h closed with an error outside a disruption", sequence_number));
    if (window >= 0)
      window_hits[window]++;
    if (packet_errored[found] && !cut && length == packet_words[found]) begin
      for (int i = 0; i < length; i++)
        if (packet_buffer[i] !== expected_words[packet_first[found] + i]) begin
          fail($sformatf("packet %h word %0d is %s, expected %s", sequence_number, i,
                         describe(packet_buffer[i]), describe(expected_words[packet_first[found] + i])));
          return;
        end
      return;
    end
    if (length - (cut ? 0 : 1) > packet_words[found] - 1) begin
      fail($sformatf("cut packet %h has %0d words, more than its line length of %0d",
                     sequence_number, length, packet_words[found]));
      return;
    end
    for (int i = 0; i < length - (cut ? 0 : 1); i++)
      if (packet_buffer[i] !== expected_words[packet_first[found] + i]) begin
        fail($sformatf("cut packet %h word %0d is %s, expected %s", sequence_number, i,
                       describe(packet_buffer[i]), describe(expected_words[packet_first[found] + i])));
        return;
      end
    if (!cut && (last[127:0] != '0 || last[131:128] != 4'd0))
      fail($sformatf("cut packet %h closes with a word that is not zero: %s", sequence_number, describe(last)));
  endfunction

  // ==========================================================================
  // Ready policy
  // ==========================================================================

  function automatic bit choose_ready();
    int line;

    if (sym_edge < toggle_until)
      return !pkt_ready;

    line = sym_edge - RX_START_EDGE;
    for (int k = 0; k < ready_low_count; k++)
      if (line >= ready_low_first[k] && line < ready_low_end[k])
        return 1'b0;

    // One clk_pkt cycle in 32 without ready leaves 124 slots a frame for 120 words
    if (ready_gaps) begin
      ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
      return ready_lfsr[4:0] != 5'd0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic int read_count(int index);
    if (counts[index] === 32'hFFFF_FFFF) begin
      fail($sformatf("counts.hex of case %s has no entry %0d", case_name, index));
      return 0;
    end
    return int'(counts[index]);
  endfunction

  task automatic load_case();
    string directory;

    // Entries left at all ones mark a missing or short file
    directory = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 16; i++)
      counts[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < EVENTS_MAX; i++)
      events[i] = '1;

    $readmemh({directory, "counts.hex"}, counts);
    rx_cycles         = read_count(COUNT_RX_CYCLES);
    expected_count    = read_count(COUNT_EXPECTED_WORDS);
    reply_count       = read_count(COUNT_REPLY_WORDS);
    frame_count       = read_count(COUNT_FRAMES);
    first_block_cycle = read_count(COUNT_FIRST_BLOCK);
    latency_count     = read_count(COUNT_LATENCY);
    match_by_sequence = read_count(COUNT_FLAGS) % 2 == 1;

    if (rx_cycles <= 0 || rx_cycles > RX_LINES_MAX)
      fail($sformatf("case %s: %0d rx lines", case_name, rx_cycles));
    if (expected_count > EXPECTED_WORDS_MAX || reply_count > REPLY_WORDS_MAX || latency_count > LATENCY_MAX)
      fail($sformatf("case %s is larger than the bench's arrays", case_name));
    if (error_count != 0)
      return;

    rx_lines[0]             = '1;
    rx_lines[rx_cycles - 1] = '1;
    $readmemh({directory, "rx.hex"}, rx_lines);
    if (rx_lines[0] === '1 || rx_lines[rx_cycles - 1] === '1)
      fail($sformatf("rx.hex of case %s is missing or shorter than %0d lines", case_name, rx_cycles));

    if (expected_count > 0) begin
      expected_words[expected_count - 1] = '1;
      $readmemh({directory, "expected.hex"}, expected_words);
      if (expected_words[expected_count - 1] === '1)
        fail($sformatf("expected.hex of case %s is missing or shorter than %0d lines", case_name, expected_count));
    end

    if (reply_count > 0) begin
      reply_words[reply_count - 1] = '1;
      $readmemh({directory, "replies.hex"}, reply_words);
      if (reply_words[reply_count - 1] === '1)
        fail($sformatf("replies.hex of case %s is missing or shorter than %0d lines", case_name, reply_count));
    end

    if (latency_count > 0) begin
      latency_entries[latency_count - 1] = '1;
      $readmemh({directory, "latency.hex"}, latency_entries);
      if (latency_entries[latency_count - 1] === '1)
        fail($sformatf("latency.hex of case %s is missing or shorter than %0d lines", case_name, latency_count));
    end

    // Stretches without ready, one a line, {first rx line, end rx line}
    ready_low_count = 0;
    $readmemh({directory, "events.hex"}, events);
    for (int i = 0; i < EVENTS_MAX && events[i] !== '1; i++) begin
      ready_low_first[ready_low_count] = int'(events[i][63:32]);
      ready_low_end[ready_low_count]   = int'(events[i][31:0]);
      ready_low_count++;
    end
  endtask

  task automatic build_tables();
    int lane_starts [LANES][BLOCKS_MAX];
    int lane_count  [LANES];

    // Expected packets
    expected_packets = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (expected_words[i][135]) begin
        if (expected_packets == PACKETS_MAX) begin
          fail("expected.hex holds more packets than the bench's arrays");
          break;
        end
        packet_first[expected_packets]    = i;
        packet_words[expected_packets]    = 0;
        packet_sequence[expected_packets] = expected_words[i][47:32];
        packet_errored[expected_packets]  = 1'b0;
        expected_packets++;
      end
      if (expected_packets == 0) begin
        fail("expected.hex does not begin with a header word");
        break;
      end
      packet_words[expected_packets - 1]++;
      if (expected_words[i][136])
        packet_errored[expected_packets - 1] = expected_words[i][137];
    end

    // Block starts, grouped around lane 0's
    for (int lane = 0; lane < LANES; lane++)
      lane_count[lane] = 0;
    for (int line = 0; line < rx_cycles; line++)
      for (int lane = 0; lane < LANES; lane++)
        if (rx_lines[line][24 * lane + 20] && lane_count[lane] < BLOCKS_MAX) begin
          lane_starts[lane][lane_count[lane]] = line;
          lane_count[lane]++;
        end

    block_count = lane_count[0];
    for (int b = 0; b < block_count; b++) begin
      block_first[b] = lane_starts[0][b];
      block_last[b]  = lane_starts[0][b];
      for (int lane = 0; lane < LANES; lane++) begin
        block_lane[lane][b] = -1;
        for (int k = 0; k < lane_count[lane]; k++)
          if (lane_starts[lane][k] >= lane_starts[0][b] - 32 && lane_starts[lane][k] <= lane_starts[0][b] + 32)
            block_lane[lane][b] = lane_starts[lane][k];
        if (block_lane[lane][b] >= 0 && block_lane[lane][b] < block_first[b])
          block_first[b] = block_lane[lane][b];
        if (block_lane[lane][b] > block_last[b])
          block_last[b] = block_lane[lane][b];
      end
    end
  endtask

  // ==========================================================================
  // Disruptions applied by the bench
  // ==========================================================================

  localparam int RESET_SYM     = 0;
  localparam int RESET_DEC     = 1;
  localparam int RESET_PKT     = 2;
  localparam int START_MISSING = 3;
  localparam int START_EARLY   = 4;

  // Cycles from a release to the first block the domain takes whole: the
  // reset synchronizers, the clock restart and the reader's wait after reset
  localparam int REARM_CYCLES   = 32;
  localparam int RECOVERY_SLOP  = 64;
  localparam int EARLY_PAIR     = 200;

  int disruptions = 0;

  task automatic wait_edge(int edge_number);
    while (sym_edge < edge_number)
      @(posedge clk_sym);
  endtask

  // Reset ports change a quarter cycle after a clk_sym rising edge
  task automatic drive_reset(int domain, logic level);
    #(period_ns / 4.0);
    case (domain)
      RESET_SYM: rst_sym_n = level;
      RESET_DEC: rst_dec_n = level;
      default:   rst_pkt_n = level;
    endcase
    if (!level && domain != RESET_DEC) begin
      reset_since_edge  = 1'b1;
      output_reset_seen = 1'b1;
    end
  endtask

  function automatic int first_block_after(int line, int parity_mask, int parity);
    for (int b = 1; b < block_count; b++)
      if (block_first[b] >= line && (b & parity_mask) == parity)
        return b;
    return -1;
  endfunction

  // The first block that every lane delivers whole after a disruption ending
  // at a line, from which the first good packet's header must leave within
  // the latency limit. A clk_sym or clk_pkt reset also loses frame lock,
  // which takes one more frame.
  function automatic int recovery_bound(int kind, int line);
    int b;

    b = 1;
    case (kind)
      RESET_DEC:
        while (b < block_count && block_first[b] + BLOCK_CYCLES <= line + REARM_CYCLES)
          b++;
      RESET_SYM:
        while (b < block_count && block_first[b] <= line + REARM_CYCLES)
          b++;
      RESET_PKT:
        while (b < block_count && block_first[b] + BLOCK_CYCLES <= line + REARM_CYCLES)
          b++;
      default:
        while (b < block_count && block_first[b] <= line)
          b++;
    endcase
    if (kind == RESET_SYM || kind == RESET_PKT)
      b++;
    if (b >= block_count)
      return 32'h7FFF_FFFF;
    return RX_START_EDGE + block_first[b] + LATENCY_LIMIT + RECOVERY_SLOP;
  endfunction

  // Release offsets, in clk_sym cycles from the earliest lane's block start.
  // SPREAD_MID, SPREAD_LAST and SPREAD_AFTER stand for the middle of the
  // block's lane skew, its last start and the cycle after it. The clk_dec
  // reset is also released in mid-block, where a bank toggle is still 1 from
  // the last completion. The clk_pkt reset is released around the lanes'
  // first output word of the block, which follows its start by about one
  // block and 70 cycles.
  localparam int SPREAD_MID   = 1000;
  localparam int SPREAD_LAST  = 1001;
  localparam int SPREAD_AFTER = 1002;
  localparam int POSITIONS    = 8;

  localparam int RELEASE_SYM [POSITIONS] = '{0, -2, SPREAD_MID, SPREAD_LAST, -1, SPREAD_AFTER, 1, -4};
  localparam int RELEASE_DEC [POSITIONS] = '{0, 300, -2, SPREAD_LAST, 180, -1, 400, SPREAD_AFTER};
  localparam int RELEASE_PKT [POSITIONS] = '{64, 56, 72, 60, 68, 52, 76, 80};

  // Start faults: lane and kind, so that the first four reach every lane
  localparam int START_LANES [POSITIONS] = '{0, 1, 2, 3, 1, 0, 3, 2};

  // Each disruption asserts one reset in mid-traffic and releases it at a
  // chosen offset from a block start, or removes one lane's block start, or
  // gives one lane a start in mid-block
  task automatic run_disruptions(int family);
    int offsets [POSITIONS];
    int kind;
    int lane;
    int block;
    int now_line;
    int assert_line;
    int release_line;
    int spread;

    case (family)
      RESET_SYM: offsets = RELEASE_SYM;
      RESET_DEC: offsets = RELEASE_DEC;
      RESET_PKT: offsets = RELEASE_PKT;
      default:   offsets = '{default: 0};
    endcase

    for (int d = 0; d < POSITIONS; d++) begin
      kind = (family == START_MISSING) ? ((d % 2 == 0) ? START_MISSING : START_EARLY) : family;
      lane = START_LANES[d];

      // Recovery from the previous disruption
      while (sym_edge < RX_START_EDGE + rx_cycles
             && (d == 0 ? good_packets < MIN_RECOVERY_PACKETS : recovery_packets < MIN_RECOVERY_PACKETS))
        @(posedge clk_sym);
      now_line = sym_edge - RX_START_EDGE;

      // Position
      case (kind)
        RESET_DEC: block = first_block_after(now_line + BLOCK_CYCLES / 2, 3, d % 4);
        RESET_PKT: block = first_block_after(now_line - BLOCK_CYCLES / 4, 0, 0);
        default:   block = first_block_after(now_line + BLOCK_CYCLES / 2, 0, 0);
      endcase
      if (block < 0 || block_lane[lane][block] < 0)
        break;
      spread = block_last[block] - block_first[block];
      case (kind)
        RESET_PKT:     release_line = block_first[block] + BLOCK_CYCLES + offsets[d];
        START_MISSING: release_line = block_lane[lane][block];
        START_EARLY:   release_line = block_lane[lane][block] + EARLY_PAIR;
        default:
          if (offsets[d] == SPREAD_MID)
            release_line = block_first[block] + spread / 2;
          else if (offsets[d] == SPREAD_LAST)
            release_line = block_first[block] + spread;
          else if (offsets[d] == SPREAD_AFTER)
            release_line = block_first[block] + spread + 1;
          else
            release_line = block_first[block] + offsets[d];
      endcase
      if (release_line + RECOVERY_CYCLES > rx_cycles)
        break;

      // Assertion half a block ahead, and for the clk_pkt reset in mid-packet
      assert_line = (kind == START_MISSING || kind == START_EARLY) ? release_line : release_line - BLOCK_CYCLES / 2;
      wait_edge(RX_START_EDGE + assert_line - 1);
      if (kind == RESET_PKT)
        while (!(in_packet && packet_length >= 2) && sym_edge < RX_START_EDGE + release_line - 64)
          @(posedge clk_sym);
      // The previous disruption has recovered, so what follows is this one's
      if (window_count > 0 && window_close[window_count - 1] >= sym_edge)
        window_close[window_count - 1] = sym_edge - 1;
      window_open[window_count]  = sym_edge;
      window_close[window_count] = 32'h7FFF_FFFF;
      window_hits[window_count]  = 0;
      window_count++;
      case (kind)
        START_MISSING: rx_lines[release_line][24 * lane + 20] = 1'b0;
        START_EARLY:   rx_lines[release_line][24 * lane + 20] = 1'b1;
        default:       drive_reset(kind, 1'b0);
      endcase
      if (kind == RESET_PKT)
        toggle_until = 32'h7FFF_FFFF;
      if (kind == START_MISSING)
        $display("bench: no block start on lane %0d at line %0d (block %0d)", lane, release_line, block);
      else if (kind == START_EARLY)
        $display("bench: early block start on lane %0d at line %0d (block %0d)", lane, release_line, block);
      else
        $display("bench: reset %0d asserted at line %0d, released at line %0d (block %0d, starts %0d to %0d)",
                 kind, sym_edge - RX_START_EDGE, release_line, block, block_first[block], block_last[block]);

      // Release so that the edge that samples release_line is the first one
      // to see the port released
      wait_edge(RX_START_EDGE + release_line - 1);
      if (kind <= RESET_PKT)
        drive_reset(kind, 1'b1);
      if (kind == RESET_PKT)
        toggle_until = sym_edge + 64;
      last_release                   = sym_edge;
      recovery_packets               = 0;
      first_good_seen                = 1'b0;
      first_good_bound               = recovery_bound(kind, release_line);
      window_close[window_count - 1] = sym_edge + WINDOW_TAIL_CYCLES;
      disruptions++;
    end

    // Recovery from the last disruption
    while (sym_edge < RX_START_EDGE + rx_cycles && recovery_packets < MIN_RECOVERY_PACKETS)
      @(posedge clk_sym);
    if (disruptions < MIN_DISRUPTIONS)
      fail($sformatf("only %0d of %0d disruptions fit into case %s", disruptions, POSITIONS, case_name));
    if (recovery_packets < MIN_RECOVERY_PACKETS)
      fail($sformatf("%0d good packets after the last disruption, fewer than %0d", recovery_packets, MIN_RECOVERY_PACKETS));

    // A start fault always costs its block
    if (family == START_MISSING)
      for (int w = 0; w < window_count; w++)
        if (window_hits[w] == 0)
          fail($sformatf("start fault %0d lost no packet", w));
  endtask

  // A glitch on rst_sym_n, far shorter than the reset that the specification
  // asks for, before the first block. It resets every domain and pauses the
  // clocks, and each clock pulse around the pause must still be whole.
  task automatic glitch_sym_reset();
    wait_edge(SYM_GLITCH_EDGE);
    clock_pause_end = SYM_GLITCH_EDGE + SYM_GLITCH_PAUSE;
    #(period_ns / 4.0);
    rst_sym_n = 1'b0;
    #(period_ns / 8.0);
    rst_sym_n = 1'b1;
    $display("bench: glitch on rst_sym_n at clk_sym cycle %0d", sym_edge);
  endtask

  // ==========================================================================
  // Soft noise added by the bench
  // ==========================================================================

  // The chase run perturbs every codeword pair that the case leaves on the
  // PAM-16 grid. A perturbation is kept only when a reference decoder of the
  // specification corrects both levels, so the expected words do not change.
  // Among those, the one that brings test patterns of its decoder within
  // NEAR_TIE of the winner's metric most often, counting each pattern up to
  // TIE_TARGET times, is kept, because a near tie exposes metric and
  // ordering faults that a clear winner hides.
  localparam int NOISE_ATTEMPTS = 64;
  localparam int NEAR_TIE       = 1;
  localparam int TIE_TARGET     = 6;

  logic [4:0]  chase_masks [32];
  logic [31:0] noise_state = 32'h1234_5678;
  int          noisy_pairs = 0;
  int          tie_count [LANES][2][32];

  function automatic int next_random(int range);
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return int'(noise_state % 32'(range));
  endfunction

  function automatic int distance(int a, int b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic int llr_of(int far, int near);
    int value;
    value = far - near;
    value = (value >= 0) ? value / 4 : -((3 - value) / 4);
    return (value > 15) ? 15 : ((value < -15) ? -15 : value);
  endfunction

  function automatic void slice_sample(logic [9:0] sample, output int llr0, output int llr1);
    int position;
    int r;
    int near;
    int far;

    position = (int'(sample) + 480) % 1024;
    r    = position % 128;
    near = (r < 128 - r) ? r : 128 - r;
    far  = distance(r, 64);
    llr0 = llr_of(far, near);

    r    = position % 256;
    near = (r < distance(r, 64)) ? r : distance(r, 64);
    near = (256 - r < near) ? 256 - r : near;
    far  = (distance(r, 128) < distance(r, 192)) ? distance(r, 128) : distance(r, 192);
    llr1 = llr_of(far, near);
  endfunction

  // Test patterns in their listed order: by weight, then lexicographic in
  // the LRP indices
  task automatic build_chase_masks();
    int key   [32];
    int order [32];
    int weight;
    int digits;

    for (int m = 0; m < 32; m++) begin
      weight = $countones(5'(m));
      digits = 0;
      for (int k = 0; k < 5; k++)
        if (m[k])
          digits = digits * 6 + k;
      for (int k = weight; k < 5; k++)
        digits = digits * 6;
      key[m]   = weight * 7776 + digits;
      order[m] = m;
    end
    for (int i = 0; i < 32; i++)
      for (int j = i + 1; j < 32; j++)
        if (key[order[j]] < key[order[i]]) begin
          int swap;
          swap     = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
    for (int i = 0; i < 32; i++)
      chase_masks[i] = 5'(order[i]);
  endtask

  // Reference decoder of one level. Close marks the valid patterns that give
  // another word within NEAR_TIE of the winner's metric.
  function automatic logic [63:0] chase_reference(logic [63:0] hard, int reliability [64],
                                                  output logic [31:0] close);
    int          lrp [5];
    bit          taken [64];
    int          pick;
    int          syndrome;
    bit          parity;
    int          metric;
    int          best_metric;
    logic [63:0] word;
    logic [63:0] best_word;
    logic [63:0] words [32];
    int          metrics [32];
    bit          valid [32];

    for (int i = 0; i < 64; i++)
      taken[i] = 1'b0;
    for (int k = 0; k < 5; k++) begin
      pick = -1;
      for (int i = 0; i < 64; i++)
        if (!taken[i] && (pick < 0 || reliability[i] < reliability[pick]))
          pick = i;
      taken[pick] = 1'b1;
      lrp[k]      = pick;
    end

    best_metric = -1;
    for (int p = 0; p < fdec_pkg::CHASE_PATTERNS; p++) begin
      word = hard;
      for (int k = 0; k < 5; k++)
        if (chase_masks[p][k])
          word[lrp[k]] = !word[lrp[k]];
      syndrome = 0;
      for (int i = 1; i < 64; i++)
        if (word[i])
          syndrome ^= i;
      parity = ^word;
      valid[p] = parity || syndrome == 0;
      if (parity)
        word[syndrome] = !word[syndrome];
      metric = 0;
      for (int i = 0; i < 64; i++)
        if (word[i] != hard[i])
          metric += reliability[i];
      words[p]   = word;
      metrics[p] = metric;
      if (valid[p] && (best_metric < 0 || metric < best_metric)) begin
        best_metric = metric;
        best_word   = word;
      end
    end

    close = '0;
    for (int p = 0; p < fdec_pkg::CHASE_PATTERNS; p++)
      close[p] = valid[p] && words[p] != best_word && metrics[p] - best_metric <= NEAR_TIE;
    return best_word;
  endfunction

  task automatic add_soft_noise();
    int          line [64];
    bit          upper [64];
    int          level [64];
    int          delta [64];
    int          kept [64];
    int          llr0;
    int          llr1;
    int          reliability0 [64];
    int          reliability1 [64];
    logic [63:0] truth0;
    logic [63:0] truth1;
    logic [63:0] hard0;
    logic [63:0] hard1;
    logic [31:0] close0;
    logic [31:0] close1;
    logic [31:0] kept_close0;
    logic [31:0] kept_close1;
    int          score;
    int          found;
    int          errors;
    int          symbol;
    logic [9:0]  sample;
    bit          clean;

    build_chase_masks();
    for (int lane = 0; lane < LANES; lane++)
      for (int p = 0; p < 32; p++) begin
        tie_count[lane][0][p] = 0;
        tie_count[lane][1][p] = 0;
      end
    for (int b = 0; b < block_count; b++)
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < 16; slot++) begin
          if (block_lane[lane][b] < 0)
            continue;

          // Codeword pair on the grid
          clean = 1'b1;
          for (int i = 0; i < 64; i++) begin
            symbol   = 16 * i + slot;
            line[i]  = block_lane[lane][b] + symbol / 2;
            upper[i] = symbol % 2;
            if (line[i] >= rx_cycles) begin
              clean = 1'b0;
              break;
            end
            sample = rx_lines[line[i]][24 * lane + 10 * upper[i] +: 10];
            if ((int'(sample) + 480) % 64 != 0)
              clean = 1'b0;
            level[i]  = ((int'(sample) + 480) % 1024) / 64;
            truth0[i] = level[i][0];
            truth1[i] = level[i][1];
          end
          if (!clean)
            continue;

          // Errors of 33 to 45 flip bit 0, and bit 1 too when they move up
          // from an odd level or down from an even one. Offsets of 20 to 31
          // leave both bits right but unreliable.
          found = 0;
          for (int attempt = 0; attempt < NOISE_ATTEMPTS; attempt++) begin
            for (int i = 0; i < 64; i++)
              delta[i] = next_random(13) - 6;
            errors = 1 + next_random(5);
            for (int k = 0; k < errors + 2 + next_random(4); k++) begin
              symbol = next_random(64);
              if (k < errors && next_random(2) == 0)
                delta[symbol] = (level[symbol] % 2 == 1 ? 1 : -1) * (33 + next_random(13));
              else if (k < errors)
                delta[symbol] = (next_random(2) == 0 ? 1 : -1) * (33 + next_random(13));
              else
                delta[symbol] = (next_random(2) == 0 ? 1 : -1) * (20 + next_random(12));
            end

            for (int i = 0; i < 64; i++) begin
              slice_sample(10'(64 * level[i] - 480 + delta[i]), llr0, llr1);
              hard0[i]        = llr0 < 0;
              hard1[i]        = llr1 < 0;
              reliability0[i] = (llr0 < 0) ? -llr0 : llr0;
              reliability1[i] = (llr1 < 0) ? -llr1 : llr1;
            end
            if (hard0 == truth0 && hard1 == truth1)
              continue;
            if (chase_reference(hard0, reliability0, close0) != truth0
                || chase_reference(hard1, reliability1, close1) != truth1)
              continue;
            score = 1;
            for (int p = 0; p < 32; p++) begin
              if (close0[p] && tie_count[lane][0][p] < TIE_TARGET)
                score++;
              if (close1[p] && tie_count[lane][1][p] < TIE_TARGET)
                score++;
            end
            if (score > found) begin
              kept        = delta;
              kept_close0 = close0;
              kept_close1 = close1;
              found       = score;
            end
          end

          if (found > 0) begin
            for (int i = 0; i < 64; i++)
              rx_lines[line[i]][24 * lane + 10 * upper[i] +: 10] = 10'(64 * level[i] - 480 + kept[i]);
            for (int p = 0; p < 32; p++) begin
              tie_count[lane][0][p] += int'(kept_close0[p]);
              tie_count[lane][1][p] += int'(kept_close1[p]);
            end
            noisy_pairs++;
          end
        end
    $display("bench: soft noise on %0d codeword pairs", noisy_pairs);
    for (int lane = 0; lane < LANES; lane++)
      for (int level = 0; level < 2; level++) begin
        int reached;
        reached = 0;
        for (int p = 0; p < fdec_pkg::CHASE_PATTERNS; p++)
          reached += int'(tie_count[lane][level][p] > 0);
        $display("bench: lane %0d level %0d, %0d of %0d patterns near a tie", lane, level, reached,
                 fdec_pkg::CHASE_PATTERNS);
      end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic report_figures();
    int     window_start;
    int     window_frames;
    int     window_end;
    longint bytes;
    real    payload_mbps;
    int     worst;
    int     latency;
    int     word_index;

    if (expected_index < expected_count) begin
      fail("figures need every expected word");
      return;
    end

    // Payload over whole frames in steady state
    window_start  = RX_START_EDGE + first_block_cycle + FIGURE_START_FRAMES * BLOCK_CYCLES;
    window_frames = (accept_edge[expected_count - 1] - BLOCK_CYCLES - window_start) / BLOCK_CYCLES;
    if (window_frames < FIGURE_MIN_FRAMES) begin
      fail($sformatf("only %0d frames of steady output to measure", window_frames));
      return;
    end
    window_end = window_start + window_frames * BLOCK_CYCLES;
    // Payload bytes alone: none in a header word, and neither the CRC nor the pad
    bytes = 0;
    for (int i = 0; i < expected_count; i++)
      if (accept_edge[i] >= window_start && accept_edge[i] < window_end && !expected_words[i][135])
        bytes += expected_words[i][136] ? 12 - int'(expected_words[i][131:128]) : 16;
    payload_mbps = real'(bytes) * 8.0 * CLK_SYM_MHZ / real'(window_frames * BLOCK_CYCLES);
    $display("bench: %0d payload bytes over %0d frames", bytes, window_frames);
    $display("FIGURE payload_mbps %0d", int'($floor(payload_mbps)));
    if (payload_mbps < real'(PAYLOAD_MBPS_MIN))
      fail($sformatf("payload of %0.1f Mbit/s, below %0d", payload_mbps, PAYLOAD_MBPS_MIN));

    // Latency of the traced samples
    if (latency_count == 0) begin
      fail("no latency entries");
      return;
    end
    worst = 0;
    for (int k = 0; k < latency_count; k++) begin
      word_index = int'(latency_entries[k][31:0]);
      if (word_index >= expected_count) begin
        fail($sformatf("latency entry %0d names word %0d", k, word_index));
        continue;
      end
      latency = accept_edge[word_index] - (RX_START_EDGE + int'(latency_entries[k][63:32]));
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("latency of %0d cycles, above %0d", worst, LATENCY_LIMIT));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    $display("bench: run %s, case %s of %0d frames: %0d of %0d data words, %0d of %0d status words in %0d packets",
             test_name, case_name, frame_count, expected_index, expected_count, reply_index, reply_count,
             status_packets);
    if (match_by_sequence)
      $display("bench: %0d good, %0d errored and %0d lost packets of %0d, %0d disruptions",
               good_packets, error_packets, lost_packets, expected_packets, disruptions);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  task automatic wait_for_output();
    int limit;

    limit = RX_START_EDGE + rx_cycles + DRAIN_CYCLES;
    for (int k = 0; k < ready_low_count; k++)
      limit += ready_low_end[k] - ready_low_first[k];

    if (match_by_sequence)
      while (sym_edge < limit && (expected_packet < expected_packets || reply_index < reply_count))
        @(posedge clk_sym);
    else
      while (sym_edge < limit && (expected_index < expected_count || reply_index < reply_count))
        @(posedge clk_sym);
    wait_edge(sym_edge + SETTLE_CYCLES);

    if (in_packet)
      fail("a packet is still open at the end");
    if (match_by_sequence) begin
      if (expected_packet < expected_packets)
        fail($sformatf("%0d of %0d expected packets reached", expected_packet, expected_packets));
      if (good_packets == 0)
        fail("no good packet");
    end else if (expected_index < expected_count) begin
      fail($sformatf("%0d of %0d expected data words arrived", expected_index, expected_count));
    end
    if (reply_index < reply_count)
      fail($sformatf("%0d of %0d expected status words arrived", reply_index, reply_count));
  endtask

  initial begin : watchdog
    #1;
    wait (rx_cycles > 0);
    #(period_ns * real'(RX_START_EDGE + rx_cycles + 2 * DRAIN_CYCLES + SETTLE_CYCLES + 65536));
    fail("watchdog: the run did not end");
    finish_run();
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    case (test_name)
      "reset_sym", "reset_dec", "reset_pkt", "starts": case_name = "traffic";
      default:                                case_name = test_name;
    endcase

    load_case();
    if (error_count != 0)
      finish_run();
    build_tables();
    if (test_name == "chase")
      add_soft_noise();
    ready_gaps = (test_name == "chase" || test_name == "skew" || test_name == "lockloss"
                  || test_name == "align" || test_name == "reset_dec" || test_name == "reset_sym"
                  || test_name == "starts");

    // Power-on reset of every domain
    // rst_sym_n is released briefly and asserted again before the divided
    // clocks restart. Its synchronizer then holds 1, so the second assertion
    // gives the clk_dec and clk_pkt reset synchronizers a falling edge on
    // their asynchronous clear. Held low from time zero, that clear has no
    // edge in simulation, and with their clocks stopped those registers keep
    // their random start values.
    wait_edge(INITIAL_RESET_CYCLES);
    drive_reset(RESET_SYM, 1'b1);
    wait_edge(INITIAL_RESET_CYCLES + RESET_PULSE_GAP);
    drive_reset(RESET_SYM, 1'b0);
    wait_edge(2 * INITIAL_RESET_CYCLES + RESET_PULSE_GAP);
    drive_reset(RESET_SYM, 1'b1);
    drive_reset(RESET_DEC, 1'b1);
    drive_reset(RESET_PKT, 1'b1);
    wait_edge(RX_START_EDGE - 8);
    checking = 1'b1;

    case (test_name)
      "reset_sym": begin
        glitch_sym_reset();
        run_disruptions(RESET_SYM);
      end
      "reset_dec": run_disruptions(RESET_DEC);
      "reset_pkt": run_disruptions(RESET_PKT);
      "starts":    run_disruptions(START_MISSING);
      default:     ;
    endcase

    wait_for_output();
    if (test_name == "workload")
      report_figures();
    finish_run();
  end

  // ==========================================================================
  // Protocol assertions
  // ==========================================================================

  property eop_inside_packet;
    @(posedge clk_pkt_out) disable iff (!checking)
      seen_valid && seen_ready && seen_eop |-> seen_sop || packet_open;
  endproperty

  property empty_with_eop;
    @(posedge clk_pkt_out) disable iff (!checking)
      seen_valid && !seen_eop |-> seen_empty == 4'd0 && !seen_error;
  endproperty

  // A reset between the two edges releases the word. The disable condition
  // alone is evaluated only at the second edge by the simulator, which misses
  // a clk_sym reset that stops the clock right after a stalled edge.
  property stable_while_stalled;
    @(posedge clk_pkt_out) disable iff (!checking || !rst_pkt_n || !rst_sym_n)
      seen_valid && !seen_ready |=> reset_since_edge
                                    || (seen_valid && $stable(seen_data) && $stable(seen_sop)
                                        && $stable(seen_eop) && $stable(seen_type));
  endproperty

  assert_eop_inside_packet:    assert property (eop_inside_packet);
  assert_empty_with_eop:       assert property (empty_with_eop);
  assert_stable_while_stalled: assert property (stable_while_stalled);

endmodule
