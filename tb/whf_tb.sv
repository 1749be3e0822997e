// Self-checking top-level testbench of whf_top, driven by the case files in tests/cases/
`timescale 1ns/1ps

// A patched copy of the design reads its own cases
`ifndef WHF_CASES
`define WHF_CASES "tests/cases/"
`endif

module whf_tb;

  localparam int MAX_STEPS = 1 << 17;
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_REPORTS = 20;
  localparam int DRAIN_CYCLES = 32;
  localparam bit [5:0] FRAME_WIRE = 6'd63;
  localparam int LIMIT_RESET = 4095;
  localparam int LIMIT_SETTLE = 8;
  localparam int LIMIT_ALL_RECORDS = 2048;

  typedef int index_queue_t[$];

  // DUT ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic [319:0] sample_data = '0;
  logic fcmd_valid = 1'b0;
  logic [15:0] fcmd_data = '0;
  logic l1a_valid = 1'b0;
  logic [11:0] l1a_time = '0;
  logic ro_ready = 1'b0;
  wire seg_valid;
  wire [31:0] seg_data;
  wire ro_valid;
  wire [31:0] ro_data;
  wire [7:0] scan_out;

  whf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .sample_data(sample_data),
    .fcmd_valid(fcmd_valid),
    .fcmd_data(fcmd_data),
    .l1a_valid(l1a_valid),
    .l1a_time(l1a_time),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .ro_ready(ro_ready)
  );

  // Case data
  string test_name;
  real period_ns = 12.475;
  logic [367:0] stim [MAX_STEPS];
  logic [63:0] ro_expect [MAX_WORDS];
  logic [63:0] seg_expect [MAX_WORDS];
  int stim_count;
  int ro_count;
  int seg_count;
  longint total_cycles = 0;

  // Run state
  int errors = 0;
  longint bench_cycle = 0;
  longint release_cycle = -1;
  int release_delay = 2;
  longint spec_cycle = 0;
  bit finished = 1'b0;

  // Readout state
  int ro_next = 0;
  int ro_taken = 0;
  int ro_matched = 0;
  int records_expected = 0;
  int records_matched = 0;
  bit hold_pending = 1'b0;
  logic [31:0] hold_word;
  int hold_cycles = 0;
  bit event_open = 1'b0;
  int event_records = 0;
  logic [12:0] event_number;
  bit hits_dropped_seen = 1'b0;

  // Record limit state
  // An accept within LIMIT_SETTLE cycles of a write to 0x053 may take the old or the new
  // value, so every accept keeps both and a check passes with either.
  int limit_settled = LIMIT_RESET;
  int limit_pending [$];
  longint limit_pending_cycle [$];
  bit address_pending = 1'b0;
  logic [11:0] address_word;
  logic [12:0] accept_counter = '0;
  logic [12:0] accept_number [$];
  int accept_limit_old [$];
  int accept_limit_new [$];
  bit accept_ready [$];
  int event_limit_old = LIMIT_RESET;
  int event_limit_new = LIMIT_RESET;
  bit event_over_limit = 1'b0;
  int cut_events = 0;
  int cut_words_max = 0;
  int lost_with_limit = 0;
  int lost_without_limit = 0;

  // Segment state
  int slot_count = 0;
  bit slot_required [$];
  int slot_line [$];
  int slot_group [$];
  int group_slot [int];
  index_queue_t slots_of_word [bit [31:0]];
  logic [31:0] slot_words [int][$];
  int seen_count [bit [31:0]];
  logic [31:0] seen_word [$];
  longint seen_cycle [$];
  index_queue_t seen_of_word [bit [31:0]];
  longint latency_max = -1;

  // Reporting
  function automatic string where_now();
    if (release_cycle < 0)
      return $sformatf("bench cycle %0d", bench_cycle);
    return $sformatf("bench cycle %0d (cycle %0d)", bench_cycle, spec_cycle);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %s: %s", where_now(), text);
    else if (errors == MAX_REPORTS + 1)
      $display("ERROR further errors not shown");
  endfunction

  function automatic bit is_hex(byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  // Count the words of a case file and check that each line holds exactly one word of the
  // expected width, because $readmemh pads short words and would hide a misaligned field.
  function automatic int count_words(string path, int digits, int limit);
    int fd;
    int count;
    int line_number;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return -1;
    end
    count = 0;
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      int length;
      line_number++;
      length = line.len();
      while (length > 0 && (line[length-1] == "\n" || line[length-1] == "\r" || line[length-1] == " "))
        length--;
      if (length == 0)
        continue;
      if (length != digits) begin
        fail($sformatf("%s line %0d: %0d characters, expected %0d hex digits", path, line_number, length, digits));
        count = -1;
        break;
      end
      for (int i = 0; i < length; i++) begin
        if (!is_hex(line[i])) begin
          fail($sformatf("%s line %0d: not a hex word", path, line_number));
          count = -1;
          break;
        end
      end
      if (count < 0)
        break;
      count++;
    end
    $fclose(fd);
    if (count > limit) begin
      fail($sformatf("%s holds %0d words, the bench takes at most %0d", path, count, limit));
      count = -1;
    end
    return count;
  endfunction

  // Segment slots
  // Every tag 0 or tag 1 line is a slot of its own, and every alternative group is one
  // required slot that accepts any word of the group.
  function automatic void add_slot_word(int slot, logic [31:0] word);
    index_queue_t list;
    if (slots_of_word.exists(word))
      list = slots_of_word[word];
    foreach (list[i])
      if (list[i] == slot)
        return;
    slots_of_word[word].push_back(slot);
    slot_words[slot].push_back(word);
  endfunction

  function automatic void build_slots();
    for (int line = 0; line < seg_count; line++) begin
      logic [31:0] tag;
      logic [31:0] word;
      int slot;
      tag = seg_expect[line][63:32];
      word = seg_expect[line][31:0];
      if (tag == 0 || tag == 1) begin
        slot = slot_count++;
        slot_required.push_back(tag == 0);
        slot_line.push_back(line);
        slot_group.push_back(-1);
      end else if (tag >= 32'h100) begin
        int group;
        group = int'(tag - 32'h100);
        if (!group_slot.exists(group)) begin
          group_slot[group] = slot_count++;
          slot_required.push_back(1'b1);
          slot_line.push_back(line);
          slot_group.push_back(group);
        end
        slot = group_slot[group];
      end else begin
        fail($sformatf("segment line %0d: unknown tag %h", line + 1, tag));
        continue;
      end
      add_slot_word(slot, word);
    end
  endfunction

  function automatic string slot_text(int slot);
    if (slot_group[slot] >= 0)
      return $sformatf("group %0d (line %0d, %0d alternatives)", slot_group[slot], slot_line[slot] + 1,
                       slot_words[slot].size());
    return $sformatf("%08h (line %0d)", seg_expect[slot_line[slot]][31:0], slot_line[slot] + 1);
  endfunction

  // Bipartite matching of the observed segment words to the slots, by augmenting paths.
  // A matching that covers every observation and one that covers every required slot
  // together imply one that covers both (Mendelsohn-Dulmage), so the two searches below
  // decide the check exactly even when one word belongs to several slots.
  function automatic index_queue_t neighbors(bit from_slot, int node);
    index_queue_t list;
    if (!from_slot) begin
      if (slots_of_word.exists(seen_word[node]))
        list = slots_of_word[seen_word[node]];
    end else begin
      logic [31:0] words [$];
      words = slot_words[node];
      foreach (words[i]) begin
        index_queue_t seen;
        if (seen_of_word.exists(words[i]))
          seen = seen_of_word[words[i]];
        foreach (seen[j])
          list.push_back(seen[j]);
      end
    end
    return list;
  endfunction

  // Returns the first left node that needs a match and got none (or -1), and the number
  // of such nodes in unmatched.
  function automatic int match_side(bit from_slot, output int unmatched);
    int first;
    int left_count;
    int right_count;
    int left_match [];
    int right_match [];
    int right_from [];
    int right_stamp [];
    left_count = from_slot ? slot_count : seen_word.size();
    right_count = from_slot ? seen_word.size() : slot_count;
    left_match = new[left_count];
    right_match = new[right_count];
    right_from = new[right_count];
    right_stamp = new[right_count];
    foreach (left_match[i]) left_match[i] = -1;
    foreach (right_match[i]) right_match[i] = -1;
    foreach (right_stamp[i]) right_stamp[i] = -1;
    first = -1;
    unmatched = 0;
    for (int start = 0; start < left_count; start++) begin
      int frontier [$];
      int found;
      if (from_slot && !slot_required[start])
        continue;
      found = -1;
      frontier.push_back(start);
      while (frontier.size() > 0 && found < 0) begin
        int node;
        index_queue_t list;
        node = frontier.pop_front();
        list = neighbors(from_slot, node);
        foreach (list[i]) begin
          int right;
          right = list[i];
          if (right_stamp[right] == start)
            continue;
          right_stamp[right] = start;
          right_from[right] = node;
          if (right_match[right] < 0) begin
            found = right;
            break;
          end
          frontier.push_back(right_match[right]);
        end
      end
      if (found < 0) begin
        if (first < 0)
          first = start;
        unmatched++;
        continue;
      end
      while (found >= 0) begin
        int node;
        int previous;
        node = right_from[found];
        previous = left_match[node];
        left_match[node] = found;
        right_match[found] = node;
        found = previous;
      end
    end
    return first;
  endfunction

  // Segment output
  function automatic void take_segment(logic [31:0] word);
    int count;
    seen_word.push_back(word);
    seen_cycle.push_back(spec_cycle);
    seen_of_word[word].push_back(seen_word.size() - 1);
    count = seen_count.exists(word) ? seen_count[word] + 1 : 1;
    seen_count[word] = count;
    if (!slots_of_word.exists(word))
      fail($sformatf("unexpected segment word %08h", word));
    else if (count > slots_of_word[word].size())
      fail($sformatf("segment word %08h seen %0d times, expected at most %0d", word, count,
                     slots_of_word[word].size()));
    begin
      longint latency;
      latency = (spec_cycle - longint'(word[25:14])) % 4096;
      if (latency < 0)
        latency += 4096;
      if (latency > latency_max)
        latency_max = latency;
    end
  endfunction

  // Readout output
  function automatic bit is_record(logic [31:0] word);
    return word[30:25] != FRAME_WIRE;
  endfunction

  function automatic bit word_matches(logic [31:0] word, int line);
    return (word & ro_expect[line][63:32]) == (ro_expect[line][31:0] & ro_expect[line][63:32]);
  endfunction

  function automatic void count_match(int line);
    ro_matched++;
    if (is_record(ro_expect[line][31:0]))
      records_matched++;
  endfunction

  // Record limit
  function automatic int larger(int first, int second);
    return first > second ? first : second;
  endfunction

  function automatic void pop_accept();
    void'(accept_number.pop_front());
    void'(accept_limit_old.pop_front());
    void'(accept_limit_new.pop_front());
    void'(accept_ready.pop_front());
  endfunction

  // An accept whose event never comes out is counted only when ro_ready was high at the
  // accept, so that a loss caused by a stalled readout port does not count against the limit.
  function automatic void drop_first_accept();
    if (accept_ready[0]) begin
      if (larger(accept_limit_old[0], accept_limit_new[0]) <= LIMIT_ALL_RECORDS)
        lost_with_limit++;
      else if (accept_limit_old[0] > LIMIT_ALL_RECORDS && accept_limit_new[0] > LIMIT_ALL_RECORDS)
        lost_without_limit++;
    end
    pop_accept();
  endfunction

  // A reset clears the accepts still waiting, and they count as lost like the others
  function automatic void clear_accepts();
    while (accept_number.size() > 0)
      drop_first_accept();
    limit_settled = LIMIT_RESET;
    limit_pending.delete();
    limit_pending_cycle.delete();
    address_pending = 1'b0;
    accept_counter = '0;
  endfunction

  // Configuration packets, event-counter resets and accepts as the design takes them
  function automatic void track_inputs();
    if (!rst_n || release_cycle < 0) begin
      clear_accepts();
      return;
    end
    if (spec_cycle < 0)
      return;

    while (limit_pending.size() > 0 && spec_cycle - limit_pending_cycle[0] > LIMIT_SETTLE) begin
      limit_settled = limit_pending.pop_front();
      void'(limit_pending_cycle.pop_front());
    end

    if (fcmd_valid) begin
      if (fcmd_data[15:12] == 4'd4 && address_pending && address_word == 12'h053) begin
        limit_pending.push_back(int'(fcmd_data[11:0]));
        limit_pending_cycle.push_back(spec_cycle);
      end
      if (fcmd_data[15:12] == 4'd2)
        accept_counter = '0;
      address_pending = fcmd_data[15:12] == 4'd3;
      address_word = fcmd_data[11:0];
    end else begin
      address_pending = 1'b0;
    end

    if (l1a_valid) begin
      accept_number.push_back(accept_counter);
      accept_limit_old.push_back(limit_settled);
      accept_limit_new.push_back(limit_pending.size() > 0 ? limit_pending[$] : limit_settled);
      accept_ready.push_back(ro_ready);
      accept_counter++;
    end
  endfunction

  // Events leave in the order of their accepts, so the accepts before the one that a header
  // names were lost.
  function automatic void open_event(logic [31:0] word);
    event_limit_old = LIMIT_RESET;
    event_limit_new = LIMIT_RESET;
    event_over_limit = 1'b0;
    while (accept_number.size() > 0 && accept_number[0] != word[12:0])
      drop_first_accept();
    if (accept_number.size() == 0) begin
      fail($sformatf("header %08h names no accept", word));
      return;
    end
    event_limit_old = accept_limit_old[0];
    event_limit_new = accept_limit_new[0];
    pop_accept();
  endfunction

  function automatic void check_limit(logic [31:0] word);
    bit reached_old;
    bit reached_new;
    reached_old = event_records == event_limit_old;
    reached_new = event_records == event_limit_new;
    if (word[6] && !reached_old && !reached_new)
      fail($sformatf("trailer %08h of event %0d says cut after %0d records, its limit is %0d", word,
                     event_number, event_records, event_limit_new));
    else if (!word[6] && reached_old && reached_new)
      fail($sformatf("trailer %08h of event %0d is not cut, but its %0d records reach its limit", word,
                     event_number, event_records));
    if (word[6]) begin
      cut_events++;
      cut_words_max = larger(cut_words_max, event_records + 2);
    end
  endfunction

  function automatic void check_framing(logic [31:0] word);
    if (word[30:25] == FRAME_WIRE && !word[31]) begin
      if (event_open)
        fail($sformatf("header %08h before the trailer of event %0d", word, event_number));
      event_open = 1'b1;
      event_records = 0;
      event_number = word[12:0];
      open_event(word);
    end else if (word[30:25] == FRAME_WIRE) begin
      if (word[12])
        hits_dropped_seen = 1'b1;
      if (!event_open)
        fail($sformatf("trailer %08h without a header", word));
      else if (word[24:13] != 12'(event_records))
        fail($sformatf("trailer %08h counts %0d records, %0d were sent", word, word[24:13], event_records));
      else if (word[5:0] != event_number[5:0])
        fail($sformatf("trailer %08h carries event %0d, header had %0d", word, word[5:0], event_number));
      if (event_open)
        check_limit(word);
      event_open = 1'b0;
    end else begin
      if (word[30:25] > 6'd31)
        fail($sformatf("record %08h has wire %0d", word, word[30:25]));
      if (!event_open)
        fail($sformatf("record %08h outside an event", word));
      event_records++;
      if (event_open && !event_over_limit && event_records > larger(event_limit_old, event_limit_new)) begin
        fail($sformatf("event %0d sends record %0d, its limit is %0d", event_number, event_records,
                       larger(event_limit_old, event_limit_new)));
        event_over_limit = 1'b1;
      end
    end
  endfunction

  // After a mismatch the comparison resynchronizes, so that one lost, repeated or wrong word
  // does not count every later word as wrong. A repeat of the previous word is skipped, a
  // word found a little further on skips the lines before it, and any other word takes the
  // place of the expected one.
  function automatic void take_readout(logic [31:0] word);
    ro_taken++;
    check_framing(word);
    if (ro_next >= ro_count) begin
      fail($sformatf("readout word %0d (%08h) is beyond the %0d expected", ro_taken, word, ro_count));
      return;
    end
    if (word_matches(word, ro_next)) begin
      count_match(ro_next);
      ro_next++;
      return;
    end
    fail($sformatf("readout word %0d is %08h, expected %08h under mask %08h (line %0d)", ro_taken, word,
                   ro_expect[ro_next][31:0], ro_expect[ro_next][63:32], ro_next + 1));
    if (ro_next > 0 && word_matches(word, ro_next - 1))
      return;
    for (int line = ro_next + 1; line < ro_count && line <= ro_next + 64; line++) begin
      if (word_matches(word, line)) begin
        count_match(line);
        ro_next = line + 1;
        return;
      end
    end
    ro_next++;
  endfunction

  // Port checks, once per cycle at three quarters of the period
  function automatic void observe();
    bit quiet;
    if (bench_cycle < 1)
      return;
    quiet = !rst_n || release_cycle < 0 || spec_cycle <= 0;

    if (rst_n && ($isunknown(seg_valid) || $isunknown(ro_valid)))
      fail($sformatf("seg_valid %b, ro_valid %b", seg_valid, ro_valid));
    if (quiet) begin
      if (seg_valid !== 1'b0)
        fail("seg_valid high in reset or before cycle 1");
      if (ro_valid !== 1'b0)
        fail("ro_valid high in reset or before cycle 1");
      hold_pending = 1'b0;
      event_open = 1'b0;
      return;
    end

    if (seg_valid === 1'b1) begin
      if ($isunknown(seg_data))
        fail($sformatf("seg_data %h unknown with seg_valid", seg_data));
      else
        take_segment(seg_data);
    end

    if (hold_pending) begin
      hold_cycles++;
      if (ro_valid !== 1'b1)
        fail($sformatf("ro_valid fell while word %08h was not taken", hold_word));
      else if (ro_data !== hold_word)
        fail($sformatf("ro_data changed from %08h to %08h while not taken", hold_word, ro_data));
    end
    if (ro_valid === 1'b1 && $isunknown(ro_data))
      fail($sformatf("ro_data %h unknown with ro_valid", ro_data));
    else if (ro_valid === 1'b1 && ro_ready)
      take_readout(ro_data);
    hold_pending = ro_valid === 1'b1 && !ro_ready;
    hold_word = ro_data;
  endfunction

  // Stimulus
  function automatic void apply(logic [367:0] step);
    sample_data = step[319:0];
    fcmd_data = step[335:320];
    fcmd_valid = step[336];
    l1a_time = step[348:337];
    l1a_valid = step[349];
    ro_ready = step[350];
    test_mode = step[367];
    // test_mode bypasses both reset synchronizers, so cycle 0 follows the release at once
    if (step[351] && !rst_n) begin
      release_cycle = bench_cycle;
      release_delay = step[367] ? 0 : 2;
    end
    rst_n = step[351];
  endfunction

  task automatic run_cycle(logic [367:0] step);
    @(posedge clk);
    bench_cycle++;
    #(period_ns / 8.0);
    apply(step);
    spec_cycle = bench_cycle - release_cycle - release_delay;
    track_inputs();
    #(period_ns * 5.0 / 8.0);
    observe();
  endtask

  // End of run
  function automatic void final_checks();
    int left;
    int unmatched;
    if (ro_valid === 1'b1)
      fail($sformatf("word %08h still on ro_data at the end", ro_data));
    if (ro_next < ro_count)
      fail($sformatf("%0d of %0d expected readout words never came, next is %08h (line %0d)",
                     ro_count - ro_next, ro_count, ro_expect[ro_next][31:0], ro_next + 1));
    while (accept_number.size() > 0)
      drop_first_accept();

    left = match_side(1'b0, unmatched);
    if (left >= 0)
      fail($sformatf("%0d segment words more than expected, the first is %08h in cycle %0d", unmatched,
                     seen_word[left], seen_cycle[left]));
    left = match_side(1'b1, unmatched);
    if (left >= 0)
      fail($sformatf("%0d expected segment words missing, the first is %s", unmatched, slot_text(left)));
  endfunction

  // The throughput figure is 32 only when the workload was read out exactly and no trailer
  // reported dropped hits. Otherwise it is the share of expected records that arrived, held
  // below 32 so that an extra word or a drop never rounds up to the goal.
  function automatic void print_figures();
    if (test_name == "workload") begin
      int figure;
      if (ro_matched == ro_count && ro_taken == ro_count && !hits_dropped_seen) begin
        figure = 32;
      end else begin
        figure = records_expected == 0 ? 0 : int'((longint'(records_matched) * 32) / longint'(records_expected));
        if (figure > 31)
          figure = 31;
      end
      $display("FIGURE samples_per_cycle %0d", figure);
    end
    if (test_name == "limit") begin
      if (cut_events == 0)
        fail("no event was cut, so the record limit was not checked");
      $display("FIGURE limit_accepts_lost %0d", lost_with_limit);
      $display("FIGURE nolimit_accepts_lost %0d", lost_without_limit);
      $display("FIGURE limit_event_words %0d", cut_words_max);
      $display("FIGURE limit_cut_events %0d", cut_events);
    end
    if (test_name == "nocontention") begin
      if (latency_max < 0)
        fail("no segment word seen, so there is no segment latency");
      else
        $display("FIGURE segment_latency %0d", latency_max);
    end
    $display("FIGURE cycles %0d", bench_cycle);
  endfunction

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    wait (total_cycles > 0);
    #((real'(total_cycles) + 1000.0) * period_ns);
    if (!finished) begin
      $display("ERROR watchdog: the run did not end after %0d cycles", total_cycles + 1000);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Main sequence
  initial begin
    bit loaded;
    loaded = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      loaded = 1'b0;
    end else begin
      stim_count = count_words({`WHF_CASES, test_name, ".stim"}, 92, MAX_STEPS);
      ro_count = count_words({`WHF_CASES, test_name, ".ro"}, 16, MAX_WORDS);
      seg_count = count_words({`WHF_CASES, test_name, ".seg"}, 16, MAX_WORDS);
      if (stim_count <= 0 || ro_count < 0 || seg_count < 0)
        loaded = 1'b0;
    end

    if (loaded) begin
      $readmemh({`WHF_CASES, test_name, ".stim"}, stim, 0, stim_count - 1);
      if (ro_count > 0)
        $readmemh({`WHF_CASES, test_name, ".ro"}, ro_expect, 0, ro_count - 1);
      if (seg_count > 0)
        $readmemh({`WHF_CASES, test_name, ".seg"}, seg_expect, 0, seg_count - 1);
      build_slots();
      for (int line = 0; line < ro_count; line++)
        if (is_record(ro_expect[line][31:0]))
          records_expected++;
      total_cycles = longint'(DRAIN_CYCLES);
      for (int step = 0; step < stim_count; step++)
        total_cycles += longint'(stim[step][366:352]) + 1;
      $display("whf_tb: test %s, %0d steps, %0d cycles, %0d readout words, %0d segment slots, period %0.3f ns",
               test_name, stim_count, total_cycles, ro_count, slot_count, period_ns);

      // rst_n falls in bench cycle 0 instead of starting low, so that the asynchronous reset
      // sees an edge and clears a random start state before the first clock edge.
      #(period_ns / 8.0);
      test_mode = stim[0][367];
      rst_n = 1'b0;

      for (int step = 0; step < stim_count; step++)
        for (int count = 0; count <= int'(stim[step][366:352]); count++)
          run_cycle(stim[step]);
      for (int count = 0; count < DRAIN_CYCLES; count++)
        run_cycle(stim[stim_count - 1]);

      final_checks();
      $display("whf_tb: %0d of %0d readout words matched (%0d of %0d records), %0d held for ro_ready, %0d segment words seen",
               ro_matched, ro_count, records_matched, records_expected, hold_cycles, seen_word.size());
      print_figures();
    end

    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("whf_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
