`timescale 1ns/1ps

module force_tile_tb;

  localparam real sample_lead = 0.05;
  localparam int reset_edges = 8;
  localparam int judge_edge = 3;
  localparam int stall_limit = 4000;
  localparam int drain_edges = 300;
  localparam logic [63:0] separator = 64'hffff_ffff_ffff_ffff;

  localparam logic [1:0] kind_load = 2'd1;
  localparam logic [1:0] kind_mark = 2'd2;
  localparam logic [1:0] mark_end = 2'd0;
  localparam logic [1:0] mark_start = 2'd1;
  localparam logic [1:0] mark_clear = 2'd2;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [129:0] src_in = '0;
  logic [63:0] res_in = '0;
  logic res_in_valid = 1'b0;
  logic res_out_ready = 1'b0;
  logic [3:0] scan_in = '0;
  wire [129:0] src_out;
  wire res_in_ready;
  wire [63:0] res_out;
  wire res_out_valid;
  wire [3:0] scan_out;

  force_tile dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .src_in        (src_in),
    .src_out       (src_out),
    .res_in        (res_in),
    .res_in_valid  (res_in_valid),
    .res_in_ready  (res_in_ready),
    .res_out       (res_out),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run options
  string test_name = "tile_basic";
  string case_name = "tile_basic";
  real core_period = 0.943;
  int gap_pct = 0;
  int east_beats = 0;
  int east_pct = 0;
  int east_lead = 1;
  bit ready_stalls = 1'b0;
  bit forward_copies = 1'b0;
  bit reset_after_fall = 1'b0;
  real reset_lag = 0.196;
  longint unsigned random_state = 64'h3c6e_f372_fe94_f82b;

  // case contents
  logic [129:0] file_items[$];
  logic [63:0] file_beats[$];
  int file_reset_wait[int];
  int file_reset_hold[int];
  bit file_reset_load[int];
  logic [129:0] plan[$];
  int reset_wait[int];
  int reset_hold[int];
  bit reset_load[int];
  logic [63:0] expected_beats[$];
  int block_first[$];
  int block_count[$];

  // launch state
  int next_item = 0;
  longint load_earliest = 0;
  longint last_launch = 0;
  int end_marks_sent = 0;
  int launched_items = 0;
  int reset_left = reset_edges;
  bit reset_due = 1'b0;
  int resets_done = 0;

  // resets that cut the case in traffic, then start it again from its first item
  int cut_block[$];
  int cut_hold[$];
  int pass = 0;
  bit restart_due = 1'b0;
  int first_edge_items = 0;
  int first_edge_beats = 0;

  // checking state
  logic [129:0] expected_src[longint];
  int east_outstanding[logic [63:0]];
  int east_sent = 0;
  int east_received = 0;
  logic [63:0] own_words[$];
  int blocks_done = 0;
  int out_low_run = 0;
  int in_low_run = 0;
  int out_lead = 0;
  int stall_count = 0;
  int stall_left = 0;
  int stall_kind = 0;
  int phase = 3;
  int forwarded_loads = 0;
  bit [3:0] forward_phases = '0;
  int passed_items = 0;

  // tile outputs just before each rising edge
  longint edges = 0;
  logic [129:0] snap_src_in = '0;
  logic [129:0] snap_src_out = '0;
  logic [63:0] snap_res_in = '0;
  logic snap_res_in_valid = 1'b0;
  logic snap_res_in_ready = 1'b0;
  logic [63:0] snap_res_out = '0;
  logic snap_res_out_valid = 1'b0;
  logic snap_res_out_ready = 1'b0;
  logic [3:0] snap_scan_out = '0;
  logic snap_rst_n = 1'b0;
  int low_edges = 0;
  event cycle_done;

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

  function automatic void read_hex(string path, int digits, bit items);
    int file;
    int line_number = 0;
    string line;
    logic [129:0] value;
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
      if (items) file_items.push_back(value);
      else file_beats.push_back(value[63:0]);
    end
    $fclose(file);
  endfunction

  // resets.txt: one reset a line, "ITEM WAIT HOLD LOAD", applied before item ITEM is launched
  function automatic void read_resets(string path);
    int file;
    int line_number = 0;
    int item;
    int wait_edges;
    int hold_edges;
    int load;
    string line;
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      line = trimmed(line);
      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//")) continue;
      if ($sscanf(line, "%d %d %d %d", item, wait_edges, hold_edges, load) != 4 || item < 1 || item >= file_items.size()
          || wait_edges < 0 || hold_edges < 1 || load < 0 || load > 1 || file_reset_wait.exists(item))
        fail($sformatf("%s line %0d is not a reset before a later item: '%s'", path, line_number, line));
      file_reset_wait[item] = wait_edges;
      file_reset_hold[item] = hold_edges;
      file_reset_load[item] = load[0];
    end
    $fclose(file);
  endfunction

  function automatic bit is_mark(logic [129:0] item, logic [1:0] mark);
    return item[128:127] == kind_mark && item[121:120] == mark;
  endfunction

  function automatic void load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    int end_marks = 0;
    logic [63:0] block[$];

    read_hex({folder, "items.hex"}, 33, 1'b1);
    read_hex({folder, "expected.hex"}, 16, 1'b0);
    if (file_items.size() == 0) fail($sformatf("%s items.hex holds no items", name));
    read_resets({folder, "resets.txt"});
    foreach (file_items[i]) begin
      if (!file_items[i][129]) fail($sformatf("%s items.hex line %0d has no valid bit", name, i));
      if (file_items[i][128:127] == kind_load && file_items[i][126:124] != 3'd0)
        fail($sformatf("%s items.hex line %0d is a load with a hop count", name, i));
      if (is_mark(file_items[i], mark_end)) end_marks++;
    end

    foreach (file_beats[i]) begin
      if (file_beats[i] == separator) begin
        block.sort();
        block_first.push_back(expected_beats.size());
        block_count.push_back(block.size());
        foreach (block[k]) expected_beats.push_back(block[k]);
        block.delete();
      end else begin
        block.push_back(file_beats[i]);
      end
    end
    if (block.size() != 0) fail($sformatf("%s expected.hex ends without a separator", name));
    if (block_count.size() != end_marks)
      fail($sformatf("%s: %0d end marks against %0d result blocks", name, end_marks, block_count.size()));
    $display("case %s: %0d items, %0d end marks, %0d result beats, %0d resets", name, file_items.size(), end_marks,
             expected_beats.size(), file_reset_wait.num());
  endfunction

  function automatic logic [129:0] passing_load();
    return {1'b1, kind_load, 3'(random_range(1, 7)), 2'd0, 2'(random_range(0, 3)), 14'd0, 10'(random_word()),
            random_word(), random_word(), random_word()};
  endfunction

  // the launch plan: the case's items, with extra loads for other tiles and a cleared set of slots
  function automatic void build_plan();
    bit [3:0] used = '0;
    bit [3:0] clear_used = 4'hf;
    int group_load = -1;
    int clear_load = -1;
    foreach (file_items[i]) begin
      if (file_items[i][128:127] == kind_load) begin
        used[file_items[i][121:120]] = 1'b1;
        if (group_load < 0) group_load = i;
      end
      if (is_mark(file_items[i], mark_start)) begin
        if (group_load >= 0 && $countones(used) < $countones(clear_used)) begin
          clear_used = used;
          clear_load = group_load;
        end
        used = '0;
        group_load = -1;
      end
    end
    if (forward_copies && clear_load < 0) $display("every group loads every slot, so the clear mark is not observable");

    foreach (file_items[i]) begin
      if (file_reset_wait.exists(i)) begin
        reset_wait[plan.size()] = file_reset_wait[i];
        reset_hold[plan.size()] = file_reset_hold[i];
        reset_load[plan.size()] = file_reset_load[i];
      end
      if (forward_copies && i == clear_load) begin
        for (int slot = 0; slot < 4; slot++) begin
          logic [129:0] junk = {1'b1, kind_load, 3'd0, 2'd0, 2'(slot), 14'd0, 10'(random_word()), random_word(),
                                random_word(), random_word()};
          if (!clear_used[slot]) plan.push_back(junk);
        end
        plan.push_back({1'b1, kind_mark, 5'd0, mark_clear, 24'd0, 96'd0});
      end
      if (forward_copies && file_items[i][128:127] == kind_load) begin
        if (chance(50)) plan.push_back(passing_load());
        plan.push_back(file_items[i]);
        plan.push_back(passing_load());
      end else begin
        plan.push_back(file_items[i]);
        if (forward_copies && chance(30)) plan.push_back(passing_load());
      end
    end
  endfunction

  // the west neighbour's view of the tile at every rising edge

  function automatic void expect_src(longint edge_index, logic [129:0] item);
    if (expected_src.exists(edge_index))
      fail($sformatf("two items due on src_out at edge %0d: %h and %h", edge_index, expected_src[edge_index], item));
    expected_src[edge_index] = item;
  endfunction

  function automatic void check_src();
    logic [129:0] due = '0;

    // Items in the tile when its reset is sampled are lost, and nothing leaves while it is low, except that the
    // first edge can still show the item due there, launched before rst_n fell.
    if (!snap_rst_n) begin
      longint lost[$];
      if (low_edges == 1 && expected_src.exists(edges)) due = expected_src[edges];
      foreach (expected_src[edge_index]) lost.push_back(edge_index);
      foreach (lost[i]) expected_src.delete(lost[i]);
      if (snap_src_out != '0 && snap_src_out !== due)
        fail($sformatf("src_out %h at edge %0d, edge %0d at which rst_n is sampled low, where only %0s may show",
                       snap_src_out, edges, low_edges, low_edges == 1 ? $sformatf("zero or %h", due) : "zero"));
      if (snap_src_out != '0) first_edge_items++;
      return;
    end

    if (expected_src.exists(edges)) begin
      due = expected_src[edges];
      expected_src.delete(edges);
      passed_items++;
    end
    if (snap_src_out !== due)
      fail($sformatf("src_out at edge %0d (phase %0d): got %h expected %h", edges, phase, snap_src_out, due));

    if (!snap_src_in[129]) return;
    if (snap_src_in[128:127] != kind_load) begin
      expect_src(edges + 4, snap_src_in);
    end else if (snap_src_in[126:124] != 3'd0) begin
      logic [129:0] item = snap_src_in;
      item[126:124] = item[126:124] - 3'd1;
      if (phase == 0) fail("bench launched a load in phase 3");
      expect_src(edges + (phase == 3 ? 2 : 1), item);
      forwarded_loads++;
      forward_phases[phase] = 1'b1;
    end
  endfunction

  function automatic void compare_block();
    int first = block_first[blocks_done];
    int wrong = 0;
    int first_wrong = -1;
    own_words.sort();
    foreach (own_words[i]) begin
      if (own_words[i] != expected_beats[first + i]) begin
        if (first_wrong < 0) first_wrong = i;
        wrong++;
      end
    end
    if (wrong > 0)
      fail($sformatf("end mark %0d: %0d of %0d sorted beats differ, first at %0d: got %h expected %h", blocks_done,
                     wrong, own_words.size(), first_wrong, own_words[first_wrong], expected_beats[first + first_wrong]));
    own_words.delete();
    blocks_done++;
  endfunction

  function automatic void close_empty_blocks();
    while (blocks_done < end_marks_sent && blocks_done < block_count.size() && block_count[blocks_done] == 0)
      blocks_done++;
  endfunction

  function automatic void take_result(logic [63:0] beat);
    if (east_outstanding.exists(beat)) begin
      east_outstanding[beat]--;
      if (east_outstanding[beat] == 0) east_outstanding.delete(beat);
      east_received++;
      return;
    end
    close_empty_blocks();
    if (blocks_done >= block_count.size()) fail($sformatf("result beat %h beyond the expected results", beat));
    if (blocks_done >= end_marks_sent) fail($sformatf("result beat %h before its end mark was sent", beat));
    own_words.push_back(beat);
    if (own_words.size() == block_count[blocks_done]) compare_block();
  endfunction

  function automatic int copies(logic [63:0] beat, int first, int count);
    int found = 0;
    for (int i = first; i < first + count; i++)
      if (expected_beats[i] == beat) found++;
    return found;
  endfunction

  // a beat from the east not yet returned, or one of the own beats still due for the end mark in progress
  function automatic bit in_flight(logic [63:0] beat);
    int taken = 0;
    if (east_outstanding.exists(beat)) return 1'b1;
    close_empty_blocks();
    if (blocks_done >= end_marks_sent || blocks_done >= block_count.size()) return 1'b0;
    foreach (own_words[i])
      if (own_words[i] == beat) taken++;
    return copies(beat, block_first[blocks_done], block_count[blocks_done]) > taken;
  endfunction

  // beats inside the tile when rst_n is sampled low are lost, but those taken before must have been right
  function automatic void lose_results();
    foreach (own_words[i]) begin
      int taken = 0;
      foreach (own_words[k])
        if (own_words[k] == own_words[i]) taken++;
      if (copies(own_words[i], block_first[blocks_done], block_count[blocks_done]) < taken)
        fail($sformatf("end mark %0d: beat %h, taken before the reset, is not one of its results", blocks_done,
                       own_words[i]));
    end
    own_words.delete();
    east_outstanding.delete();
  endfunction

  function automatic void check_results();
    if (!snap_rst_n) begin
      if (snap_res_out_valid && low_edges == 1) begin
        if (!in_flight(snap_res_out))
          fail($sformatf("res_out beat %h at edge %0d, the first at which rst_n is sampled low, is no beat in flight",
                         snap_res_out, edges));
        first_edge_beats++;
      end else if (snap_res_out_valid || snap_res_out != '0) begin
        fail($sformatf("res_out %h res_out_valid %b at edge %0d, edge %0d at which rst_n is sampled low", snap_res_out,
                       snap_res_out_valid, edges, low_edges));
      end
      lose_results();
      out_low_run = snap_res_out_ready ? 0 : out_low_run + 1;
      in_low_run = snap_res_in_ready ? 0 : in_low_run + 1;
      return;
    end

    if (snap_res_out_valid) begin
      if (out_low_run >= 1)
        fail($sformatf("res_out beat %h launched %0d edges after res_out_ready was sampled low", snap_res_out,
                       out_low_run));
      if (out_low_run > out_lead) out_lead = out_low_run;
      take_result(snap_res_out);
    end else if (snap_res_out != '0) begin
      fail($sformatf("res_out %h while res_out_valid is low", snap_res_out));
    end
    out_low_run = snap_res_out_ready ? 0 : out_low_run + 1;

    if (snap_res_in_valid) begin
      if (east_outstanding.exists(snap_res_in)) east_outstanding[snap_res_in]++;
      else east_outstanding[snap_res_in] = 1;
    end
    in_low_run = snap_res_in_ready ? 0 : in_low_run + 1;
  endfunction

  // the launches of both neighbours at every falling edge

  function automatic void launch_item();
    logic [129:0] item;
    bit eligible;
    src_in = '0;
    if (!rst_n || reset_left > 0 || next_item >= plan.size()) return;

    // A reset waits for the results of every end mark sent and for the beats from the east. With LOAD set, a
    // load for another tile goes in phase 2 and arrives in phase 3, the last phase before rst_n is sampled low,
    // so it must be lost rather than forwarded.
    if (reset_wait.exists(next_item) && !reset_due) begin
      close_empty_blocks();
      if (blocks_done == end_marks_sent && east_outstanding.num() == 0 && edges - last_launch >= reset_wait[next_item]
          && (!reset_load[next_item] || phase == 2)) begin
        $display("reset for %0d edges before item %0d at edge %0d", reset_hold[next_item], next_item, edges);
        if (reset_load[next_item]) src_in = passing_load();
        reset_left = reset_hold[next_item];
        reset_due = 1'b1;
        resets_done++;
        load_earliest = 0;
      end
      return;
    end
    reset_due = 1'b0;

    if (chance(gap_pct)) return;
    item = plan[next_item];
    if (item[128:127] == kind_load) begin
      eligible = phase != 3 && edges >= load_earliest;
    end else begin
      eligible = phase == 3;
      if (is_mark(item, mark_end)) begin
        close_empty_blocks();
        eligible = eligible && blocks_done == end_marks_sent;
      end
    end
    if (!eligible) return;
    src_in = item;
    next_item++;
    launched_items++;
    last_launch = edges;
    if (is_mark(item, mark_end)) end_marks_sent++;
    if (is_mark(item, mark_start) || is_mark(item, mark_clear)) load_earliest = edges + 5;
  endfunction

  function automatic void launch_east();
    logic [63:0] beat;
    res_in_valid = 1'b0;
    res_in = '0;
    if (!rst_n || reset_left > 0 || reset_wait.exists(next_item) || east_sent >= east_beats || in_low_run > east_lead
        || !chance(east_pct))
      return;
    beat = {4'(random_word()), 2'(random_range(0, 2)), 10'(random_word()), 16'(random_word()), random_word()};
    res_in_valid = 1'b1;
    res_in = beat;
    east_sent++;
  endfunction

  function automatic void drive_ready();
    if (edges <= judge_edge) begin
      res_out_ready = 1'b0;
    end else if (!ready_stalls) begin
      res_out_ready = 1'b1;
    end else begin
      if (stall_left == 0) begin
        stall_kind = random_range(0, 2);
        stall_left = stall_kind == 0 ? random_range(20, 400) : random_range(5, 80);
      end
      stall_left--;
      res_out_ready = stall_kind == 0 ? 1'b0 : stall_kind == 1 ? 1'b1 : chance(50);
    end
  endfunction

  function automatic bit finished();
    close_empty_blocks();
    return pass >= cut_block.size() && next_item >= plan.size() && blocks_done >= block_count.size()
           && east_sent >= east_beats && east_outstanding.num() == 0 && expected_src.num() == 0;
  endfunction

  // A cut falls as from the column's reset register, after the falling edge at which the tile launched an item
  // and a result beat, while its own beats of the chosen end mark are leaving and beats from the east are inside.
  function automatic bit cut_now();
    close_empty_blocks();
    return pass < cut_block.size() && rst_n && reset_left == 0 && !restart_due && src_out[129] && res_out_valid
           && east_outstanding.num() > 0 && own_words.size() > 0 && blocks_done == cut_block[pass];
  endfunction

  function automatic void move_reset();
    if (cut_now()) begin
      $display("reset for %0d edges at edge %0d, %0d ps after a falling edge, with %0d of %0d beats of end mark %0d taken and %0d beats from the east inside",
               cut_hold[pass], edges + 1, int'(reset_lag * 1000.0), own_words.size(), block_count[blocks_done],
               blocks_done, east_outstanding.num());
      reset_left = cut_hold[pass];
      restart_due = 1'b1;
      resets_done++;
    end
    rst_n = reset_left == 0;
    if (reset_left > 0) reset_left--;
  endfunction

  // the case starts again from its first item on a tile fresh from reset
  function automatic void restart_case();
    pass++;
    restart_due = 1'b0;
    next_item = 0;
    end_marks_sent = 0;
    blocks_done = 0;
    load_earliest = 0;
  endfunction

  function automatic void watchdog(bit progress);
    if (progress || finished()) stall_count = 0;
    else if (snap_res_out_ready && snap_rst_n) stall_count++;
    if (stall_count > stall_limit)
      fail($sformatf("no progress for %0d cycles: item %0d of %0d, %0d of %0d result blocks, %0d east beats outstanding",
                     stall_limit, next_item, plan.size(), blocks_done, block_count.size(), east_outstanding.num()));
  endfunction

  always @(negedge core_clk) begin
    bit judging;
    judging = edges > judge_edge;
    low_edges = snap_rst_n ? 0 : low_edges + 1;
    phase = snap_rst_n ? (phase + 1) % 4 : 3;
    if (judging) begin
      // scan_out has no defined value in functional mode once the chains are stitched, so only X is judged
      if ($isunknown({snap_src_out, snap_res_out, snap_res_out_valid, snap_res_in_ready, snap_scan_out}))
        fail($sformatf("unknown output: src_out %h res_out %h res_out_valid %b res_in_ready %b scan_out %b",
                       snap_src_out, snap_res_out, snap_res_out_valid, snap_res_in_ready, snap_scan_out));
      check_src();
      check_results();
    end
    if (!snap_rst_n && restart_due) restart_case();
    watchdog(snap_src_in[129] || snap_res_out_valid || snap_res_in_valid);
    launch_item();
    launch_east();
    drive_ready();
    -> cycle_done;
  end

  task automatic run_clock();
    int period_ps = int'(core_period * 1000.0);
    real high = real'(period_ps / 2) / 1000.0;
    real low = real'(period_ps - period_ps / 2) / 1000.0;
    if (reset_after_fall && reset_lag >= low - sample_lead) fail("the reset lag does not fit the low phase");
    forever begin
      if (reset_after_fall) begin
        #(reset_lag);
        move_reset();
        #(low - sample_lead - reset_lag);
      end else begin
        #(low - sample_lead);
      end
      snap_src_in = src_in;
      snap_src_out = src_out;
      snap_res_in = res_in;
      snap_res_in_valid = res_in_valid;
      snap_res_in_ready = res_in_ready;
      snap_res_out = res_out;
      snap_res_out_valid = res_out_valid;
      snap_res_out_ready = res_out_ready;
      snap_scan_out = scan_out;
      snap_rst_n = rst_n;
      edges++;
      #(sample_lead) core_clk = 1'b1;

      // Unless it follows the falling edge, rst_n moves a quarter period after the rising edge, so that no
      // falling-edge register of the tile races it.
      if (reset_after_fall) begin
        #(high) core_clk = 1'b0;
      end else begin
        #(high / 2.0);
        rst_n = reset_left == 0;
        if (reset_left > 0) reset_left--;
        #(high - high / 2.0) core_clk = 1'b0;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name == "tile_r1" ? "tile_r1" : test_name == "feedthrough" ? "tile_table" : "tile_basic";
    if (test_name == "hop") begin
      forward_copies = 1'b1;
      gap_pct = 20;
    end
    if (test_name == "feedthrough") begin
      east_beats = 300;
      east_pct = 40;
    end
    if (test_name == "backpressure") begin
      east_beats = 600;
      east_pct = 100;
      ready_stalls = 1'b1;
      gap_pct = 10;
    end
    if (test_name == "reset_falling") begin
      reset_after_fall = 1'b1;
      east_beats = 1200;
      east_pct = 40;
      cut_block = '{1, 3};
      cut_hold = '{3, 1};
    end
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("east_lead=%d", east_lead));
    if ($value$plusargs("seed=%d", random_state)) random_state = random_state * 64'h2545_f491_4f6c_dd1d + 1;
    void'($value$plusargs("period_ns=%f", core_period));
    if (test_name != "tile_basic" && test_name != "tile_r1" && test_name != "hop" && test_name != "feedthrough"
        && test_name != "backpressure" && test_name != "reset_falling")
      fail($sformatf("unknown test %s", test_name));
    $display("run %s on case %s: core_clk %.3f ns", test_name, case_name, core_period);

    load_case(case_name);
    build_plan();
    fork
      run_clock();
    join_none

    while (!finished()) begin
      @(cycle_done);
      close_empty_blocks();
      if (pass < cut_block.size() && next_item >= plan.size() && blocks_done >= block_count.size())
        fail($sformatf("pass %0d of the case ended before its reset found traffic to cut", pass));
    end
    repeat (drain_edges) @(cycle_done);
    if (!finished()) fail("results arrived after the last expected one");
    if (own_words.size() != 0) fail($sformatf("%0d result beats beyond the expected results", own_words.size()));

    $display("%0d items launched, %0d passed east, %0d loads forwarded, %0d end marks, %0d east beats passed west, %0d resets",
             launched_items, passed_items, forwarded_loads, end_marks_sent, east_received, resets_done);
    if (forward_copies) $display("loads forwarded after arriving in phases %b", forward_phases);
    if (cut_block.size() > 0)
      $display("%0d passes of the case, the first %0d cut; at the first edge of the cuts %0d items showed on src_out and %0d beats on res_out",
               pass + 1, cut_block.size(), first_edge_items, first_edge_beats);
    $display("res_out beats were captured up to %0d edges after res_out_ready was first sampled low", out_lead);
    $display("BENCH PASS");
    $finish;
  end

endmodule
