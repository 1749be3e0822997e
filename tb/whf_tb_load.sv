// Self-checking testbench of whf_top: steady hit load, one long readout stall, recovery
`timescale 1ns/1ps

module whf_tb_load #(
  parameter int WIRES = 8,
  parameter int STALL_LENGTH = (WIRES == 8) ? 9500 : 8000,
  parameter int RUN_AFTER_STALL = 50000
);

  localparam int WIRE_COUNT = 4 * WIRES;
  localparam real PERIOD_NS = 12.475;
  localparam int MAX_REPORTS = 20;
  localparam bit [5:0] FRAME_WIRE = 6'd63;

  // Schedule in cycles of the interface specification
  localparam int RESET_CYCLES = 20;
  localparam int BASELINE = 100;
  localparam int PULSE = 300;
  localparam int OFFSET = 100;
  localparam int WIDTH = 100;
  localparam int FIRST_HIT = 82;
  localparam int HIT_PERIOD = 128;
  localparam int PHASE_STEP = 37;
  localparam int FIRST_ACCEPT = 682;
  localparam int ACCEPT_PERIOD = 600;
  localparam int STALL_START = 6082;
  localparam int STALL_END = STALL_START + STALL_LENGTH;
  localparam int ACCEPT_END = STALL_END + RUN_AFTER_STALL;

  // Drain
  // After the last accept the run goes on until no event is open and no word has come
  // for QUIET_CYCLES, so that every accept still queued is read and the lost ones are
  // exactly those never seen.
  localparam int DRAIN_START = ACCEPT_END + 1000;
  localparam int DRAIN_LIMIT = 30000;
  localparam int QUIET_CYCLES = 500;

  // Checked events
  // Every event accepted from RECOVERY_CYCLES after ro_ready rises must be read in full.
  // So must the events before the stall that are done well before it starts, which shows
  // that the expected windows are right on a stretch where nothing is under pressure.
  localparam int RECOVERY_CYCLES = 8000;
  localparam int RECOVERY_START = STALL_END + RECOVERY_CYCLES;
  localparam int CALM_MARGIN = 1000;

  // DUT ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [10*WIRE_COUNT-1:0] sample_data;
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

  // A netlist of the layout (WHF_NETLIST) is built at WIRES = 8 and has no
  // parameter
`ifdef WHF_NETLIST
  whf_top dut (
`else
  whf_top #(
    .WIRES(WIRES)
  ) dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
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

  // Run state
  int errors = 0;
  int accepts = 0;
  int segments = 0;
  longint bench_cycle = 0;
  longint cycle = -RESET_CYCLES - 2;
  bit hold_pending = 1'b0;
  logic [31:0] hold_word;
  int hold_cycles = 0;
  int open_events = 0;
  longint last_word = 0;
  logic [31:0] ro_words [$];
  longint ro_cycles [$];

  // Events as read out, by position
  int event_numbers [$];
  longint event_header_cycles [$];
  longint event_trailer_cycles [$];
  logic [31:0] event_trailers [$];
  int event_first_word [$];

  // Checked events that fail
  int unread_events = 0;
  int flagged_events = 0;
  int wrong_events = 0;

  // Reporting
  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR WIRES %0d: %s", WIRES, text);
    else if (errors == MAX_REPORTS + 1)
      $display("ERROR further errors not shown");
  endfunction

  // Stimulus pattern
  // Neighbor wires are 37 cycles apart (91 the other way round), far outside the segment
  // window of 4, and the wires of one bank 8 cycles or more.
  function automatic int first_hit(int w);
    return FIRST_HIT + (PHASE_STEP * w) % HIT_PERIOD;
  endfunction

  function automatic bit hit_at(int w, longint at);
    return at >= first_hit(w) && (at - first_hit(w)) % HIT_PERIOD == 0;
  endfunction

  function automatic longint accept_cycle(int number);
    return FIRST_ACCEPT + longint'(ACCEPT_PERIOD) * number;
  endfunction

  function automatic bit accept_at(longint at);
    return at >= FIRST_ACCEPT && at < ACCEPT_END && (at - FIRST_ACCEPT) % ACCEPT_PERIOD == 0;
  endfunction

  // Expected words
  // A hit's time is the cycle of its leading-edge sample, the one sample of the pulse.
  // Both marks stay 0, so a record carries that cycle's low 12 bits.
  function automatic logic [31:0] record_word(int w, longint at);
    return {1'b0, 6'(w), 12'(at), 13'(PULSE)};
  endfunction

  // Rings in order, each newest first, over the window [T - offset, T - offset + width)
  function automatic void window_records(longint accepted, ref logic [31:0] words [$]);
    longint start;
    longint stop;
    longint at;
    start = accepted - OFFSET;
    stop = start + WIDTH;
    words.delete();
    for (int w = 0; w < WIRE_COUNT; w++) begin
      if (stop - 1 < first_hit(w))
        continue;
      at = first_hit(w) + (stop - 1 - first_hit(w)) / HIT_PERIOD * HIT_PERIOD;
      for (; at >= start && at >= first_hit(w); at -= HIT_PERIOD)
        words.push_back(record_word(w, at));
    end
  endfunction

  // Stimulus
  function automatic void drive();
    rst_n = cycle >= -2;

    for (int w = 0; w < WIRE_COUNT; w++)
      sample_data[10*w +: 10] = 10'(hit_at(w, cycle) ? BASELINE + PULSE : BASELINE);

    fcmd_valid = 1'b1;
    case (cycle)
      10: fcmd_data = {4'd3, 12'h051};
      11: fcmd_data = {4'd4, 12'(OFFSET)};
      12: fcmd_data = {4'd3, 12'h052};
      13: fcmd_data = {4'd4, 12'(WIDTH)};
      default: begin
        fcmd_valid = 1'b0;
        fcmd_data = '0;
      end
    endcase

    l1a_valid = accept_at(cycle);
    l1a_time = 12'(cycle);
    if (l1a_valid)
      accepts++;

    ro_ready = cycle >= 0 && !(cycle >= STALL_START && cycle < STALL_END);
  endfunction

  // Port checks
  function automatic void observe();
    if (cycle <= 0) begin
      if (seg_valid !== 1'b0)
        fail($sformatf("seg_valid is %b in reset or before cycle 1", seg_valid));
      if (ro_valid !== 1'b0)
        fail($sformatf("ro_valid is %b in reset or before cycle 1", ro_valid));
      return;
    end

    if ($isunknown(seg_valid) || $isunknown(ro_valid))
      fail($sformatf("cycle %0d: seg_valid %b, ro_valid %b", cycle, seg_valid, ro_valid));

    // No neighbor is close enough for a segment
    if (seg_valid === 1'b1) begin
      segments++;
      fail($sformatf("cycle %0d: segment word %08h", cycle, seg_data));
    end

    // A word not taken stays on ro_data with ro_valid high
    if (hold_pending) begin
      hold_cycles++;
      if (ro_valid !== 1'b1)
        fail($sformatf("cycle %0d: ro_valid fell while word %08h was not taken", cycle, hold_word));
      else if (ro_data !== hold_word)
        fail($sformatf("cycle %0d: ro_data changed from %08h to %08h while not taken", cycle, hold_word, ro_data));
    end
    if (ro_valid === 1'b1 && $isunknown(ro_data))
      fail($sformatf("cycle %0d: ro_data %h unknown with ro_valid", cycle, ro_data));
    else if (ro_valid === 1'b1 && ro_ready) begin
      ro_words.push_back(ro_data);
      ro_cycles.push_back(cycle);
      last_word = cycle;
      if (ro_data[30:25] == FRAME_WIRE)
        open_events = ro_data[31] ? 0 : 1;
    end
    hold_pending = ro_valid === 1'b1 && !ro_ready;
    hold_word = ro_data;
  endfunction

  // Inputs change an eighth of a period after the edge, outputs are read at three quarters
  task automatic run_cycle();
    @(posedge clk);
    bench_cycle++;
    cycle = bench_cycle - RESET_CYCLES - 2;
    #(PERIOD_NS / 8.0);
    drive();
    #(PERIOD_NS * 5.0 / 8.0);
    observe();
  endtask

  // Framing
  // Every event is a header, records and a trailer whose count and number match the
  // header. Event numbers rise, and a header carries its accept's T.
  function automatic void split_events();
    int open;
    int records;
    int previous;
    open = -1;
    records = 0;
    previous = -1;

    foreach (ro_words[i]) begin
      logic [31:0] word;
      bit frame;
      word = ro_words[i];
      frame = word[30:25] == FRAME_WIRE;

      if (frame && !word[31]) begin
        int number;
        number = int'(word[12:0]);
        if (open >= 0) begin
          fail($sformatf("cycle %0d: header %08h inside event %0d", ro_cycles[i], word, open));
          void'(event_numbers.pop_back());
          void'(event_header_cycles.pop_back());
          void'(event_first_word.pop_back());
        end
        if (number <= previous)
          fail($sformatf("cycle %0d: header %08h of event %0d follows event %0d", ro_cycles[i], word, number, previous));
        if (number >= accepts)
          fail($sformatf("cycle %0d: header %08h of event %0d, only %0d accepts sent", ro_cycles[i], word, number, accepts));
        else if (word[24:13] != 12'(accept_cycle(number)))
          fail($sformatf("cycle %0d: header %08h of event %0d carries T %0d, expected %0d",
                         ro_cycles[i], word, number, word[24:13], 12'(accept_cycle(number))));
        open = number;
        previous = number;
        records = 0;
        event_numbers.push_back(number);
        event_header_cycles.push_back(ro_cycles[i]);
        event_first_word.push_back(i + 1);
      end else if (frame) begin
        if (open < 0) begin
          fail($sformatf("cycle %0d: trailer %08h outside an event", ro_cycles[i], word));
          continue;
        end
        if (word[5:0] != 6'(open))
          fail($sformatf("cycle %0d: trailer %08h carries number %0d, header %0d", ro_cycles[i], word, word[5:0], open));
        if (int'(word[24:13]) != records)
          fail($sformatf("cycle %0d: trailer %08h of event %0d counts %0d records, %0d sent",
                         ro_cycles[i], word, open, word[24:13], records));
        event_trailers.push_back(word);
        event_trailer_cycles.push_back(ro_cycles[i]);
        open = -1;
      end else begin
        if (open < 0)
          fail($sformatf("cycle %0d: record %08h outside an event", ro_cycles[i], word));
        else if (word[30:25] >= WIRE_COUNT)
          fail($sformatf("cycle %0d: record %08h of event %0d names wire %0d", ro_cycles[i], word, open, word[30:25]));
        records++;
      end
    end

    if (open >= 0) begin
      fail($sformatf("event %0d has no trailer by the end", open));
      void'(event_numbers.pop_back());
      void'(event_header_cycles.pop_back());
      void'(event_first_word.pop_back());
    end
  endfunction

  // Window contents
  // Every record of an event is a hit of its window, in ring order. An event whose trailer
  // has neither ring overwritten, data lost nor cut sends every hit of its window, because
  // at its start points every ring still holds them. Only the first wrong record of an
  // event is reported.
  function automatic void check_records(int index);
    logic [31:0] expected [$];
    logic [31:0] trailer;
    int number;
    int count;
    int next;
    bit whole;

    number = event_numbers[index];
    trailer = event_trailers[index];
    window_records(accept_cycle(number), expected);
    count = int'(trailer[24:13]);
    whole = !trailer[10] && !trailer[8] && !trailer[6];

    next = 0;
    for (int i = 0; i < count; i++) begin
      logic [31:0] word;
      word = ro_words[event_first_word[index] + i];
      if (!whole)
        while (next < expected.size() && expected[next] !== word)
          next++;
      if (next < expected.size() && expected[next] === word) begin
        next++;
        continue;
      end
      wrong_events++;
      if (whole && i < expected.size())
        fail($sformatf("event %0d: record %0d is %08h, expected %08h (%0d records, %0d hits in its window, no ring overwritten, data lost or cut)",
                       number, i, word, expected[i], count, expected.size()));
      else
        fail($sformatf("event %0d: record %0d is %08h, not a hit of its window in ring order (%0d records, %0d hits, flags %b)",
                       number, i, word, count, expected.size(), trailer[12:6]));
      return;
    end

    if (whole && count < expected.size()) begin
      wrong_events++;
      fail($sformatf("event %0d: %0d records and no ring overwritten, data lost or cut, but its window holds %0d hits, first missing %08h",
                     number, count, expected.size(), expected[count]));
    end
  endfunction

  // A checked event must be there and set no flag
  function automatic void check_event(int number, int index);
    logic [31:0] trailer;
    if (index < 0) begin
      unread_events++;
      fail($sformatf("event %0d (accept in cycle %0d) was not read out", number, accept_cycle(number)));
      return;
    end
    trailer = event_trailers[index];
    if (trailer[12:6] != 7'd0) begin
      flagged_events++;
      fail($sformatf("event %0d: trailer %08h sets flags %b (hits, segments, ring, accept, data, packet, cut)",
                     number, trailer, trailer[12:6]));
    end
  endfunction

  // Lost accepts and the cost of the events after the stall
  // Once drained, every accept that never came out was lost.
  function automatic void check_events();
    int index_of [int];
    int lost;
    int lost_after;
    int last_lost;
    int checked;

    foreach (event_numbers[i])
      index_of[event_numbers[i]] = i;

    lost = 0;
    lost_after = 0;
    last_lost = -1;
    for (int number = 0; number < accepts; number++) begin
      if (index_of.exists(number))
        continue;
      lost++;
      if (accept_cycle(number) >= STALL_END)
        lost_after++;
      last_lost = number;
    end

    foreach (event_numbers[i])
      if (event_header_cycles[i] >= STALL_END)
        $display("whf_tb_load: event %0d (accept %0d) header %0d trailer %0d, %0d cycles, %0d records, flags %b",
                 event_numbers[i], accept_cycle(event_numbers[i]), event_header_cycles[i],
                 event_trailer_cycles[i], event_trailer_cycles[i] - event_header_cycles[i],
                 event_trailers[i][24:13], event_trailers[i][12:6]);

    $display("whf_tb_load: %0d accepts, %0d events read, %0d accepts lost, %0d of them after the stall",
             accepts, event_numbers.size(), lost, lost_after);
    if (last_lost >= 0 && accept_cycle(last_lost) < STALL_END)
      $display("whf_tb_load: last lost accept is event %0d in cycle %0d, during the stall, none lost after it",
               last_lost, accept_cycle(last_lost));
    else if (last_lost >= 0)
      $display("whf_tb_load: last lost accept is event %0d in cycle %0d (%0d cycles after the stall's last cycle %0d), none lost after it",
               last_lost, accept_cycle(last_lost), accept_cycle(last_lost) - (STALL_END - 1), STALL_END - 1);
    else
      $display("whf_tb_load: no accept lost");

    foreach (event_numbers[i])
      check_records(i);

    // Events done before the stall and events from the recovery bound on
    checked = 0;
    for (int number = 0; number < accepts; number++) begin
      longint accepted;
      accepted = accept_cycle(number);
      if (accepted + CALM_MARGIN > STALL_START && accepted < RECOVERY_START)
        continue;
      check_event(number, index_of.exists(number) ? index_of[number] : -1);
      checked++;
    end
    $display("whf_tb_load: %0d of %0d events read hold records other than their window's hits",
             wrong_events, event_numbers.size());
    $display("whf_tb_load: %0d events must come out whole (accepted before cycle %0d or from cycle %0d on): %0d not read out, %0d flagged",
             checked, STALL_START - CALM_MARGIN + 1, RECOVERY_START, unread_events, flagged_events);
    if (checked < (ACCEPT_END - RECOVERY_START) / ACCEPT_PERIOD)
      fail($sformatf("only %0d events must come out whole", checked));
  endfunction

  // Clock
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  // Main sequence
  initial begin
    for (int w = 0; w < WIRE_COUNT; w++)
      sample_data[10*w +: 10] = 10'(BASELINE);

    // rst_n falls after the start, so that the asynchronous reset sees an edge
    #(PERIOD_NS / 8.0);
    rst_n = 1'b0;

    while (cycle < DRAIN_START || ((open_events != 0 || ro_valid === 1'b1 || cycle < last_word + QUIET_CYCLES)
                                   && cycle < ACCEPT_END + DRAIN_LIMIT))
      run_cycle();

    if (ro_valid === 1'b1 || open_events != 0)
      fail($sformatf("readout still busy %0d cycles after the last accept", cycle - ACCEPT_END));
    if (hold_cycles == 0)
      fail("ro_ready was never low with a word waiting, so the hold was not checked");
    split_events();
    check_events();
    $display("whf_tb_load: WIRES %0d, ro_ready low from cycle %0d to %0d, %0d cycles, %0d readout words, %0d segment words",
             WIRES, STALL_START, STALL_END - 1, cycle, ro_words.size(), segments);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("whf_tb_load: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
