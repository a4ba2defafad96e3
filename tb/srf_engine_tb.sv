`timescale 1ns/1ps

module srf_engine_tb;

  localparam int tiles = 12;
  localparam real fab_period = 1.25;
  localparam real sample_lead = 0.05;
  localparam int power_up_edges = 40;
  localparam int judge_edge = 20;
  localparam int reset_hold_edges = 20;
  localparam int short_hold_edges = 16;
  localparam int ready_fall_edges = 4;
  localparam int stall_limit = 20000;
  localparam int drain_edges = 600;
  localparam int release_gap_edges = 400;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic fabric_valid = 1'b0;
  logic [127:0] fabric_data = '0;
  logic result_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire fabric_ready;
  wire result_valid;
  wire [127:0] result_data;
  wire [11:0] scan_out;

  srf_engine dut (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .fab_rst_n    (fab_rst_n),
    .fabric_valid (fabric_valid),
    .fabric_ready (fabric_ready),
    .fabric_data  (fabric_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run options
  string test_name = "smoke";
  string case_name = "";
  int gap_pct = 0;
  int ready_pct = 100;
  bit ready_stalls = 1'b0;
  real core_period = 0.943;
  real fab_phase = 0.317;
  real limit_us = 400.0;
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  // case contents
  logic [127:0] case_beats[$];
  logic [127:0] file_values[$];
  logic [65:0] expected_words[$];
  int group_first[$];
  int group_size[$];
  int packet_first[$];
  int packet_length[$];
  int packet_type[$];
  int packet_group[$];
  int group_packet[$];
  longint summary_interactions = 0;
  longint summary_first_group_beat = -1;

  // driver
  logic [127:0] tx_beats[$];
  int tx_tags[$];
  longint accepted_beats = 0;

  // monitor
  int rx_order[$];
  logic [65:0] rx_words[$];
  int late_groups[$];
  int groups_done = 0;
  longint words_taken = 0;
  bit held_pending = 1'b0;
  logic [127:0] held_word = '0;
  int held_group = -1;

  // throughput window
  longint core_cycles = 0;
  longint first_beat_core = -1;
  longint first_group_core = -1;
  longint last_word_core = -1;
  realtime first_group_time = 0;
  realtime last_word_time = 0;
  bit measure = 1'b0;

  // port state just before each fab_clk rising edge
  longint fab_edges = 0;
  logic snap_fabric_valid = 1'b0;
  logic snap_fabric_ready = 1'b0;
  logic [127:0] snap_fabric_data = '0;
  logic snap_result_valid = 1'b0;
  logic snap_result_ready = 1'b0;
  logic [127:0] snap_result_data = '0;
  logic [11:0] snap_scan_out = '0;
  logic snap_core_rst_n = 1'b0;
  logic snap_fab_rst_n = 1'b0;
  longint snap_core_cycles = 0;
  logic last_result_valid = 1'b0;
  logic last_result_ready = 1'b0;
  logic [127:0] last_result_data = '0;
  logic last_fab_rst_n = 1'b0;
  int core_low_edges = 0;
  int fab_low_edges = 0;
  int stall_count = 0;
  int ready_forced = 0;
  int stall_phase_left = 0;
  int stall_phase_kind = 0;
  longint held_cycles = 0;
  int held_run = 0;
  int longest_hold = 0;
  event cycle_done;

  // the gap between the releases of the two resets
  string gap_reset = "";
  int gap_edges = 0;
  bit first_access_due = 1'b0;
  longint release_edge = 0;
  longint release_accepted = 0;

  // the verdict goes out before $error, because Verilator stops at the first $error
  function automatic void fail(string reason);
    $display("%.0f ps: %s", $realtime * 1000.0, reason);
    $display("BENCH FAIL");
    $error("%s", reason);
    $finish;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'(random_word() % 100) < pct;
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // file reading

  function automatic bit is_space(byte character);
    return character == " " || character == "\t" || character == "\n" || character == "\r";
  endfunction

  function automatic string trimmed(string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && is_space(text.getc(first))) first++;
    while (last >= first && is_space(text.getc(last))) last--;
    if (first > last) return "";
    return text.substr(first, last);
  endfunction

  function automatic bit is_hex(string text);
    for (int i = 0; i < text.len(); i++) begin
      byte character = text.getc(i);
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f")
            || (character >= "A" && character <= "F")))
        return 1'b0;
    end
    return text.len() > 0;
  endfunction

  function automatic void read_hex(string path, int digits);
    int file;
    int line_number = 0;
    string line;
    logic [127:0] value;
    file_values.delete();
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      line = trimmed(line);
      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//")) continue;
      if (line.len() != digits || !is_hex(line))
        fail($sformatf("%s line %0d is not %0d hex digits: '%s'", path, line_number, digits, line));
      value = '0;
      void'($sscanf(line, "%h", value));
      file_values.push_back(value);
    end
    $fclose(file);
    if (file_values.size() == 0) fail($sformatf("%s holds no values", path));
  endfunction

  function automatic longint summary_value(string path, string key);
    int file;
    string line;
    string name;
    longint value;
    int space;
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line = trimmed(line);
      space = 0;
      while (space < line.len() && !is_space(line.getc(space))) space++;
      if (space >= line.len()) continue;
      name = line.substr(0, space - 1);
      if (name != key) continue;
      line = trimmed(line.substr(space, line.len() - 1));
      value = 0;
      for (int i = 0; i < line.len(); i++) begin
        if (line.getc(i) < "0" || line.getc(i) > "9") fail($sformatf("%s: %s is not a number", path, key));
        value = value * 10 + longint'(line.getc(i) - "0");
      end
      $fclose(file);
      return value;
    end
    $fclose(file);
    fail($sformatf("%s has no line for %s", path, key));
    return -1;
  endfunction

  function automatic void load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    int start;
    int count;
    int group_count = 0;
    logic [65:0] word;
    logic [65:0] group_words[$];

    read_hex({folder, "fabric.hex"}, 32);
    case_beats = file_values;
    read_hex({folder, "expected.hex"}, 17);

    // groups of expected words, each closed by its marker
    start = 0;
    foreach (file_values[i]) begin
      word = file_values[i][65:0];
      if (word[65:64] == 2'd2) begin
        count = i - start;
        if (count != 3 * int'(word[57:48]))
          fail($sformatf("%s expected.hex: group %0d has %0d beats for size %0d", name, group_size.size(), count,
                         word[57:48]));
        group_words.delete();
        for (int k = start; k < i; k++) group_words.push_back(file_values[k][65:0]);
        group_words.sort();
        group_first.push_back(expected_words.size());
        group_size.push_back(int'(word[57:48]));
        foreach (group_words[k]) expected_words.push_back(group_words[k]);
        expected_words.push_back(word);
        start = i + 1;
      end else if (word[65:64] != 2'd1) begin
        fail($sformatf("%s expected.hex line %0d has kind %0d", name, i, word[65:64]));
      end
    end
    if (start != file_values.size()) fail($sformatf("%s expected.hex ends without a marker", name));

    // packets of the fabric stream
    if (!case_beats[0][127]) fail($sformatf("%s fabric.hex does not begin with a header", name));
    foreach (case_beats[i]) begin
      if (case_beats[i][127]) begin
        packet_first.push_back(i);
        packet_length.push_back(1);
        packet_type.push_back(int'(case_beats[i][126:124]));
        if (case_beats[i][126:124] == 3'd3) begin
          packet_group.push_back(group_count);
          group_packet.push_back(packet_first.size() - 1);
          group_count++;
        end else begin
          packet_group.push_back(-1);
        end
      end else begin
        packet_length[packet_length.size() - 1]++;
      end
    end
    if (group_count != group_first.size())
      fail($sformatf("%s: %0d group packets against %0d groups in expected.hex", name, group_count, group_first.size()));
    foreach (group_packet[g]) begin
      logic [127:0] header = case_beats[packet_first[group_packet[g]]];
      logic [65:0] marker = expected_words[group_first[g] + 3 * group_size[g]];
      if (packet_length[group_packet[g]] != int'(header[6:0]) + 3)
        fail($sformatf("%s: group packet %0d has %0d beats for size %0d", name, g, packet_length[group_packet[g]],
                       header[6:0]));
      if (marker[57:48] != 10'(header[6:0]) || marker[63:60] != header[19:16])
        fail($sformatf("%s: marker %h does not match group header %h", name, marker, header));
    end

    if (summary_value({folder, "summary.txt"}, "beats") != case_beats.size())
      fail($sformatf("%s: summary beats differs from fabric.hex", name));
    if (summary_value({folder, "summary.txt"}, "words") != file_values.size())
      fail($sformatf("%s: summary words differs from expected.hex", name));
    if (summary_value({folder, "summary.txt"}, "groups") != group_count)
      fail($sformatf("%s: summary groups differs from expected.hex", name));
    summary_interactions = summary_value({folder, "summary.txt"}, "interactions");
    summary_first_group_beat = summary_value({folder, "summary.txt"}, "first_group_beat");
    if (group_count > 0 && summary_first_group_beat != packet_first[group_packet[0]])
      fail($sformatf("%s: summary first_group_beat differs from fabric.hex", name));
    $display("case %s: %0d beats, %0d packets, %0d groups, %0d result words, %0d interactions", name,
             case_beats.size(), packet_first.size(), group_count, file_values.size(), summary_interactions);
  endfunction

  // a group sent while the compute domain holds no tree or configuration returns zero force
  function automatic int zero_group(int group);
    int packet = group_packet[group];
    logic [127:0] header = case_beats[packet_first[packet]];
    int size = int'(header[6:0]);
    logic [65:0] words[$];
    for (int k = 0; k < size; k++) begin
      logic [9:0] index = case_beats[packet_first[packet] + 3 + k][105:96];
      for (int component = 0; component < 3; component++)
        words.push_back({2'd1, header[19:16], 2'(component), index, 48'd0});
    end
    words.sort();
    group_first.push_back(expected_words.size());
    group_size.push_back(size);
    foreach (words[k]) expected_words.push_back(words[k]);
    expected_words.push_back({2'd2, header[19:16], 2'd0, 10'(size), 48'd0});
    return group_first.size() - 1;
  endfunction

  // driver queue

  function automatic void queue_beat(logic [127:0] beat, int tag);
    tx_beats.push_back(beat);
    tx_tags.push_back(tag);
  endfunction

  function automatic void queue_packet(int packet, int group);
    for (int i = 0; i < packet_length[packet]; i++)
      queue_beat(case_beats[packet_first[packet] + i], i == packet_length[packet] - 1 ? group : -1);
  endfunction

  function automatic void queue_case();
    for (int packet = 0; packet < packet_first.size(); packet++) queue_packet(packet, packet_group[packet]);
  endfunction

  function automatic logic [127:0] random_header(logic [2:0] kind);
    logic [127:0] beat = random_beat();
    beat[127] = 1'b1;
    beat[126:124] = kind;
    return beat;
  endfunction

  function automatic logic [127:0] random_payload();
    logic [127:0] beat = random_beat();
    beat[127] = 1'b0;
    return beat;
  endfunction

  function automatic void queue_foreign_packets();
    queue_beat(random_header(3'd5), -1);
    for (int i = 0; i < 3; i++) queue_beat(random_payload(), -1);
    queue_beat({1'b1, 3'd0, 116'd0, 8'd3}, -1);
    queue_beat({88'd0, 8'ha0, random_word()}, -1);
    queue_beat({88'd0, 8'hc5, random_word()}, -1);
    queue_beat({88'd0, 8'hff, random_word()}, -1);
  endfunction

  function automatic void flush_driver();
    tx_beats.delete();
    tx_tags.delete();
    fabric_valid = 1'b0;
    fabric_data = '0;
  endfunction

  function automatic void forget_groups();
    rx_order.delete();
    rx_words.delete();
  endfunction

  // port handling at every falling edge of fab_clk

  function automatic void accept_fabric(logic [127:0] beat);
    int tag;
    if (tx_beats.size() == 0 || tx_beats[0] != beat) fail("accepted beat is not the one offered");
    tag = tx_tags.pop_front();
    void'(tx_beats.pop_front());
    accepted_beats++;
    if (measure && first_beat_core < 0) first_beat_core = snap_core_cycles;
    if (measure && first_group_core < 0 && beat[127] && beat[126:124] == 3'd3) begin
      first_group_core = snap_core_cycles;
      first_group_time = $realtime;
    end
    if (tag >= 0 && snap_core_rst_n && snap_fab_rst_n) rx_order.push_back(tag);
  endfunction

  function automatic bit in_group(int group, logic [65:0] word);
    for (int i = 0; i <= 3 * group_size[group]; i++)
      if (expected_words[group_first[group] + i] == word) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void compare_group(int group);
    int size = group_size[group];
    int first = group_first[group];
    int wrong = 0;
    int first_wrong = -1;
    rx_words.sort();
    for (int i = 0; i < 3 * size; i++) begin
      if (rx_words[i] != expected_words[first + i]) begin
        if (first_wrong < 0) first_wrong = i;
        wrong++;
      end
    end
    if (wrong > 0)
      fail($sformatf("group %0d (sequence %0d, size %0d): %0d of %0d sorted words differ, first at %0d: got %h expected %h",
                     group, expected_words[first + 3 * size][63:60], size, wrong, 3 * size, first_wrong,
                     rx_words[first_wrong], expected_words[first + first_wrong]));
  endfunction

  function automatic void accept_result(logic [127:0] data);
    logic [65:0] word = data[65:0];
    int group;
    int size;
    words_taken++;
    if (data[127:66] != '0) fail($sformatf("result word %h has reserved bits set", data));
    if (held_pending) begin
      held_pending = 1'b0;
      if (data != held_word) fail($sformatf("word taken after core reset %h is not the word held %h", data, held_word));
      if (held_group < 0 || !in_group(held_group, word))
        fail($sformatf("word held across core reset %h belongs to no group in flight", data));
      return;
    end
    // a fabric reset can still let a word of a group in flight out in its first four edges
    if (rx_order.size() == 0 && !snap_fab_rst_n && fab_low_edges <= ready_fall_edges)
      foreach (late_groups[i])
        if (in_group(late_groups[i], word)) return;
    if (rx_order.size() == 0) fail($sformatf("result word %h arrived with no group outstanding", data));
    group = rx_order[0];
    size = group_size[group];
    if (word[65:64] == 2'd2) begin
      if (word != expected_words[group_first[group] + 3 * size])
        fail($sformatf("group %0d: marker %h, expected %h", group, word, expected_words[group_first[group] + 3 * size]));
      if (rx_words.size() != 3 * size)
        fail($sformatf("group %0d: marker after %0d of %0d force beats", group, rx_words.size(), 3 * size));
      compare_group(group);
      rx_words.delete();
      void'(rx_order.pop_front());
      groups_done++;
      if (measure) begin
        last_word_core = snap_core_cycles;
        last_word_time = $realtime;
      end
    end else if (word[65:64] == 2'd1) begin
      if (rx_words.size() >= 3 * size)
        fail($sformatf("group %0d: force beat %h beyond the %0d of the group before its marker", group, word, 3 * size));
      rx_words.push_back(word);
    end else begin
      fail($sformatf("result word %h has kind %0d", data, word[65:64]));
    end
  endfunction

  function automatic void check_ports();
    bit judging = fab_edges > judge_edge;

    if (!snap_core_rst_n) begin
      core_low_edges++;
      if (judging && core_low_edges > ready_fall_edges && snap_fabric_ready)
        fail($sformatf("fabric_ready high %0d fab_clk edges into core reset", core_low_edges));
    end else begin
      if (judging && core_low_edges > 0 && snap_fabric_ready) fail("fabric_ready high at the first edge after core reset");
      core_low_edges = 0;
    end

    if (!snap_fab_rst_n) begin
      fab_low_edges++;
      if (judging && fab_low_edges > ready_fall_edges && (snap_fabric_ready || snap_result_valid))
        fail($sformatf("fabric_ready or result_valid high %0d fab_clk edges into fabric reset", fab_low_edges));
    end else begin
      if (judging && fab_low_edges > 0 && (snap_fabric_ready || snap_result_valid))
        fail("fabric_ready or result_valid high at the first edge after fabric reset");
      fab_low_edges = 0;
    end

    if (!judging) return;
    if ($isunknown({snap_fabric_ready, snap_result_valid, snap_result_data, snap_scan_out}))
      fail($sformatf("unknown output: fabric_ready %b result_valid %b result_data %h scan_out %b", snap_fabric_ready,
                     snap_result_valid, snap_result_data, snap_scan_out));
    if (!snap_result_valid && snap_result_data != '0)
      fail($sformatf("result_data %h while result_valid is low%s", snap_result_data,
                     fab_low_edges > 0 ? $sformatf(", fab_clk edge %0d of fabric reset", fab_low_edges) : ""));
    // scan_out has no defined value in functional mode once the chains are stitched (Interface), so only X is
    // judged, above
    if (last_result_valid && !last_result_ready && last_fab_rst_n && snap_fab_rst_n
        && (!snap_result_valid || snap_result_data != last_result_data))
      fail($sformatf("result word %h withdrawn or changed before it was taken", last_result_data));
  endfunction

  // While one reset is still low after the other has risen, neither port may transfer, and the bench offers the
  // first beat throughout. That beat must be taken at the first edge at which fabric_ready is high.
  function automatic void check_release_gap();
    if (gap_reset != "") begin
      gap_edges++;
      if (snap_fabric_ready || snap_result_valid)
        fail($sformatf("fabric_ready %b result_valid %b at edge %0d of the gap, with %s still low", snap_fabric_ready,
                       snap_result_valid, gap_edges, gap_reset));
      if (!snap_fabric_valid) fail($sformatf("no beat offered at edge %0d of the gap", gap_edges));
    end else if (first_access_due && snap_fabric_ready) begin
      first_access_due = 1'b0;
      if (!snap_fabric_valid || accepted_beats != release_accepted)
        fail($sformatf("first beat after the releases not offered at the first edge of fabric_ready, %0d beats taken before",
                       accepted_beats - release_accepted));
      $display("first beat taken %0d fab_clk edges after the second release", fab_edges - release_edge);
    end
  endfunction

  function automatic void drive_ports(bit fabric_taken);
    if (fabric_taken || !fabric_valid) begin
      if (fab_edges > judge_edge && tx_beats.size() > 0 && !chance(gap_pct)) begin
        fabric_valid = 1'b1;
        fabric_data = tx_beats[0];
      end else begin
        fabric_valid = 1'b0;
        fabric_data = gap_pct > 0 ? random_beat() : '0;
      end
    end

    if (fab_edges <= judge_edge) begin
      result_ready = 1'b0;
    end else if (ready_forced >= 0) begin
      result_ready = ready_forced[0];
    end else if (ready_stalls) begin
      if (stall_phase_left == 0) begin
        stall_phase_kind = random_range(0, 2);
        stall_phase_left = stall_phase_kind == 0 ? random_range(1000, 4000) :
                           stall_phase_kind == 1 ? random_range(20, 300) : random_range(200, 1500);
      end
      stall_phase_left--;
      result_ready = stall_phase_kind == 0 ? 1'b0 : stall_phase_kind == 1 ? 1'b1 : chance(50);
    end else begin
      result_ready = chance(ready_pct);
    end
  endfunction

  function automatic void watchdog(bit progress);
    bit busy = tx_beats.size() > 0 || rx_order.size() > 0 || held_pending;
    if (progress || !busy) begin
      stall_count = 0;
    end else if (snap_result_ready && snap_core_rst_n && snap_fab_rst_n) begin
      stall_count++;
      if (stall_count > stall_limit)
        fail($sformatf("no transfer for %0d fab_clk cycles: %0d beats to send, %0d groups outstanding, %0d words of the first",
                       stall_limit, tx_beats.size(), rx_order.size(), rx_words.size()));
    end
  endfunction

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  always @(negedge fab_clk) begin
    bit fabric_taken;
    bit result_taken;
    fabric_taken = snap_fabric_valid && snap_fabric_ready;
    result_taken = snap_result_valid && snap_result_ready;
    check_release_gap();
    check_ports();
    if (fabric_taken) accept_fabric(snap_fabric_data);
    if (result_taken) accept_result(snap_result_data);
    watchdog(fabric_taken || result_taken);
    if (snap_result_valid && !snap_result_ready) begin
      held_cycles++;
      held_run++;
      if (held_run > longest_hold) longest_hold = held_run;
    end else begin
      held_run = 0;
    end
    last_result_valid = snap_result_valid;
    last_result_ready = snap_result_ready;
    last_result_data = snap_result_data;
    last_fab_rst_n = snap_fab_rst_n;
    drive_ports(fabric_taken);
    -> cycle_done;
  end

  // clocks

  task automatic run_core_clock();
    int period_ps = int'(core_period * 1000.0);
    real high = real'(period_ps / 2) / 1000.0;
    real low = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  endtask

  // ports are sampled ahead of the edge, so a zero-delay netlist cannot race the bench
  task automatic run_fab_clock();
    #(fab_phase);
    forever begin
      #(fab_period / 2.0 - sample_lead);
      snap_fabric_valid = fabric_valid;
      snap_fabric_ready = fabric_ready;
      snap_fabric_data = fabric_data;
      snap_result_valid = result_valid;
      snap_result_ready = result_ready;
      snap_result_data = result_data;
      snap_scan_out = scan_out;
      snap_core_rst_n = core_rst_n;
      snap_fab_rst_n = fab_rst_n;
      snap_core_cycles = core_cycles;
      fab_edges++;
      #(sample_lead) fab_clk = 1'b1;
      #(fab_period / 2.0) fab_clk = 1'b0;
    end
  endtask

  // scenario steps

  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_idle();
    while (tx_beats.size() > 0 || rx_order.size() > 0 || held_pending) @(cycle_done);
  endtask

  task automatic wait_accepted(longint count);
    while (accepted_beats < count) @(cycle_done);
  endtask

  task automatic drain();
    int forced = ready_forced;
    ready_forced = 1;
    cycles(drain_edges);
    if (rx_words.size() != 0) fail($sformatf("%0d result words left without a marker", rx_words.size()));
    ready_forced = forced;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    cycles(power_up_edges);
    fab_rst_n = 1'b1;
    #(0.2) core_rst_n = 1'b1;
  endtask

  task automatic core_reset(int settle_edges);
    core_rst_n = 1'b0;
    cycles(settle_edges);
    flush_driver();
    forget_groups();
  endtask

  // called at a falling edge of fab_clk, with an offset that ends before the ports are sampled
  task automatic fabric_reset(real offset);
    #(offset);
    fab_rst_n = 1'b0;
    late_groups = rx_order;
    flush_driver();
    forget_groups();
    cycles(short_hold_edges);
    late_groups.delete();
    fab_rst_n = 1'b1;
  endtask

  // both resets low together, one released, the other a long gap later, then the whole case
  task automatic reset_in_order(bit core_first);
    ready_forced = 1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    cycles(ready_fall_edges + 1);
    queue_case();
    cycles(power_up_edges - ready_fall_edges - 1);
    if (core_first) begin
      core_rst_n = 1'b1;
      gap_reset = "fab_rst_n";
      $display("core_rst_n released first, fab_rst_n low for %0d fab_clk cycles more", release_gap_edges);
    end else begin
      fab_rst_n = 1'b1;
      gap_reset = "core_rst_n";
      $display("fab_rst_n released first, core_rst_n low for %0d fab_clk cycles more", release_gap_edges);
    end
    gap_edges = 0;
    cycles(release_gap_edges);
    if (gap_edges != release_gap_edges) fail($sformatf("gap judged at %0d edges", gap_edges));
    gap_reset = "";
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    first_access_due = 1'b1;
    release_edge = fab_edges;
    release_accepted = accepted_beats;
    ready_forced = -1;
    wait_idle();
    drain();
    if (first_access_due) fail("fabric_ready never rose after the releases");
  endtask

  task automatic run_reset_order();
    reset_in_order(1'b1);
    reset_in_order(1'b0);
  endtask

  task automatic run_plain();
    queue_case();
    power_up();
    wait_idle();
    drain();
  endtask

  task automatic run_reconfig();
    int first_group = group_packet.size() > 0 ? group_packet[0] : packet_first.size();
    queue_beat(random_payload(), -1);
    queue_beat(random_payload(), -1);
    for (int packet = 0; packet < packet_first.size(); packet++) begin
      queue_packet(packet, packet_group[packet]);
      if (packet == first_group) queue_foreign_packets();
    end
    power_up();
    wait_idle();
    drain();
  endtask

  task automatic run_workload();
    measure = 1'b1;
    run_plain();
    if (first_group_core < 0 || last_word_core <= first_group_core) fail("throughput window was not seen");
    begin
      longint window = last_word_core - first_group_core;
      longint step = last_word_core - first_beat_core;
      $display("window %0d core_clk cycles from the first group header to the last result word, whole step %0d",
               window, step);
      $display("FIGURE sustained_pct %.1f", 100.0 * real'(summary_interactions) / (real'(tiles) * real'(window)));
      $display("FIGURE step_pct %.1f", 100.0 * real'(summary_interactions) / (real'(tiles) * real'(step)));
      $display("FIGURE cycles %0d", window);
      $display("FIGURE window_start_ns %.1f", first_group_time);
      $display("FIGURE window_end_ns %.1f", last_word_time);
    end
  endtask

  task automatic run_reset_core();
    int longest = 0;
    int zero;
    for (int packet = 1; packet < packet_first.size(); packet++)
      if (packet_length[packet] > packet_length[longest]) longest = packet;

    // first cut: the middle of the longest packet
    queue_case();
    power_up();
    wait_accepted(packet_first[longest] + packet_length[longest] / 2);
    $display("core reset in beat %0d of %0d of packet %0d", packet_length[longest] / 2, packet_length[longest], longest);
    core_reset(ready_fall_edges + 2);
    queue_case();
    cycles(reset_hold_edges);
    core_rst_n = 1'b1;

    // second cut: while a group's results are leaving, with one word held on the port
    while (groups_done == 0 && rx_words.size() < 3) @(cycle_done);
    ready_forced = 0;
    while (!(snap_result_valid && !snap_result_ready)) @(cycle_done);
    held_pending = 1'b1;
    held_word = snap_result_data;
    held_group = rx_order.size() > 0 ? rx_order[0] : -1;
    $display("core reset with result word %h held, %0d groups complete", held_word, groups_done);
    core_reset(ready_fall_edges + 2);
    queue_beat(random_payload(), -1);
    queue_beat(random_payload(), -1);
    zero = zero_group(0);
    queue_packet(group_packet[0], zero);
    cycles(4);
    ready_forced = -1;
    cycles(reset_hold_edges - 4);
    if (held_pending) fail("word held across core reset was not taken");
    core_rst_n = 1'b1;

    // a group before any configuration, then the whole case again
    wait_idle();
    queue_case();
    wait_idle();
    drain();
  endtask

  task automatic run_reset_fab();
    int cut = group_packet.size() > 2 ? 2 : group_packet.size() - 1;
    int last = group_packet.size() - 1;
    int cut_beats;
    longint taken;
    if (group_packet.size() < 3) fail("reset_fab needs a case with at least three groups");
    for (int packet = 0; packet < group_packet[cut]; packet++) queue_packet(packet, packet_group[packet]);
    queue_packet(group_packet[cut], cut);
    power_up();

    // cut the group packet after most of its i-particles
    cut_beats = packet_length[group_packet[cut]] - 4;
    wait_accepted(packet_first[group_packet[cut]] + cut_beats);
    $display("fabric reset in beat %0d of %0d of group %0d, %0d groups complete", cut_beats,
             packet_length[group_packet[cut]], cut, groups_done);
    fab_rst_n = 1'b0;
    ready_forced = 0;
    result_ready = 1'b0;
    flush_driver();
    forget_groups();
    cycles(ready_fall_edges + 1);

    // the smallest group first, so that slots loaded by the cut group would show
    queue_packet(group_packet[last], last);
    queue_packet(group_packet[cut], cut);
    if (cut + 1 < last) queue_packet(group_packet[cut + 1], cut + 1);
    cycles(reset_hold_edges - ready_fall_edges - 1);
    fab_rst_n = 1'b1;
    ready_forced = -1;
    wait_idle();

    // second reset: result_ready is held low until the result FIFO is full and backs up
    taken = words_taken;
    queue_packet(group_packet[0], 0);
    while (words_taken == taken) @(cycle_done);
    ready_forced = 0;
    cycles(200);
    $display("fabric reset with the result port held for 200 cycles, %0d groups complete", groups_done);
    fab_rst_n = 1'b0;
    flush_driver();
    forget_groups();
    cycles(reset_hold_edges);
    queue_packet(group_packet[cut], cut);
    fab_rst_n = 1'b1;
    ready_forced = -1;
    wait_idle();

    // third: resets while words leave one a cycle, at four points of the low phase of fab_clk
    ready_forced = 1;
    for (int i = 0; i < 4; i++) begin
      int group = cut + 1 + i;
      taken = words_taken;
      queue_packet(group_packet[group], group);
      while (words_taken < taken + 1 + 40 * i) @(cycle_done);
      $display("fabric reset after %0d words of group %0d with result_ready high", words_taken - taken, group);
      fabric_reset(i * (fab_period / 2.0 - sample_lead) / 4.0);
    end
    queue_packet(group_packet[last], last);
    wait_idle();
    drain();
  endtask

  task automatic run_reset_tree();
    int tree = -1;
    int busy;
    int zero;
    longint header_taken;
    foreach (packet_type[p])
      if (packet_type[p] == 1 && tree < 0) tree = p;
    if (tree < 0 || group_packet.size() < 6 || group_packet[0] < tree)
      fail("reset_tree needs a case with a tree ahead of at least six groups");
    for (int packet = 0; packet <= group_packet[0]; packet++) queue_packet(packet, packet_group[packet]);
    power_up();
    wait_idle();

    // a tree header held behind a busy group, cut one to five cycles after it is taken
    for (int delay = 1; delay <= 5; delay++) begin
      busy = 1 + (delay - 1) % 4;
      header_taken = accepted_beats + packet_length[group_packet[busy]] + 1;
      queue_packet(group_packet[busy], busy);
      queue_beat(case_beats[packet_first[tree]], -1);
      wait_accepted(header_taken);
      cycles(delay - 1);
      $display("fabric reset %0d fab_clk cycles after the tree header, group %0d computing", delay, busy);
      fabric_reset((delay - 1) * (fab_period / 2.0 - sample_lead) / 5.0);

      // an empty tree until the next whole tree packet
      zero = zero_group(group_packet.size() - delay);
      queue_packet(group_packet[group_packet.size() - delay], zero);
      zero = zero_group(busy);
      queue_packet(group_packet[busy], zero);
      queue_packet(tree, -1);
      queue_packet(group_packet[busy], busy);
      wait_idle();
    end
    drain();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    if (test_name == "reset_core" || test_name == "reset_fab") case_name = "partial";
    if (test_name == "backpressure" || test_name == "reset_tree") case_name = "wrap";
    if (test_name == "reconfig") begin
      gap_pct = 20;
      ready_pct = 80;
    end
    if (test_name == "reset_order") case_name = "empty";
    if (test_name == "capacity" || test_name == "partial" || test_name == "empty" || test_name == "wrap"
        || test_name == "reset_order") begin
      gap_pct = 10;
      ready_pct = 90;
    end
    if (test_name == "reset_core") gap_pct = 10;
    if (test_name == "backpressure") begin
      gap_pct = 5;
      ready_stalls = 1'b1;
    end
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("gaps=%d", gap_pct));
    void'($value$plusargs("ready=%d", ready_pct));
    void'($value$plusargs("limit_us=%f", limit_us));
    void'($value$plusargs("fab_phase_ns=%f", fab_phase));
    if ($value$plusargs("seed=%d", random_state)) random_state = random_state * 64'h2545_f491_4f6c_dd1d + 1;
    void'($value$plusargs("period_ns=%f", core_period));
    ready_forced = test_name == "workload" || test_name == "smoke" || test_name == "bigleaf" || test_name == "reset_tree"
                   ? 1 : -1;
    $display("run %s on case %s: core_clk %.3f ns, fab_clk %.3f ns, gaps %0d%%, result_ready %s", test_name, case_name,
             core_period, fab_period, gap_pct,
             ready_forced == 1 ? "high" : ready_stalls ? "stalls" : $sformatf("%0d%%", ready_pct));

    load_case(case_name);
    fork
      run_core_clock();
      run_fab_clock();
      begin
        #(limit_us * 1000.0);
        fail($sformatf("time limit of %.0f us", limit_us));
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "reset_tree": run_reset_tree();
      "reset_order": run_reset_order();
      "reconfig": run_reconfig();
      "smoke", "backpressure", "capacity", "partial", "empty", "wrap", "bigleaf": run_plain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d groups checked, %0d result words, %0d beats accepted, %0d core_clk cycles", groups_done, words_taken,
             accepted_beats, core_cycles);
    $display("result words waited %0d fab_clk cycles against result_ready low, at most %0d in a row", held_cycles,
             longest_hold);
    $display("BENCH PASS");
    $finish;
  end

endmodule
