`timescale 1ns/1ps

module rasterizer_tb;

  import phy_sim_pkg::*;

  localparam int STREAM_LIMIT = 65536;
  localparam int PHY_LIMIT = 65536;
  localparam int BAND_LIMIT = 1024;
  localparam int BAND_WORDS = 80;
  localparam longint BAND_WORDS_LONG = 80;
  localparam int RESET_CYCLES = 4;
  localparam longint PROGRESS_LIMIT = 5000;
  localparam int SETTLE_CYCLES = 120;
  localparam longint MASK_SETTLE = 8;
  localparam longint RUN_LIMIT = 250000;
  localparam int FULL_STALL = 2400;

  // clock
  real period_ns = 13.333;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design
  logic [63:0] s_data = '0;
  logic s_valid = 1'b0;
  logic s_ready;
  logic [15:0] status;
  logic irq;
  logic [3:0] phy_lane_p;
  logic [3:0] phy_lane_n;
  logic [11:0] scan_out;
  logic scan_mode = 1'b0;

  rasterizer dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_data(s_data),
    .s_valid(s_valid),
    .s_ready(s_ready),
    .status(status),
    .irq(irq),
    .phy_lane_p(phy_lane_p),
    .phy_lane_n(phy_lane_n),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  // case data; bit 64 or 32 marks a word that the file did not fill
  logic [64:0] stream_words [STREAM_LIMIT];
  logic [32:0] phy_words [PHY_LIMIT];
  logic [32:0] band_counts [BAND_LIMIT];
  string case_folder = "tests/cases/";
  string case_name = "";
  int stream_count = 0;
  int phy_count = 0;
  int band_total = 0;
  int meta_words = 0;
  int meta_phy_words = 0;
  int meta_bands = 0;
  int meta_status = 0;
  int meta_unknown = 0;
  int meta_mask = 'h7f;
  int meta_irq = 0;
  int meta_issues = 0;
  int meta_passes = 0;
  int meta_cut = 0;
  int section_first = -1;
  int section_last = -1;
  int section_issues = 0;

  // run state
  string test_name = "random";
  int report_limit = 5;
  int unsigned seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint last_progress = 0;
  longint words_base = 0;

  // error report
  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR %0t [%s] %s", $realtime, case_name, message);
  endfunction

  // case files
  function automatic int meta_value(string text);
    if (text.len() > 2 && text.substr(0, 1) == "0x")
      return text.substr(2, text.len() - 1).atohex();
    if (text == "x")
      return -1;
    return text.atoi();
  endfunction

  task automatic read_meta(string name);
    int file;
    string line;
    string key;
    string text;
    int split;
    int issues;
    int passes;
    file = $fopen({case_folder, name, ".meta"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_folder, name, ".meta"});
      return;
    end
    section_first = -1;
    section_last = -1;
    section_issues = 0;
    meta_cut = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      while (line.len() > 0 && (line.getc(line.len() - 1) == 8'h0a || line.getc(line.len() - 1) == 8'h0d))
        line = line.substr(0, line.len() - 2);
      split = -1;
      for (int i = 0; i < line.len(); i++)
        if (split < 0 && line.getc(i) == "=")
          split = i;
      if (line.len() == 0 || line.substr(0, 1) == "//" || split < 1)
        continue;
      key = line.substr(0, split - 1);
      text = line.substr(split + 1, line.len() - 1);
      case (key)
        "words": meta_words = meta_value(text);
        "phy_words": meta_phy_words = meta_value(text);
        "bands": meta_bands = meta_value(text);
        "status": meta_status = meta_value(text);
        "status_unknown": meta_unknown = meta_value(text);
        "mask": meta_mask = meta_value(text);
        "irq": meta_irq = meta_value(text);
        "edge_issues": meta_issues = meta_value(text);
        "passes": meta_passes = meta_value(text);
        "section_first_band": section_first = meta_value(text);
        "section_last_band": section_last = meta_value(text);
        "section_edge_issues": section_issues = meta_value(text);
        "cut_bands": meta_cut = meta_value(text);
        default: ;
      endcase
    end
    $fclose(file);

    // the files must agree with each other
    if (meta_words != stream_count || meta_phy_words != phy_count || meta_bands != band_total)
      fail($sformatf("meta gives %0d stream words, %0d PHY words and %0d bands, the files hold %0d, %0d and %0d",
                     meta_words, meta_phy_words, meta_bands, stream_count, phy_count, band_total));
    issues = 0;
    passes = 0;
    for (int band = 0; band < band_total; band++) begin
      issues += int'(band_counts[band][31:16]);
      passes += int'(band_counts[band][15:0]);
    end
    if (issues != meta_issues || passes != meta_passes)
      fail($sformatf("band list gives %0d issues and %0d passes, meta %0d and %0d", issues, passes, meta_issues,
                     meta_passes));
  endtask

  task automatic load_case(string name);
    case_name = name;
    for (int i = 0; i < STREAM_LIMIT; i++)
      stream_words[i] = {1'b1, 64'd0};
    for (int i = 0; i < PHY_LIMIT; i++)
      phy_words[i] = {1'b1, 32'd0};
    for (int i = 0; i < BAND_LIMIT; i++)
      band_counts[i] = {1'b1, 32'd0};
    $readmemh({case_folder, name, ".stream.hex"}, stream_words);
    $readmemh({case_folder, name, ".phy.hex"}, phy_words);
    $readmemh({case_folder, name, ".bands.hex"}, band_counts);
    stream_count = 0;
    while (stream_count < STREAM_LIMIT && !stream_words[stream_count][64])
      stream_count++;
    phy_count = 0;
    while (phy_count < PHY_LIMIT && !phy_words[phy_count][32])
      phy_count++;
    band_total = 0;
    while (band_total < BAND_LIMIT && !band_counts[band_total][32])
      band_total++;
    if (stream_count == 0)
      fail("case has no stream words");
    if (phy_count != band_total * BAND_WORDS)
      fail($sformatf("%0d PHY words for %0d bands", phy_count, band_total));
    read_meta(name);
  endtask

  // stream driver: a word stays on the port until it is taken
  int stream_next = 0;
  int presented = -1;
  bit drive_enable = 1'b0;
  int gap_percent = 0;
  int hold_at = STREAM_LIMIT;
  int first_hold = STREAM_LIMIT;

  always @(negedge clk) begin
    if (drive_enable) begin
      if (!(s_valid && presented == stream_next)) begin
        if (stream_next < stream_count && stream_next < hold_at && $urandom_range(99) >= gap_percent) begin
          s_valid = 1'b1;
          s_data = stream_words[stream_next][63:0];
          presented = stream_next;
        end else begin
          s_valid = 1'b0;
          presented = -1;
        end
      end
    end
  end

  // reset bookkeeping: edges seen with rst_n low, and since it rose
  int edges_low = 0;
  int edges_high = 1000;
  bit reset_seen = 1'b0;
  longint accept_cycle = 0;
  realtime quiet_from = 0;
  bit phy_quiet = 1'b0;

  // The feeder enters reset at the second edge after rst_n falls (at once with scan_mode high) and valid is
  // loaded low one edge later. The PHY can therefore still take one word, a word of the band being cut, at the
  // edge that starts the quiet window.
  function automatic int valid_low_edge();
    return scan_mode ? 1 : 3;
  endfunction

  function automatic bit in_reset_window();
    return (!rst_n && edges_low >= 2) || (!scan_mode && rst_n && reset_seen && edges_high < 3);
  endfunction

  // status clears of underrun, from the edge after the transfer to the transfer of the next word (-1 until
  // it is taken)
  longint clear_from[$];
  longint clear_deadline[$];
  logic [7:0] clear_bits[$];

  // A word behind a held packet is taken only once the previous stripe has drained and the packet has been
  // forwarded, and s_ready comes from a flop, so every band before it joined the count two edges earlier at
  // the latest.
  bit held_waiting = 1'b0;
  int held_bands = 0;
  longint behind_edge[$];
  int behind_bands[$];

  // edge of the last dose or threshold transfer outside a stripe
  longint config_edge = -1000;
  int config_packets = 0;

  // words read by the feeder, by cycle, as the PHY pins show them four cycles later
  localparam int HISTORY = 64;
  localparam longint READ_LATENCY = 4;
  int read_history [HISTORY];
  longint band_first_edge = 0;
  longint last_taken_edge = 0;

  function automatic void note_read(longint taken_edge, int index);
    longint read_cycle;
    last_taken_edge = taken_edge;
    read_cycle = taken_edge - READ_LATENCY;
    if (read_cycle >= 0 && cycle - read_cycle < HISTORY - 2)
      read_history[read_cycle % HISTORY] = index;
  endfunction

  // stream decode, as the ingest sees it
  int mask_tracked = 'h7f;
  longint mask_cycle = 0;
  bit stripe_open = 1'b0;
  int stripe_bands = 1;
  int last_band = 0;

  int record_issues_total = 0;

  // PHY word count at the end of each stripe opened so far
  int stripe_ends[$];
  int stripe_words = 0;
  longint done_clear_cycle = -1000;

  function automatic int record_band(logic [63:0] word);
    int band;
    band = last_band + (((int'(word[62:49]) >> 6) - last_band) & 32'hff);
    return band;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // transfers
    if (s_valid && s_ready) begin
      if (in_reset_window())
        fail($sformatf("stream word taken at a rising edge during reset (%0d edges low, %0d edges after the rise)", edges_low, edges_high));
      if (drive_enable && stream_next < stream_count) begin
        if (s_data !== stream_words[stream_next][63:0])
          fail("testbench: the port holds a word other than the next one");
        if (stream_next == 0)
          accept_cycle = cycle;
        if (clear_deadline.size() > 0 && clear_deadline[clear_deadline.size() - 1] < 0)
          clear_deadline[clear_deadline.size() - 1] = cycle;
        if (held_waiting) begin
          behind_edge.push_back(cycle);
          behind_bands.push_back(held_bands);
          held_waiting = 1'b0;
        end
        if (!stripe_open && s_data[63] && (s_data[62:59] == 4'd0 || s_data[62:59] == 4'd3 || s_data[62:59] == 4'd4)) begin
          held_waiting = 1'b1;
          held_bands = stripe_words / BAND_WORDS;
        end
        if (!stripe_open && s_data[63] && (s_data[62:59] == 4'd3 || s_data[62:59] == 4'd4)) begin
          config_edge = cycle;
          config_packets++;
        end
        decode_word(s_data);
        stream_next++;
        last_progress = cycle;
      end
    end

    // reset edges
    if (!rst_n) begin
      edges_low++;
      edges_high = 0;
      reset_seen = 1'b1;
      if (edges_low == valid_low_edge()) begin
        quiet_from = $realtime;
        phy_quiet = 1'b1;
      end
    end else if (edges_high < 1000) begin
      edges_high++;
      if (edges_high == 3)
        phy_quiet = 1'b0;
    end
  end

  task automatic decode_word(logic [63:0] word);
    int band;
    int issues;
    if (word[63]) begin
      case (word[62:59])
        4'd0: begin
          if (!stripe_open) begin
            stripe_open = 1'b1;
            stripe_bands = (word[15:0] == 0) ? 1 : int'(word[15:0]);
            last_band = 0;
            stripe_words += stripe_bands * BAND_WORDS;
            stripe_ends.push_back(stripe_words);
          end
        end
        4'd1: stripe_open = 1'b0;
        4'd2: if (stripe_open && int'(word[15:0]) >= last_band) last_band = int'(word[15:0]);
        4'd5: begin
          mask_tracked = int'(word[7:0]);
          mask_cycle = cycle;
        end
        4'd6: begin
          if (word[7])
            done_clear_cycle = cycle;
          if (word[13]) begin
            clear_from.push_back(cycle + 1);
            clear_deadline.push_back(-1);
            clear_bits.push_back(word[7:0]);
          end
        end
        default: ;
      endcase
    end else if (stripe_open && word[48:41] != 0) begin
      band = record_band(word);
      if (band < stripe_bands) begin
        last_band = band;

        // bands that the record is issued in, its own and those it survives into
        issues = ((int'(word[54:49]) + int'(word[48:41]) - 1) >> 6) + 1;
        record_issues_total += (band + issues > stripe_bands) ? stripe_bands - band : issues;
      end
    end
  endtask

  // PHY words against the case
  int phy_index = 0;
  int mismatches = 0;
  realtime band_first_time [BAND_LIMIT];
  realtime band_last_time [BAND_LIMIT];

  function automatic void take_phy_words();
    logic [31:0] word;
    realtime taken;
    longint taken_edge;
    while (received.size() > 0) begin
      word = received.pop_front();
      taken = received_time.pop_front();
      taken_edge = longint'(received_edge.pop_front());
      last_progress = cycle;
      // before the first reset has acted the PHY may take anything
      if (case_name == "" && !(phy_quiet && taken > quiet_from))
        continue;
      if (phy_quiet && taken > quiet_from) begin
        fail($sformatf("PHY valid high at %0t during reset (word %08h)", taken, word));
      end else if (phy_quiet && taken == quiet_from && !scan_mode) begin
        if (phy_index >= phy_count || word !== phy_words[phy_index][31:0])
          fail($sformatf("PHY word %08h taken at the third edge of the reset is not word %0d of the case, the next word of the band being cut",
                         word, phy_index));
        else
          $display("case %s: the PHY took word %0d (band %0d row %0d word %0d) at the third edge of the reset", case_name,
                   phy_index, phy_index / BAND_WORDS, (phy_index % BAND_WORDS) / 20, phy_index % 20);
        phy_index++;
      end else if (phy_index >= phy_count) begin
        mismatches++;
        if (mismatches <= report_limit)
          fail($sformatf("PHY word %0d beyond the %0d expected: got %08h", phy_index, phy_count, word));
        note_read(taken_edge, phy_index);
        phy_index++;
      end else begin
        note_read(taken_edge, phy_index);
        if (phy_index % BAND_WORDS == 0)
          band_first_edge = taken_edge;
        if (phy_index % BAND_WORDS == 0 && phy_index / BAND_WORDS < BAND_LIMIT)
          band_first_time[phy_index / BAND_WORDS] = taken;
        if (phy_index % BAND_WORDS == BAND_WORDS - 1 && phy_index / BAND_WORDS < BAND_LIMIT)
          band_last_time[phy_index / BAND_WORDS] = taken;
        if (word !== phy_words[phy_index][31:0]) begin
          mismatches++;
          if (mismatches <= report_limit)
            fail($sformatf("PHY word %0d (band %0d row %0d word %0d): expected %08h, got %08h", phy_index,
                           phy_index / BAND_WORDS, (phy_index % BAND_WORDS) / 20, phy_index % 20,
                           phy_words[phy_index][31:0], word));
        end
        phy_index++;
      end
    end
  endfunction

  always @(negedge clk) begin
    take_phy_words();
    check_stripe_done();
  end

  // stripe_done rises with the last word of a stripe, at the earliest in the cycle in which that word is on
  // the PHY pins (one edge before the PHY takes it), and is set within DONE_LATENCY cycles after
  localparam longint DONE_LATENCY = 8;
  int stripe_end_next = 0;
  longint stripe_end_cycle = -1000;
  longint done_rise_cycle = -1;
  bit done_before = 1'b0;
  bit done_pending = 1'b0;

  function automatic void check_stripe_done();
    while (stripe_end_next < stripe_ends.size() && phy_index >= stripe_ends[stripe_end_next]) begin
      if (done_rise_cycle >= 0 && cycle - done_rise_cycle > 1)
        fail($sformatf("stripe_done rose %0d cycles before the stripe's last word reached the PHY",
                       cycle - done_rise_cycle));
      done_rise_cycle = -1;
      stripe_end_next++;
      stripe_end_cycle = cycle;
      done_pending = 1'b1;
    end
    if (!rst_n || in_reset_window() || case_name == "") begin
      done_before = 1'b0;
      done_pending = 1'b0;
      done_rise_cycle = -1;
      return;
    end
    if (status[7] === 1'b1 && !done_before && cycle - stripe_end_cycle > DONE_LATENCY) begin
      if (stripe_end_next < stripe_ends.size() && phy_index + 1 == stripe_ends[stripe_end_next])
        done_rise_cycle = cycle;
      else
        fail($sformatf("stripe_done rose at PHY word %0d, %0d cycles after the last stripe end at the PHY", phy_index,
                       cycle - stripe_end_cycle));
    end
    if (done_pending && cycle - stripe_end_cycle >= DONE_LATENCY) begin
      if (status[7] !== 1'b1 && done_clear_cycle < stripe_end_cycle - DONE_LATENCY)
        fail($sformatf("stripe_done not set %0d cycles after the stripe's last word (PHY word %0d)", DONE_LATENCY,
                       stripe_ends[stripe_end_next - 1]));
      done_pending = 1'b0;
    end
    done_before = status[7] === 1'b1;
  endfunction

  // outputs in and after reset, and the interrupt against status and mask
  logic [15:0] status_before = '0;
  bit status_known = 1'b0;

  always @(negedge clk) begin
    if (in_reset_window()) begin
      if (s_ready !== 1'b0)
        fail($sformatf("s_ready high during reset (%0d edges low, %0d edges after the rise)", edges_low, edges_high));
      if (irq !== 1'b0)
        fail("irq high during reset");
      if (status[13:0] !== 14'd0 || status[15] !== 1'b0)
        fail($sformatf("status %04h during reset", status));
      mask_tracked = 'h7f;
      status_known = 1'b0;
    end else if (rst_n && edges_high >= 4) begin
      if (status_known && cycle - mask_cycle > MASK_SETTLE && irq !== |(status_before[7:0] & mask_tracked[7:0]))
        fail($sformatf("irq %b with status %02h and mask %02h one cycle before", irq, status_before[7:0], mask_tracked));
      status_before = status;
      status_known = 1'b1;
    end
  end

  // busy in the idle case
  //
  // A dose entry or gray threshold taken outside a stripe once the previous stripe has drained is forwarded
  // at once, and busy is then high after exactly the second to the sixth rising edge after its transfer,
  // while the packet passes through the table pipeline. Every other packet leaves busy low.
  localparam longint CONFIG_BUSY_FIRST = 2;
  localparam longint CONFIG_BUSY_LAST = 6;
  localparam int IDLE_GAP = 24;

  longint busy_checked = 0;
  longint busy_high = 0;
  int busy_wrong = 0;

  always @(negedge clk) begin
    bit expected;
    if (case_name == "idle" && rst_n && !in_reset_window()) begin
      expected = cycle - config_edge >= CONFIG_BUSY_FIRST && cycle - config_edge <= CONFIG_BUSY_LAST;
      busy_checked++;
      if (status[15] === 1'b1)
        busy_high++;
      if (status[15] !== expected) begin
        busy_wrong++;
        if (busy_wrong <= report_limit)
          fail($sformatf("busy reads %b with no stripe in cycle %0d, expected %b (last dose or threshold taken at edge %0d)",
                         status[15], cycle, expected, config_edge));
        else
          errors++;
      end
    end
  end

  // status bits 13:8 against the document's rules
  //
  // Cycle t is checked CHECK_LAG cycles later, once the PHY has taken every word read up to it. The band
  // count in cycle t is status[12:8] one cycle later, and every change of it must be a band that leaves,
  // when its 80th word was read in cycle t - 1, or one that joins. Bands join when the partitions finish
  // them, which the pins do not show, so a join is taken from the count itself; the bound assertion file
  // checks the joins against gray_valid. The feeder reads in a cycle exactly when the count is above 0 with
  // the registered ready and the synchronized lock high, and underrun is set at the edge after a cycle in
  // flight that has the count at 0 with ready and lock high. Cycles near a reset are not checked.
  localparam longint CHECK_LAG = 6;
  localparam int RESET_MARGIN = 2;
  localparam int BAND_SLOTS = 25;

  logic [15:0] status_history [HISTORY];
  bit ready_history [HISTORY];
  bit reset_history [HISTORY];
  bit flight = 1'b0;
  bit underrun_expected = 1'b0;
  bit clear_started = 1'b0;
  bit clear_before = 1'b0;
  bit clear_set_seen = 1'b0;
  int high_reports = 0;

  // figures of the checks, for the run log and the underrun run
  longint high_checked = 0;
  int joins_seen = 0;
  int most_waiting = 0;
  int underrun_rises = 0;
  int lock_blocked = 0;
  int ready_blocked = 0;
  int clear_drops = 0;
  int clear_collisions = 0;

  function automatic void high_fail(string message);
    high_reports++;
    if (high_reports <= report_limit)
      fail(message);
    else
      errors++;
  endfunction

  function automatic bit stripe_first(int index);
    if (index == 0)
      return 1'b1;
    foreach (stripe_ends[i])
      if (stripe_ends[i] == index)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit stripe_last(int index);
    foreach (stripe_ends[i])
      if (stripe_ends[i] == index + 1)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void clear_underrun_state();
    flight = 1'b0;
    underrun_expected = 1'b0;
    clear_started = 1'b0;
  endfunction

  // the pending clear, applied at some edge from clear_from to clear_deadline, or the value without one
  function automatic void check_underrun(longint edge_number, bit set, logic [15:0] status_then,
                                        logic [15:0] status_next);
    bit observed;
    bit kept;
    bit bits_fell;
    observed = status_next[13];
    if (clear_from.size() > 0 && clear_from[0] <= edge_number) begin
      if (!clear_started) begin
        clear_started = 1'b1;
        clear_before = underrun_expected;
        clear_set_seen = 1'b0;
      end
      kept = underrun_expected || set;
      bits_fell = |(status_then[7:0] & ~status_next[7:0] & clear_bits[0]);
      if (kept && !observed) begin
        if (set)
          high_fail($sformatf("underrun cleared at edge %0d although a new underrun was set at it", edge_number));
        underrun_expected = 1'b0;
        clear_drops++;
        clear_started = 1'b0;
      end else if (bits_fell) begin
        // the same rule as bits 7:0, so the same edge
        if (observed != set)
          high_fail($sformatf("underrun %b at edge %0d, at which bits %02h of its status clear fell, expected %b",
                              observed, edge_number, status_then[7:0] & ~status_next[7:0] & clear_bits[0], set));
        underrun_expected = set;
        if (set)
          clear_collisions++;
        else if (clear_before)
          clear_drops++;
        clear_started = 1'b0;
      end else if (observed && !kept) begin
        high_fail($sformatf("underrun set at edge %0d with no cause", edge_number));
        underrun_expected = 1'b1;
      end else begin
        underrun_expected = kept;
        clear_set_seen |= set;
        if (clear_deadline[0] >= 0 && edge_number >= clear_deadline[0]) begin
          if (underrun_expected && !clear_set_seen)
            high_fail($sformatf("underrun still set at edge %0d, the transfer of the word after its status clear",
                                edge_number));
          else if (underrun_expected && clear_before)
            clear_collisions++;
          clear_started = 1'b0;
        end
      end
      if (!clear_started) begin
        void'(clear_from.pop_front());
        void'(clear_deadline.pop_front());
        void'(clear_bits.pop_front());
      end
    end else begin
      if (observed != (underrun_expected || set))
        high_fail($sformatf("underrun reads %b at edge %0d, expected %b (set %b)", observed, edge_number,
                            underrun_expected || set, set));
      underrun_expected = observed;
    end
  endfunction

  function automatic void check_status_high(longint t);
    logic [15:0] status_then;
    logic [15:0] status_next;
    int waiting_before;
    int waiting;
    int last_word;
    int read_word;
    int step;
    bit leave;
    bit ready_seen;
    bit lock_seen;
    bit set;
    bit was_set;

    for (longint k = t - RESET_MARGIN; k <= t + CHECK_LAG; k++)
      if (reset_history[k % HISTORY]) begin
        clear_underrun_state();
        return;
      end
    high_checked++;
    status_then = status_history[t % HISTORY];
    status_next = status_history[(t + 1) % HISTORY];
    waiting_before = int'(status_then[12:8]);
    waiting = int'(status_next[12:8]);
    last_word = read_history[(t - 1) % HISTORY];
    read_word = read_history[t % HISTORY];
    leave = last_word >= 0 && last_word % BAND_WORDS == BAND_WORDS - 1;
    ready_seen = ready_history[t % HISTORY];
    lock_seen = status_then[14];

    // band count
    step = waiting - waiting_before + int'(leave);
    if (step < 0 || step > 1)
      high_fail($sformatf("band count went from %0d to %0d in cycle %0d with %0d band leaving", waiting_before,
                          waiting, t, leave));
    if (step == 1)
      joins_seen++;
    while (behind_edge.size() > 0 && behind_edge[0] - 2 <= t) begin
      if (behind_edge[0] - 2 == t && joins_seen < behind_bands[0])
        high_fail($sformatf("word taken at edge %0d behind a held packet with %0d of the %0d bands before it joined",
                            behind_edge[0], joins_seen, behind_bands[0]));
      void'(behind_edge.pop_front());
      void'(behind_bands.pop_front());
    end
    if (waiting > BAND_SLOTS)
      high_fail($sformatf("band count %0d in cycle %0d", waiting, t));
    if (waiting > most_waiting)
      most_waiting = waiting;
    if (read_word >= 0 && (waiting == 0 || !ready_seen || !lock_seen))
      high_fail($sformatf("word %0d read in cycle %0d with band count %0d, registered ready %b, lock %b", read_word,
                          t, waiting, ready_seen, lock_seen));
    if (read_word < 0 && waiting > 0 && ready_seen && lock_seen)
      high_fail($sformatf("no word read in cycle %0d with band count %0d and ready and lock high", t, waiting));

    // stripe in flight from the cycle after its first read to the cycle of its last
    if (last_word >= 0) begin
      if (stripe_first(last_word))
        flight = 1'b1;
      if (stripe_last(last_word))
        flight = 1'b0;
    end

    // underrun
    set = flight && waiting == 0 && ready_seen && lock_seen;
    if (flight && waiting == 0 && !underrun_expected) begin
      if (ready_seen && !lock_seen)
        lock_blocked++;
      if (!ready_seen && lock_seen)
        ready_blocked++;
    end
    was_set = underrun_expected;
    check_underrun(t + 1, set, status_then, status_next);
    if (underrun_expected && !was_set)
      underrun_rises++;
  endfunction

  always @(negedge clk) begin
    if (phy_edges != longint'(cycle))
      high_fail($sformatf("testbench: the PHY model counts %0d edges, the testbench %0d", phy_edges, cycle));
    status_history[cycle % HISTORY] = status;
    ready_history[cycle % HISTORY] = ready_sampled;
    reset_history[cycle % HISTORY] = !rst_n || in_reset_window() || case_name == "" || status_known == 1'b0;
    read_history[cycle % HISTORY] = -1;
    if (cycle > CHECK_LAG + RESET_MARGIN)
      check_status_high(cycle - CHECK_LAG);
  end

  // reset at the specified minimum length, at a random phase, with the next case's first word
  // on the port from the first cycle after the rise
  task automatic start_case(string name, bit scan = 1'b0);
    realtime phase;
    @(posedge clk);
    phase = period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0);
    #(phase);
    scan_mode = scan;
    rst_n = 1'b0;
    drive_enable = 1'b0;
    s_valid = 1'b1;
    s_data = {1'b0, 63'($urandom()) << 32 | 63'($urandom())};
    edges_low = 0;

    // with scan_mode high the port reset acts at once, without a clock edge
    if (scan) begin
      #(period_ns / 20.0);
      if (s_ready !== 1'b0 || status !== 16'd0 || irq !== 1'b0)
        fail($sformatf("scan_mode reset: s_ready %b, status %04h, irq %b before the next edge", s_ready, status, irq));
    end
    repeat (RESET_CYCLES - 1) @(posedge clk);
    @(negedge clk);

    // the word that the PHY took at the third edge still belongs to the case being cut
    take_phy_words();
    load_case(name);
    phy_index = 0;
    mismatches = 0;
    stream_next = 0;
    presented = 0;
    stripe_open = 1'b0;
    last_band = 0;
    mask_tracked = 'h7f;
    record_issues_total = 0;
    stripe_ends.delete();
    stripe_words = 0;
    stripe_end_next = 0;
    stripe_end_cycle = -1000;
    done_clear_cycle = -1000;
    config_edge = -1000;
    config_packets = 0;
    busy_checked = 0;
    busy_high = 0;
    busy_wrong = 0;
    hold_at = first_hold;
    clear_from.delete();
    clear_deadline.delete();
    clear_bits.delete();
    held_waiting = 1'b0;
    behind_edge.delete();
    behind_bands.delete();
    high_checked = 0;
    joins_seen = 0;
    most_waiting = 0;
    underrun_rises = 0;
    lock_blocked = 0;
    ready_blocked = 0;
    clear_drops = 0;
    clear_collisions = 0;
    clear_counters();
    words_base = words_taken;
    @(posedge clk);
    #(phase);
    rst_n = 1'b1;
    s_valid = 1'b1;
    s_data = stream_words[0][63:0];
    drive_enable = 1'b1;
    last_progress = cycle;

    repeat (3) @(posedge clk);
    @(negedge clk);
    if (!scan && s_ready !== 1'b1)
      fail("s_ready not high after the third rising edge after reset");
    @(negedge clk);
    if (!scan && stream_next != 1)
      fail("first word not taken at the fourth rising edge after reset");
  endtask

  // completion: every word sent and compared, then status and interrupt
  task automatic finish_case(int extra_status);
    int expected;
    int known;
    while ((stream_next < stream_count || phy_index < phy_count) && cycle - last_progress < PROGRESS_LIMIT)
      @(negedge clk);
    if (stream_next < stream_count)
      fail($sformatf("watchdog: stream stopped at word %0d of %0d (s_ready low for %0d cycles)", stream_next, stream_count, PROGRESS_LIMIT));
    if (phy_index < phy_count)
      fail($sformatf("watchdog: %0d of %0d PHY words arrived, none for %0d cycles", phy_index, phy_count, PROGRESS_LIMIT));
    repeat (SETTLE_CYCLES) @(negedge clk);

    if (mismatches > 0)
      fail($sformatf("%0d of %0d PHY words wrong or extra", mismatches, phy_count));
    if (status[15] !== stripe_open)
      fail($sformatf("busy reads %b at the end with the stripe %s", status[15], stripe_open ? "open" : "closed"));
    if (status[14] !== lock_level)
      fail($sformatf("status lock reads %b with the pin at %b", status[14], lock_level));
    expected = meta_status | extra_status;
    known = ~meta_unknown & 'h3fff;
    if ((int'(status[13:0]) & known) != (expected & known))
      fail($sformatf("status[13:0] reads %04h, expected %04h (bits %04h known)", status[13:0], expected & known,
                     known));
    if (clear_from.size() > 0 && clear_started && underrun_expected && !clear_set_seen)
      fail("a status clear of underrun never took effect");
    if (mask_tracked != meta_mask)
      fail($sformatf("testbench: mask %02h from the stream, meta gives %02h", mask_tracked, meta_mask));
    if (irq !== |(expected & known & meta_mask) && (meta_unknown & meta_mask) == 0)
      fail($sformatf("irq reads %b, expected %b", irq, |(expected & meta_mask)));
    if (extra_status == 0 && meta_irq >= 0 && irq !== meta_irq[0])
      fail($sformatf("irq reads %b, the case gives %0d", irq, meta_irq));
    if (overflows > 0)
      fail($sformatf("the PHY model reported %0d overflows", overflows));
    if (most_words_after_fall > 5)
      fail($sformatf("%0d words followed a fall of ready", most_words_after_fall));
    if (meta_unknown == 0 && record_issues_total != meta_issues && (meta_status & 1) == 0)
      fail($sformatf("testbench: records give %0d band issues, meta %0d", record_issues_total, meta_issues));
    $display("case %s: %0d stream words, %0d of %0d PHY words matched, status %04h, irq %b, ready fell %0d times (at most %0d words after), cycle %0d",
             case_name, stream_next, phy_count - mismatches, phy_count, status, irq, ready_falls,
             most_words_after_fall, cycle);
    report_status_high();
  endtask

  function automatic void report_status_high();
    $display("case %s: status 13:8 checked in %0d cycles, %0d bands joined, at most %0d waiting, underrun rose %0d times, %0d clears dropped it, %0d met a new underrun",
             case_name, high_checked, joins_seen, most_waiting, underrun_rises, clear_drops, clear_collisions);
  endfunction

  // A case that the next case's reset cuts. Its stream words fill a few entries of the 512-entry edge bucket,
  // and a held stripe start waits only for the drain, which is immediate after reset, so every word must be
  // taken within TAKE_LIMIT cycles. The PHY words of all but the last of its bands are compared first.
  localparam longint TAKE_LIMIT = 200;

  task automatic cut_case();
    longint start;
    start = cycle;
    while (stream_next < stream_count && cycle - start < TAKE_LIMIT)
      @(negedge clk);
    if (stream_next < stream_count)
      fail($sformatf("stream stopped at word %0d of %0d for %0d cycles, with at most %0d entries for the edge bucket",
                     stream_next, stream_count, TAKE_LIMIT, 2 * stream_count));
    while (phy_index < phy_count - BAND_WORDS && cycle - last_progress < PROGRESS_LIMIT)
      @(negedge clk);
    if (phy_index < phy_count - BAND_WORDS)
      fail($sformatf("watchdog: %0d of %0d PHY words arrived, none for %0d cycles", phy_index, phy_count, PROGRESS_LIMIT));
    if (mismatches > 0)
      fail($sformatf("%0d PHY words wrong before the reset", mismatches));
    if (status[15] !== 1'b1)
      fail("busy low with the stripe open");
    $display("case %s cut by reset after %0d stream words and %0d of its %0d bands", case_name, stream_next,
             phy_index / BAND_WORDS, meta_cut);
  endtask

  // stop rule: stall the PHY drain so that ready falls at every word offset of a band

  // offset of the word at which ready would fall if the drain stopped now and words kept coming
  localparam longint FALL_FILL = FIFO_DEPTH - SPACE_LOW - 1;

  function automatic int next_fall_offset();
    return int'((words_taken - words_base + FALL_FILL - longint'(fifo_words)) % BAND_WORDS_LONG);
  endfunction

  task automatic ready_sweep();
    bit covered [BAND_WORDS];
    int count;
    int target;
    int offset;
    int falls;
    string line;
    longint wait_start;
    for (int i = 0; i < BAND_WORDS; i++)
      covered[i] = 1'b0;
    count = 0;
    target = 0;
    while (count < BAND_WORDS && phy_index < phy_count - 2 * BAND_WORDS && cycle - last_progress < PROGRESS_LIMIT) begin
      @(negedge clk);
      if (next_fall_offset() != target)
        continue;
      falls = ready_falls;
      stall = 1'b1;
      wait_start = cycle;
      while (ready_falls == falls && cycle - wait_start < 100)
        @(negedge clk);
      if (ready_falls != falls) begin
        offset = int'((words_at_last_fall - words_base - 1) % BAND_WORDS_LONG);
        if (!covered[offset]) begin
          covered[offset] = 1'b1;
          count++;
        end
      end
      repeat (12) @(negedge clk);
      stall = 1'b0;
      repeat (20) @(negedge clk);
      target = (next_fall_offset() + 2) % BAND_WORDS;
      while (covered[target] && count < BAND_WORDS)
        target = (target + 1) % BAND_WORDS;
    end
    $display("ready fell at %0d of %0d offsets within a band, at most %0d words after a fall", count, BAND_WORDS,
             most_words_after_fall);
    line = "words after each fall of ready:";
    for (int words = 0; words <= 6; words++) begin
      falls = 0;
      foreach (after_fall_counts[i])
        if (after_fall_counts[i] == words || (words == 6 && after_fall_counts[i] > 6))
          falls++;
      line = {line, $sformatf(" %0d in %0d falls,", words, falls)};
    end
    $display("%s", line.substr(0, line.len() - 2));
    if (count < BAND_WORDS)
      fail($sformatf("ready fell at only %0d of %0d band offsets", count, BAND_WORDS));
  endtask

  // underrun: three status clears held back until chosen moments of the slow bands, the first while lock is
  // low in a gap, the second in a gap, where a new underrun keeps the bit, and the third while a band is
  // read, whose last read then meets a registered ready held low by a drain stall
  localparam longint PHASE_LIMIT = 3000;
  localparam int LOCK_LOW_CYCLES = 30;
  localparam int STALL_CYCLES = 24;
  localparam int CLEAR_LIMIT = 10;

  function automatic bit in_gap();
    return status[12:8] == 5'd0 && status[14] === 1'b1 && phy_index > 0 && stripe_ends.size() > 0
           && phy_index < stripe_ends[0] && cycle - last_taken_edge > 6;
  endfunction

  task automatic wait_underrun(bit level, longint limit, string message);
    longint start;
    start = cycle;
    while (status[13] !== level && cycle - start < limit)
      @(negedge clk);
    if (status[13] !== level)
      fail(message);
  endtask

  task automatic wait_gap(string message);
    longint start;
    start = cycle;
    while (!in_gap() && cycle - start < PHASE_LIMIT)
      @(negedge clk);
    if (!in_gap())
      fail(message);
  endtask

  // the clears' word indices, kept outside the task because Icarus cannot size a queue of an automatic scope
  int clears[$];

  task automatic underrun_run();
    longint start;
    longint last_read;
    clears.delete();
    for (int i = 0; i < stream_count; i++)
      if (stream_words[i][63:59] == 5'b10110 && stream_words[i][13])
        clears.push_back(i);
    if (clears.size() != 4) begin
      fail($sformatf("underrun case holds %0d status clears of underrun, not 4", clears.size()));
      return;
    end
    hold_at = clears[0];
    wait_underrun(1'b1, PHASE_LIMIT, "underrun never set by the slow bands");

    // lock low in a gap
    wait_gap("no gap for the lock phase");
    lock_level = 1'b0;
    start = cycle;
    while (status[14] !== 1'b0 && cycle - start < 10)
      @(negedge clk);
    @(negedge clk);
    hold_at = clears[1];
    wait_underrun(1'b0, CLEAR_LIMIT, "underrun not cleared in a gap with lock low");
    for (int i = 0; i < LOCK_LOW_CYCLES; i++) begin
      @(negedge clk);
      if (status[13] !== 1'b0)
        fail("underrun set with lock low");
    end
    lock_level = 1'b1;
    wait_underrun(1'b1, PHASE_LIMIT, "underrun not set again after lock rose");

    // clear in a gap
    wait_gap("no gap for the clear that meets a new underrun");
    hold_at = clears[2];
    for (int i = 0; i < CLEAR_LIMIT; i++) begin
      @(negedge clk);
      if (status[13] !== 1'b1)
        fail("underrun cleared in a gap, where a new underrun keeps it set");
    end

    // clear while a band is read, then ready low at its last read
    start = cycle;
    while (!(phy_index % BAND_WORDS >= 1 && phy_index % BAND_WORDS <= 8 && phy_index / BAND_WORDS <= 10
             && status[13] === 1'b1) && cycle - start < PHASE_LIMIT)
      @(negedge clk);
    hold_at = clears[3];
    last_read = band_first_edge - READ_LATENCY + BAND_WORDS_LONG - 1;
    wait_underrun(1'b0, CLEAR_LIMIT, "underrun not cleared while a band is read");

    // the drain stops so that the FIFO reaches the stop level at the edge of the band's last read
    while (longint'(fifo_words) + last_read - cycle > longint'(FIFO_DEPTH - SPACE_LOW) && cycle < last_read)
      @(negedge clk);
    stall = 1'b1;
    repeat (STALL_CYCLES) @(negedge clk);
    stall = 1'b0;
    wait_underrun(1'b1, PHASE_LIMIT, "underrun not set again after the drain stall");
    hold_at = STREAM_LIMIT;
  endtask

  // the reset clears the count, the stripe in flight and underrun, which the next case then checks
  task automatic underrun_cut();
    longint start;
    start = cycle;
    while (!(status[13] === 1'b1 && status[12:8] != 5'd0) && cycle - start < PHASE_LIMIT)
      @(negedge clk);
    if (status[13] !== 1'b1 || status[12:8] == 5'd0)
      fail("no cycle with underrun set and a band waiting before the reset");
    repeat ($urandom_range(0, 3)) @(negedge clk);
    $display("case %s cut by reset with status %04h", case_name, status);
  endtask

  task automatic report_underrun();
    $display("underrun: rose %0d times, %0d gap cycles with lock low and %0d with registered ready low while clear, %0d clears dropped it, %0d met a new underrun",
             underrun_rises, lock_blocked, ready_blocked, clear_drops, clear_collisions);
    if (underrun_rises < 3 || lock_blocked == 0 || ready_blocked == 0 || clear_drops < 3 || clear_collisions == 0)
      fail("underrun run did not reach every rule");
  endtask

  // lock loss in mid-band: reads stop, words already read still leave
  task automatic lock_drops(int drops);
    longint taken_at_fall;
    int low_cycles;
    for (int k = 0; k < drops; k++) begin
      while ((phy_index < (k + 1) * phy_count / (drops + 2) || phy_index % BAND_WORDS < 20)
             && cycle - last_progress < PROGRESS_LIMIT)
        @(negedge clk);
      #($urandom_range(1, 9));
      lock_level = 1'b0;
      taken_at_fall = words_taken;
      low_cycles = $urandom_range(40, 300);
      repeat (6) @(negedge clk);
      if (status[14] !== 1'b0)
        fail("status lock still high 6 cycles after lock fell");
      if (status[6] !== 1'b1)
        fail("lock_lost not set 6 cycles after lock fell");
      repeat (low_cycles - 6) @(negedge clk);
      if (words_taken - taken_at_fall > 7)
        fail($sformatf("%0d words reached the PHY while lock was low (at most 2 in the synchronizer and 5 read)",
                       words_taken - taken_at_fall));
      $display("lock low for %0d cycles from PHY word %0d: %0d words followed", low_cycles, taken_at_fall - words_base,
               words_taken - taken_at_fall);
      #($urandom_range(1, 9));
      lock_level = 1'b1;
      repeat (6) @(negedge clk);
      if (status[14] !== 1'b1)
        fail("status lock still low 6 cycles after lock rose");
    end
  endtask

  // one word at a time with no stripe, IDLE_GAP cycles apart
  task automatic idle_run();
    longint start;
    for (int next = 2; next <= stream_count; next++) begin
      repeat (IDLE_GAP) @(negedge clk);
      hold_at = next;
      start = cycle;
      while (stream_next < next && cycle - start < TAKE_LIMIT)
        @(negedge clk);
      if (stream_next < next)
        fail($sformatf("idle: word %0d not taken in %0d cycles", next - 1, TAKE_LIMIT));
    end
    repeat (IDLE_GAP) @(negedge clk);
    hold_at = STREAM_LIMIT;
    $display("idle: busy checked in %0d cycles, high in %0d after %0d dose or threshold packets", busy_checked,
             busy_high, config_packets);
    if (config_packets == 0 || busy_checked < longint'(IDLE_GAP * stream_count))
      fail("idle: no dose or threshold packet, or too few cycles checked");
  endtask

  // random drain stalls
  bit random_stalls = 1'b0;

  always @(negedge clk) begin
    if (random_stalls && $urandom_range(99) < 3)
      stall = ~stall;
  end

  // workload figure
  //
  // The issue rate is taken at the PHY. A band reaches the PHY a fixed time after its band end as long as
  // the feeder is idle when the band's rows are in the row buffer, which holds when every band of the
  // section has more than 80 edge issues: the band end then comes more than 80 cycles after the previous
  // one, and the PHY, draining a word every cycle, has taken the previous band's 80 words by then. The time
  // between the first words of the section's first and last bands is then the time that the table took to
  // issue the bands after the first, band ends and switch bubbles included, and the case gives their edge
  // issues band by band. That premise is checked below: every band of the section must arrive in 80
  // consecutive cycles and more than 80 cycles after the band before it, otherwise the PHY set the pace.
  // The stream port is not used, because records enter the bucket hundreds of entries before they are
  // issued and the port also stalls for marker writes.
  task automatic report_workload();
    longint issues;
    real cycles;
    real span;
    real gap;
    if (section_first < 0 || section_last <= section_first) begin
      fail("workload case has no busy section");
      return;
    end
    issues = 0;
    for (int band = section_first + 1; band <= section_last; band++)
      issues += longint'(band_counts[band][31:16]);
    for (int band = section_first; band <= section_last; band++) begin
      span = (band_last_time[band] - band_first_time[band]) / period_ns;
      if (span > real'(BAND_WORDS) - 0.5)
        fail($sformatf("workload: band %0d took %0.0f cycles to reach the PHY, not 80", band, span + 1.0));
      if (band > section_first) begin
        gap = (band_first_time[band] - band_first_time[band - 1]) / period_ns;
        if (gap < real'(BAND_WORDS) + 0.5)
          fail($sformatf("workload: band %0d followed band %0d after %0.0f cycles, so the PHY set the pace",
                         band, band - 1, gap));
      end
    end
    cycles = (band_first_time[section_last] - band_first_time[section_first]) / period_ns;
    if (issues + longint'(band_counts[section_first][31:16]) != longint'(section_issues))
      fail("workload: the band list and meta disagree on the section's issues");
    $display("workload: bands %0d to %0d hold %0d edge issues, issued in %0.0f cycles", section_first + 1,
             section_last, issues, cycles);
    $display("FIGURE issue_rate_pct %0.1f", 100.0 * real'(issues) / cycles);
  endtask

  // idle cycles at each band switch between bands of more than 80 edge issues
  //
  // A band of P passes takes P + 1 commands and at most two idle cycles. The gap between the first PHY
  // words of two such bands can only be shorter than the gap between their band ends, because a band
  // that the feeder delays is followed by one that it delays less, so a gap above P + 3 is a fault.
  task automatic check_band_switches();
    int checked;
    int most_idle;
    real idle;
    checked = 0;
    most_idle = 0;
    for (int band = 1; band < band_total; band++) begin
      if (band_counts[band - 1][31:16] <= 16'd80 || band_counts[band][31:16] <= 16'd80)
        continue;
      idle = (band_first_time[band] - band_first_time[band - 1]) / period_ns - real'(band_counts[band][15:0]) - 1.0;
      checked++;
      if (int'(idle) > most_idle)
        most_idle = int'(idle);
      if (idle > 2.5)
        fail($sformatf("band %0d: %0.0f idle cycles at the switch from band %0d, at most 2", band, idle, band - 1));
    end
    $display("band switches between busy bands: %0d checked, at most %0d idle cycles", checked, most_idle);
    if (checked == 0)
      fail("no band switch between bands of more than 80 edge issues");
  endtask

  // runs
  initial begin
    string names[$];
    int cut;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("report=%d", report_limit));
    void'($urandom(seed));

    case (test_name)
      "random": names = '{"random", "random"};
      "packets": names = '{"idle", "packets"};
      "bands": names = '{"bands", "full"};
      "wide": names = '{"wide"};
      "marker": names = '{"far", "marker"};
      "ready": names = '{"bands"};
      "vertical": names = '{"vertical", "survivors"};
      "overflow": names = '{"overflow", "saturation", "bucket"};
      "lock": names = '{"random"};
      "reset": names = '{"random", "survivors", "vertical", "wide", "saturation"};
      "survivors": names = '{"survivors"};
      "workload": names = '{"workload"};
      "underrun": names = '{"underrun", "underrun"};
      "bucket": names = '{"bucket"};
      "idle": names = '{"idle"};
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    begin
      string single;
      if ($value$plusargs("case=%s", single))
        names = '{single};
    end
    $display("test %s, seed %0d, clock %0.3f ns, cases from %s", test_name, seed, period_ns, case_folder);

    for (int i = 0; i < names.size(); i++) begin
      gap_percent = 0;
      drain_period = 1;
      stall = 1'b0;
      random_stalls = 1'b0;
      lock_level = 1'b1;
      first_hold = names[i] == "idle" ? 1 : STREAM_LIMIT;
      start_case(names[i], test_name == "reset" && i == 4);
      case (test_name)
        "random": begin
          if (i == 1) begin
            gap_percent = 30;
            drain_period = 2;
            random_stalls = 1'b1;
          end
          finish_case(0);
        end
        "bands": begin
          // the PHY stops until the row buffer is full and the stripe's last band waits for a slot
          if (i == 1) begin
            stall = 1'b1;
            repeat (FULL_STALL) @(negedge clk);
            $display("PHY stopped for %0d cycles: %0d words taken, ready fell %0d times", FULL_STALL,
                     words_taken - words_base, ready_falls);
            stall = 1'b0;
          end
          finish_case(0);
        end
        "ready": begin
          ready_sweep();
          drain_period = 1;
          finish_case(0);
        end
        "lock": begin
          lock_drops(3);
          finish_case(1 << 6);
        end
        "reset": begin
          if (i % 2 == 0 && i < 4) begin
            // cut in mid-traffic: the words that arrived so far must be a prefix of the case
            gap_percent = 20;
            if (i == 0) begin
              cut = $urandom_range(BAND_WORDS / 2, phy_count / 2);
              while (phy_index < cut && cycle - last_progress < PROGRESS_LIMIT)
                @(negedge clk);
            end else begin
              cut = $urandom_range(stream_count / 4, 3 * stream_count / 4);
              while (stream_next < cut && cycle - last_progress < PROGRESS_LIMIT)
                @(negedge clk);
            end
            repeat ($urandom_range(0, 60)) @(negedge clk);
            if (mismatches > 0)
              fail($sformatf("%0d PHY words wrong before the reset", mismatches));
            $display("case %s cut by reset after %0d stream words and %0d PHY words", case_name, stream_next, phy_index);
          end else begin
            finish_case(0);
          end
        end
        "workload": begin
          finish_case(0);
          report_workload();
          check_band_switches();
        end
        "underrun": begin
          if (i == 0) begin
            underrun_cut();
          end else begin
            underrun_run();
            finish_case(1 << 6);
            report_underrun();
          end
        end
        default: begin
          if (case_name == "idle")
            idle_run();
          if (meta_cut > 0)
            cut_case();
          else
            finish_case(0);
        end
      endcase
    end

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * real'(RUN_LIMIT));
    $display("BENCH FAIL watchdog: %0d cycles", RUN_LIMIT);
    $finish;
  end

endmodule
