// Self-checking testbench of whf_top built with WIRES = 10 (40 wires)
`timescale 1ns/1ps

module whf_tb_wires;

  localparam int WIRES = 10;
  localparam int WIRE_COUNT = 4 * WIRES;
  localparam real PERIOD_NS = 12.475;
  localparam int MAX_REPORTS = 20;
  localparam bit [5:0] FRAME_WIRE = 6'd63;

  // Schedule in cycles of the interface specification
  localparam int RESET_CYCLES = 20;
  localparam int BASELINE = 100;
  localparam int PULSE = 300;
  localparam int FIRST_HIT = 200;
  localparam int HIT_SPACING = 12;
  localparam int ACCEPT_CYCLE = 1000;
  localparam int STALL_START = 1020;
  localparam int STALL_LENGTH = 40;
  localparam int LAST_CYCLE = 3000;

  // Configuration
  // The reset window (offset 64, width 32) cannot hold hits spread over 468 cycles, so the
  // accept at cycle 1000 gets the window [100, 800). The segment window of 16 covers the
  // 12 cycles between neighbor hits, so that every wire but wire 0 makes a segment.
  localparam int SEGMENT_WINDOW = 16;
  localparam int OFFSET = 900;
  localparam int WIDTH = 700;

  // Waiting event
  // Event A (T = 1230, window [995, 1195)) holds the 20 hits of wire 0 and fills the
  // readout FIFO while ro_ready is low. Event B (T = 530, window [295, 495)) is ready at
  // its accept and waits behind A. The rounds start after A is ready too, so that both
  // events find rings 1 to 39 empty at their start points and every round is newer than
  // both. Each phase runs one round count after a reset.
  localparam int RING_DEPTH = 256 / (WIRES / 2);
  localparam int WAIT_HITS = 20;
  localparam int WAIT_FIRST_HIT = 1000;
  localparam int WAIT_HIT_SPACING = 10;
  localparam int WAIT_OFFSET = 235;
  localparam int WAIT_WIDTH = 200;
  localparam int STOP_CYCLE = 1228;
  localparam int FIRST_ACCEPT = 1230;
  localparam int SECOND_ACCEPT = 1240;
  localparam int SECOND_TIME = 530;
  localparam int ROUND_START = 1400;
  localparam int ROUND_SPACING = 16;
  localparam int ROUND_STAGGER = 5;
  localparam int ROUND_TAIL = 200;
  localparam int DRAIN_LIMIT = 5000;
  localparam int QUIET_TAIL = 100;
  localparam int ROUND_COUNTS[6] = '{0, 20, RING_DEPTH - 1, RING_DEPTH, 2 * RING_DEPTH, 2 * RING_DEPTH + 8};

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

  whf_top #(
    .WIRES(WIRES)
  ) dut (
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
  string phase_name = "wires";
  bit waiting_phase = 1'b0;
  int rounds = 0;
  int trailers = 0;
  longint last_taken = 0;
  longint bench_cycle = 0;
  longint cycle = -RESET_CYCLES - 2;
  bit hold_pending = 1'b0;
  logic [31:0] hold_word;
  int hold_cycles = 0;
  logic [31:0] ro_words [$];
  longint ro_cycles [$];
  logic [31:0] seg_words [$];
  int second_event_cycles [$];

  // Reporting
  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %s cycle %0d: %s", phase_name, cycle, text);
    else if (errors == MAX_REPORTS + 1)
      $display("ERROR further errors not shown");
  endfunction

  function automatic string wire_list(bit [WIRE_COUNT-1:0] wires);
    string text;
    text = "";
    for (int w = 0; w < WIRE_COUNT; w++)
      if (wires[w])
        text = {text, text == "" ? "" : " ", $sformatf("%0d", w)};
    return text == "" ? "none" : text;
  endfunction

  // Expected words
  function automatic int hit_cycle(int w);
    return FIRST_HIT + HIT_SPACING * w;
  endfunction

  // Both marks stay 0, so every time leaves as its own low 12 bits
  function automatic logic [31:0] record_word(int w);
    return {1'b0, 6'(w), 12'(hit_cycle(w)), 13'(PULSE)};
  endfunction

  function automatic logic [31:0] segment_word(int w);
    return {6'(w), 12'(hit_cycle(w)), 1'b1, 1'b0, 6'(HIT_SPACING), 6'd0};
  endfunction

  function automatic logic [31:0] header_word();
    return {1'b0, FRAME_WIRE, 12'(ACCEPT_CYCLE), 13'd0};
  endfunction

  function automatic logic [31:0] trailer_word();
    return {1'b1, FRAME_WIRE, 12'(WIRE_COUNT), 7'd0, 6'd0};
  endfunction

  // Waiting event words
  function automatic int wait_hit_cycle(int index);
    return WAIT_FIRST_HIT + WAIT_HIT_SPACING * index;
  endfunction

  function automatic logic [31:0] frame_header(int stamp, int number);
    return {1'b0, FRAME_WIRE, 12'(stamp), 13'(number)};
  endfunction

  function automatic logic [31:0] frame_trailer(int count, int number);
    return {1'b1, FRAME_WIRE, 12'(count), 7'd0, 6'(number)};
  endfunction

  function automatic int restart_cycle();
    return ROUND_START + ROUND_SPACING * rounds + ROUND_TAIL;
  endfunction

  // Wire 0 carries event A's hits, and wires 1 to 39 one hit per round. Neighbors in a
  // round are 5 or more cycles apart, outside the reset segment window of 4.
  function automatic bit wait_hit(int w, longint at);
    longint since;
    if (w == 0)
      return at >= WAIT_FIRST_HIT && at <= wait_hit_cycle(WAIT_HITS - 1) && (at - WAIT_FIRST_HIT) % WAIT_HIT_SPACING == 0;
    since = at - ROUND_START;
    return since >= 0 && since < ROUND_SPACING * rounds && since % ROUND_SPACING == ROUND_STAGGER * (w % 3);
  endfunction

  function automatic void drive_waiting();
    for (int w = 0; w < WIRE_COUNT; w++)
      sample_data[10*w +: 10] = 10'(wait_hit(w, cycle) ? BASELINE + PULSE : BASELINE);

    fcmd_valid = 1'b1;
    case (cycle)
      10: fcmd_data = {4'd3, 12'h051};
      11: fcmd_data = {4'd4, 12'(WAIT_OFFSET)};
      12: fcmd_data = {4'd3, 12'h052};
      13: fcmd_data = {4'd4, 12'(WAIT_WIDTH)};
      default: begin
        fcmd_valid = 1'b0;
        fcmd_data = '0;
      end
    endcase

    l1a_valid = cycle == FIRST_ACCEPT || cycle == SECOND_ACCEPT;
    l1a_time = 12'(cycle == SECOND_ACCEPT ? SECOND_TIME : FIRST_ACCEPT);

    ro_ready = cycle >= 0 && (cycle < STOP_CYCLE || cycle >= restart_cycle());
  endfunction

  // Stimulus
  function automatic void drive();
    rst_n = cycle >= -2;
    if (waiting_phase) begin
      drive_waiting();
      return;
    end

    for (int w = 0; w < WIRE_COUNT; w++)
      sample_data[10*w +: 10] = 10'(cycle == hit_cycle(w) ? BASELINE + PULSE : BASELINE);

    fcmd_valid = 1'b1;
    case (cycle)
      10: fcmd_data = {4'd3, 12'h050};
      11: fcmd_data = {4'd4, 12'(SEGMENT_WINDOW)};
      12: fcmd_data = {4'd3, 12'h051};
      13: fcmd_data = {4'd4, 12'(OFFSET)};
      14: fcmd_data = {4'd3, 12'h052};
      15: fcmd_data = {4'd4, 12'(WIDTH)};
      default: begin
        fcmd_valid = 1'b0;
        fcmd_data = '0;
      end
    endcase

    l1a_valid = cycle == ACCEPT_CYCLE;
    l1a_time = 12'(ACCEPT_CYCLE);

    // ro_ready low for one long stall and then 3 cycles in every 12
    ro_ready = cycle >= 0 && !(cycle >= STALL_START && cycle < STALL_START + STALL_LENGTH) && (cycle / 3) % 4 != 1;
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
      fail($sformatf("seg_valid %b, ro_valid %b", seg_valid, ro_valid));

    if (seg_valid === 1'b1) begin
      if ($isunknown(seg_data))
        fail($sformatf("seg_data %h unknown with seg_valid", seg_data));
      else if (seg_data[31:26] >= WIRE_COUNT)
        fail($sformatf("segment word %08h names wire %0d", seg_data, seg_data[31:26]));
      seg_words.push_back(seg_data);
    end

    // A word not taken stays on ro_data with ro_valid high
    if (hold_pending) begin
      hold_cycles++;
      if (ro_valid !== 1'b1)
        fail($sformatf("ro_valid fell while word %08h was not taken", hold_word));
      else if (ro_data !== hold_word)
        fail($sformatf("ro_data changed from %08h to %08h while not taken", hold_word, ro_data));
    end
    if (ro_valid === 1'b1 && $isunknown(ro_data))
      fail($sformatf("ro_data %h unknown with ro_valid", ro_data));
    else if (ro_valid === 1'b1 && ro_ready) begin
      ro_words.push_back(ro_data);
      ro_cycles.push_back(cycle);
      last_taken = cycle;
      if (ro_data[31] && ro_data[30:25] == FRAME_WIRE)
        trailers++;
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

  // Readout
  // The event is one header, the record of every ring in ring order, and one trailer.
  function automatic void check_readout();
    bit [WIRE_COUNT-1:0] seen;
    int records;
    int last;
    int previous;
    seen = '0;
    records = 0;
    previous = -1;
    last = ro_words.size() - 1;

    if (ro_words.size() == 0) begin
      fail("no readout word came");
      return;
    end
    if (ro_words[0] !== header_word())
      fail($sformatf("first readout word is %08h, expected the header %08h", ro_words[0], header_word()));
    if (ro_words[last] !== trailer_word())
      fail($sformatf("last readout word is %08h (count %0d, flags %b), expected the trailer %08h (count %0d, no flag)",
                     ro_words[last], ro_words[last][24:13], ro_words[last][12:6], trailer_word(), WIRE_COUNT));

    for (int i = 1; i < last; i++) begin
      logic [31:0] word;
      int w;
      word = ro_words[i];
      w = int'(word[30:25]);
      if (word[30:25] == FRAME_WIRE) begin
        fail($sformatf("readout word %0d is %08h, a header or trailer inside the event", i, word));
        continue;
      end
      if (w >= WIRE_COUNT) begin
        fail($sformatf("record %08h names wire %0d", word, w));
        continue;
      end
      if (seen[w])
        fail($sformatf("second record %08h of wire %0d", word, w));
      else if (word !== record_word(w))
        fail($sformatf("record %08h of wire %0d, expected %08h", word, w, record_word(w)));
      if (w <= previous)
        fail($sformatf("record %08h of wire %0d follows wire %0d", word, w, previous));
      previous = w;
      seen[w] = 1'b1;
      records++;
    end

    if (records != WIRE_COUNT)
      fail($sformatf("%0d records, expected %0d", records, WIRE_COUNT));
    if (~seen != '0)
      fail($sformatf("no record of wires %s", wire_list(~seen)));
    $display("whf_tb_wires: %0d readout words, %0d records, wires missing: %s, trailer %08h",
             ro_words.size(), records, wire_list(~seen), ro_words[last]);
  endfunction

  // Segments
  // Wire w makes one segment with its left neighbor, 12 cycles before it, and its right
  // neighbor's ring is still empty. Wire 0 has no left neighbor.
  function automatic void check_segments();
    bit [WIRE_COUNT-1:0] seen;
    int previous;
    seen = '0;
    previous = 0;
    foreach (seg_words[i]) begin
      logic [31:0] word;
      int w;
      word = seg_words[i];
      w = int'(word[31:26]);
      if (w >= WIRE_COUNT)
        continue;
      if (w == 0 || seen[w])
        fail($sformatf("segment word %08h of wire %0d is one too many", word, w));
      else if (word !== segment_word(w))
        fail($sformatf("segment word %08h of wire %0d, expected %08h", word, w, segment_word(w)));
      if (w <= previous)
        fail($sformatf("segment word %08h of wire %0d follows wire %0d", word, w, previous));
      previous = w;
      seen[w] = 1'b1;
    end

    seen[0] = 1'b1;
    if (seg_words.size() != WIRE_COUNT - 1)
      fail($sformatf("%0d segment words, expected %0d", seg_words.size(), WIRE_COUNT - 1));
    if (~seen != '0)
      fail($sformatf("no segment word of wires %s", wire_list(~seen)));
    $display("whf_tb_wires: %0d segment words, wires missing: %s", seg_words.size(), wire_list(~seen));
  endfunction

  // Waiting event readout
  // A is its header, its 20 records newest first and its trailer, and B a header and a
  // trailer only. B's cycles run from the transfer of its header to that of its trailer.
  function automatic void check_waiting();
    logic [31:0] expected [$];
    int cycles;

    expected.push_back(frame_header(FIRST_ACCEPT, 0));
    for (int i = WAIT_HITS - 1; i >= 0; i--)
      expected.push_back({1'b0, 6'd0, 12'(wait_hit_cycle(i)), 13'(PULSE)});
    expected.push_back(frame_trailer(WAIT_HITS, 0));
    expected.push_back(frame_header(SECOND_TIME, 1));
    expected.push_back(frame_trailer(0, 1));

    if (ro_words.size() != expected.size())
      fail($sformatf("%0d readout words, expected %0d", ro_words.size(), expected.size()));
    for (int i = 0; i < expected.size() && i < ro_words.size(); i++)
      if (ro_words[i] !== expected[i])
        fail($sformatf("readout word %0d is %08h, expected %08h", i, ro_words[i], expected[i]));
    if (seg_words.size() != 0)
      fail($sformatf("%0d segment words, expected none", seg_words.size()));

    cycles = -1;
    if (ro_words.size() == expected.size() && ro_words[WAIT_HITS + 2] === expected[WAIT_HITS + 2]
        && ro_words[WAIT_HITS + 3] === expected[WAIT_HITS + 3])
      cycles = int'(ro_cycles[WAIT_HITS + 3] - ro_cycles[WAIT_HITS + 2]);
    else
      fail("event B's header and trailer not found");
    second_event_cycles.push_back(cycles);

    if (cycles >= 0 && second_event_cycles[0] >= 0 && cycles != second_event_cycles[0])
      fail($sformatf("event B took %0d cycles from header to trailer after %0d rounds, %0d after %0d",
                     cycles, rounds, second_event_cycles[0], ROUND_COUNTS[0]));
    $display("whf_tb_wires: waiting event, %0d rounds: %0d readout words, event B %0d cycles from header to trailer, trailers %08h %08h",
             rounds, ro_words.size(), cycles,
             ro_words.size() > WAIT_HITS + 1 ? ro_words[WAIT_HITS + 1] : 32'hx,
             ro_words.size() > WAIT_HITS + 3 ? ro_words[WAIT_HITS + 3] : 32'hx);
  endfunction

  // One phase of the waiting event, from reset
  task automatic run_waiting(int count);
    rounds = count;
    waiting_phase = 1'b1;
    phase_name = $sformatf("rounds %0d", count);
    bench_cycle = 0;
    cycle = -RESET_CYCLES - 2;
    hold_pending = 1'b0;
    hold_cycles = 0;
    trailers = 0;
    last_taken = 0;
    ro_words.delete();
    ro_cycles.delete();
    seg_words.delete();

    while (cycle < restart_cycle() + DRAIN_LIMIT && (trailers < 2 || cycle < last_taken + QUIET_TAIL))
      run_cycle();

    if (trailers < 2)
      fail($sformatf("%0d trailers by cycle %0d, expected 2", trailers, cycle));
    if (ro_valid === 1'b1)
      fail($sformatf("word %08h still on ro_data at the end", ro_data));
    if (hold_cycles == 0)
      fail("ro_ready was never low with a word waiting, so the hold was not checked");
    check_waiting();
  endtask

  // Clock
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  // Main sequence
  initial begin
    string summary;

    for (int w = 0; w < WIRE_COUNT; w++)
      sample_data[10*w +: 10] = 10'(BASELINE);

    // rst_n falls after the start, so that the asynchronous reset sees an edge
    #(PERIOD_NS / 8.0);
    rst_n = 1'b0;

    while (cycle < LAST_CYCLE)
      run_cycle();

    if (ro_valid === 1'b1)
      fail($sformatf("word %08h still on ro_data at the end", ro_data));
    if (hold_cycles == 0)
      fail("ro_ready was never low with a word waiting, so the hold was not checked");
    check_readout();
    check_segments();
    $display("whf_tb_wires: WIRES %0d, %0d cycles, %0d held for ro_ready", WIRES, cycle, hold_cycles);

    foreach (ROUND_COUNTS[i])
      run_waiting(ROUND_COUNTS[i]);
    summary = "";
    foreach (ROUND_COUNTS[i])
      summary = {summary, $sformatf(" %0d:%0d", ROUND_COUNTS[i], second_event_cycles[i])};
    $display("whf_tb_wires: event B cycles by round count,%s", summary);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("whf_tb_wires: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
