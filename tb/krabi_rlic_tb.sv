`timescale 1ns/1ps

module krabi_rlic_tb;

  localparam real FE_PERIOD_NS = 50.862;
  localparam int SLOT_CHIPS = 2048;
  localparam int SLOT_SAMPLES = 4096;
  localparam int PASS_LIMIT = 16600;
  localparam int PASS_FLOOR = 2047 * 8;
  localparam int DM_LATENCY_LIMIT = 6;
  localparam int QUEUE_DEPTH = 8;
  localparam int READY_MARGIN = 48;

  // stimulus and expected layouts, as tests/cases/generate.py writes them
  localparam int TIMING_BASE = 'h0000;
  localparam int TIMING_NAMES_BASE = 'h0040;
  localparam int CONTEXT_NAMES_BASE = 'h0060;
  localparam int SYMBOL_NAMES_BASE = 'h0080;
  localparam int CONTEXT_BASE = 'h0100;
  localparam int SYMBOL_BASE = 'h0200;
  localparam int SAMPLE_BASE = 'h1000;
  localparam int STIMULUS_WORDS = 'h5000;
  localparam int IMAGE_NAMES_BASE = 'h0000;
  localparam int ESTIMATE_NAMES_BASE = 'h0020;
  localparam int ESTIMATE_BASE = 'h0100;
  localparam int IMAGE_BASE = 'h1000;
  localparam int EXPECTED_WORDS = 'h1000 + 16 * SLOT_CHIPS;

  localparam int OP_CONTEXT = 1;
  localparam int OP_CANCEL = 2;
  localparam int OP_REESTIMATE = 3;
  localparam int OP_TIMING = 4;

  localparam int STS_DONE = 1;
  localparam int STS_FENCED = 2;
  localparam int STS_REFUSED = 3;
  localparam int STS_ECHO = 4;
  localparam int STS_ESTIMATES = 5;

  localparam int RESET_FE = 1;
  localparam int RESET_CORE = 2;
  localparam int RESET_BOTH = 3;

  localparam int FORMULA = -1;

  logic        clk_core;
  logic        clk_fe;
  logic        rst_core_n;
  logic        rst_fe_n;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [63:0] cmd_data;
  logic        cmd_last;
  logic        sts_valid;
  logic        sts_ready;
  logic [63:0] sts_data;
  logic        sts_last;
  logic        sym_valid;
  logic        sym_ready;
  logic [31:0] sym_data;
  logic        sym_last;
  logic        dm_req_valid;
  logic        dm_req_ready;
  logic [13:0] dm_req_addr;
  logic        dm_rsp_valid;
  logic [63:0] dm_rsp_data;
  logic        fe_valid;
  logic [31:0] fe_data;
  logic        fe_slot_start;
  logic        fe_subframe_start;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        scan_fe_in;
  logic        scan_fe_out;

  krabi_rlic dut (
    .clk_core(clk_core),
    .clk_fe(clk_fe),
    .rst_core_n(rst_core_n),
    .rst_fe_n(rst_fe_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data),
    .sts_last(sts_last),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .sym_last(sym_last),
    .dm_req_valid(dm_req_valid),
    .dm_req_ready(dm_req_ready),
    .dm_req_addr(dm_req_addr),
    .dm_rsp_valid(dm_rsp_valid),
    .dm_rsp_data(dm_rsp_data),
    .fe_valid(fe_valid),
    .fe_data(fe_data),
    .fe_slot_start(fe_slot_start),
    .fe_subframe_start(fe_subframe_start),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_fe_in(scan_fe_in),
    .scan_fe_out(scan_fe_out)
  );

  string test_name;
  int unsigned seed;
  real core_period;
  real fe_period;
  real fe_fast_period;
  real reset_min_ns;
  bit failed;
  longint cycle;
  realtime core_edge_time;

  logic [63:0] stimulus [STIMULUS_WORDS];
  bit window_armed;
  int core_reset_count;
  int edges_since_release;
  realtime core_assert_time;
  longint release_cycle;
  logic [63:0] expected [EXPECTED_WORDS];

  // status link monitor

  localparam int MAX_PACKETS = 4096;

  logic [63:0] packet_word [MAX_PACKETS][17];
  int packet_length [MAX_PACKETS];
  longint packet_cycle [MAX_PACKETS];
  bit packet_taken [MAX_PACKETS];
  int packet_count;
  logic [63:0] assembly [17];
  int assembly_length;
  bit sts_held;
  logic [63:0] sts_held_data;
  logic sts_held_last;
  int sts_stall_percent;
  bit tag_issued [256];

  function automatic string describe_packet(input int index);
    logic [63:0] word;
    word = packet_word[index][0];
    return $sformatf("type %0d tag %0d user %0d ring %0d word %016h (%0d words, cycle %0d)", word[63:60], word[59:52],
                     word[51:46], word[45:43], word, packet_length[index], packet_cycle[index]);
  endfunction

  // reporting

  string failure;

  function automatic void fail_now(input string message);
    if (!failed)
      failure = message;
    failed = 1'b1;
  endfunction

  // the failing thread stops here, and report_failure ends the run
  task automatic fail(input string message);
    fail_now(message);
    wait (1'b0);
  endtask

  task automatic report_failure();
    wait (failed);
    $display("BENCH FAIL %s (at %0.3f ns, core cycle %0d)", failure, $realtime, cycle);
    for (int i = packet_count > 8 ? packet_count - 8 : 0; i < packet_count; i++)
      $display("  status packet %0d%s: %s", i, packet_taken[i] ? "" : " (not taken by a check)", describe_packet(i));
    $finish;
  endtask

  bit quiet;

  function automatic void note(input string message);
    if (!failed && !quiet)
      $display("[%0d] %s", cycle, message);
  endfunction

  // clocks

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      if (!clk_core) begin
        cycle++;
        core_edge_time = $realtime;
      end
      clk_core = ~clk_core;
    end
  endtask

  task automatic run_fe_clock(input real phase);
    #(phase);
    forever begin
      #(fe_period / 2.0);
      clk_fe = ~clk_fe;
    end
  endtask

  // Inputs change a quarter period after the rising edge and outputs are sampled on the falling edge, because a
  // simulator may let a flop see an input that a resumed task assigns in the same time step as the edge.
  task automatic drive_point();
    @(posedge clk_core);
    #(core_period / 4.0);
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_fe(input int count);
    repeat (count) @(posedge clk_fe);
  endtask

  // lookups in the generated files

  function automatic int find_name(input int base, input int count, input logic [31:0] name, input string kind);
    for (int i = 0; i < count; i++)
      if (stimulus[base + i][63:32] == name)
        return i;
    fail_now($sformatf("the stimulus has no %s named '%s'", kind, name));
    return 0;
  endfunction

  function automatic int context_entry(input logic [31:0] name);
    return find_name(CONTEXT_NAMES_BASE, 32, name, "context");
  endfunction

  function automatic int context_user(input int entry);
    return int'(stimulus[CONTEXT_NAMES_BASE + entry][5:0]);
  endfunction

  function automatic int context_subpacket(input int entry, input int ring);
    return (int'(stimulus[CONTEXT_NAMES_BASE + entry][13:12]) + ring / 4) % 4;
  endfunction

  function automatic int timing_set(input logic [31:0] name);
    return find_name(TIMING_NAMES_BASE, 16, name, "timing set");
  endfunction

  function automatic int image_base(input logic [31:0] name);
    for (int i = 0; i < 16; i++)
      if (expected[IMAGE_NAMES_BASE + i][63:32] == name)
        return IMAGE_BASE + SLOT_CHIPS * i;
    fail_now($sformatf("the expected results of test=%s have no image '%s'", test_name, name));
    return 0;
  endfunction

  function automatic int estimate_base(input logic [31:0] name);
    for (int i = 0; i < 16; i++)
      if (expected[ESTIMATE_NAMES_BASE + i][63:32] == name)
        return ESTIMATE_BASE + 16 * i;
    fail_now($sformatf("the expected results of test=%s have no estimates '%s'", test_name, name));
    return 0;
  endfunction

  function automatic logic [31:0] formula_sample(input int tag, input int chip, input int phase);
    logic [31:0] x;
    x = 32'(tag) * 32'h9e3779b9 ^ 32'(chip) * 32'h85ebca6b ^ 32'(phase + 1) * 32'hc2b2ae35;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [63:0] source_word(input int source, input int tag, input int chip);
    if (source == FORMULA)
      return {formula_sample(tag, chip, 1), formula_sample(tag, chip, 0)};
    return stimulus[SAMPLE_BASE + SLOT_CHIPS * source + chip];
  endfunction


  function automatic int packet_words_for(input logic [3:0] kind);
    case (kind)
      4'd1, 4'd2, 4'd3, 4'd6: return 1;
      4'd4: return 2;
      4'd5: return 17;
      default: return 0;
    endcase
  endfunction

  // bits that a status word may set; every other bit is zero
  function automatic logic [63:0] status_fields(input logic [3:0] kind, input int word);
    logic [63:0] header;
    header = 64'hFFFF_F800_0000_0000;
    case (kind)
      4'd1: return header | 64'h0000_0000_0000_FFFF;
      4'd2: return header | 64'h0000_0080_0000_0000;
      4'd3: return header | 64'h0000_000F_0000_0000;
      4'd4: return word == 0 ? header | 64'h0000_0000_FFFF_FFFF : 64'h0000_03FF_FFFF_FFFF;
      4'd5: return word == 0 ? header : 64'h03C0_00FF_FFFF_FFFF;
      4'd6: return 64'hF000_0000_0000_0000;
      default: return 64'd0;
    endcase
  endfunction

  bit sts_hold;

  always @(negedge clk_core) begin
    if (!rst_core_n || !window_armed) begin
      assembly_length = 0;
      sts_held = 1'b0;
    end else begin
      if (sts_held && !(sts_valid === 1'b1 && sts_data === sts_held_data && sts_last === sts_held_last))
        fail_now($sformatf("sts_valid or sts_data changed before the transfer (held %016h, now valid %b data %016h)",
                           sts_held_data, sts_valid, sts_data));
      if (sts_valid && sts_ready) begin
        if (assembly_length == 17)
          fail_now("status packet longer than 17 words");
        assembly[assembly_length] = sts_data;
        assembly_length++;
        if (sts_last) begin
          if (packet_words_for(assembly[0][63:60]) != assembly_length)
            fail_now($sformatf("status packet of type %0d has %0d words", assembly[0][63:60], assembly_length));
          for (int i = 0; i < assembly_length; i++)
            if ((assembly[i] & ~status_fields(assembly[0][63:60], i)) != 64'd0)
              fail_now($sformatf("word %0d of a status packet of type %0d sets %016h outside its fields: %016h", i,
                                 assembly[0][63:60], assembly[i] & ~status_fields(assembly[0][63:60], i), assembly[i]));
          if (assembly[0][63:60] != 4'd6 && !(assembly[0][63:60] == 4'd3 && assembly[0][35:32] == 4'd6)
              && !tag_issued[assembly[0][59:52]])
            fail_now($sformatf("status packet for tag %0d, which no command carried: %016h", assembly[0][59:52],
                               assembly[0]));
          if (packet_count == MAX_PACKETS)
            fail_now("too many status packets");
          for (int i = 0; i < 17; i++)
            packet_word[packet_count][i] = i < assembly_length ? assembly[i] : 64'd0;
          packet_length[packet_count] = assembly_length;
          packet_cycle[packet_count] = cycle + 1;
          packet_taken[packet_count] = 1'b0;
          packet_count++;
          assembly_length = 0;
        end
      end
      sts_held = sts_valid && !sts_ready;
      sts_held_data = sts_data;
      sts_held_last = sts_last;
    end
  end

  task automatic run_sts_ready();
    forever begin
      drive_point();
      sts_ready = !sts_hold && !(sts_stall_percent > 0 && $urandom_range(99) < sts_stall_percent);
    end
  endtask


  localparam int MATCH_TAG = 0;
  localparam int MATCH_INGRESS_RESET = 1;
  localparam int MATCH_SYMBOL_REFUSAL = 2;

  // status words from the symbol stage and the ingress carry no tag, so they are found by type
  function automatic int find_packet(input int match, input int key, input int from);
    for (int i = from; i < packet_count; i++) begin
      logic [63:0] word;
      word = packet_word[i][0];
      if (packet_taken[i])
        continue;
      case (match)
        MATCH_INGRESS_RESET:
          if (word[63:60] == 4'd6)
            return i;
        MATCH_SYMBOL_REFUSAL:
          if (word[63:60] == 4'd3 && word[35:32] == 4'd6 && int'(word[51:46]) == key)
            return i;
        default:
          if (word[63:60] != 4'd6 && !(word[63:60] == 4'd3 && word[35:32] == 4'd6) && int'(word[59:52]) == key)
            return i;
      endcase
    end
    return -1;
  endfunction

  function automatic int packet_index_of(input int tag);
    for (int i = 0; i < packet_count; i++)
      if (packet_word[i][0][63:60] != 4'd6 && int'(packet_word[i][0][59:52]) == tag)
        return i;
    return -1;
  endfunction

  task automatic wait_packet(input int kind, input int tag, input int timeout, input string what, output int index);
    longint deadline;
    int scanned;
    deadline = cycle + timeout;
    scanned = -1;
    forever begin
      if (packet_count != scanned) begin
        scanned = packet_count;
        index = find_packet(kind, tag, 0);
        if (index >= 0) begin
          packet_taken[index] = 1'b1;
          return;
        end
      end
      if (cycle > deadline)
        fail($sformatf("no status packet for %s within %0d cycles", what, timeout));
      @(posedge clk_core);
    end
  endtask


  // demodulator port monitor; latency counts the cycles from the one in which a request is accepted to the one in
  // which its response is valid

  logic [63:0] dm_buffer [SLOT_CHIPS];
  bit dm_filled [SLOT_CHIPS];
  int dm_outstanding_addr [$];
  longint dm_outstanding_cycle [$];
  int dm_histogram [DM_LATENCY_LIMIT + 1];
  int dm_max_latency;
  int dm_last_latency;
  int dm_stall_percent;
  bit dm_trace;
  int trace_address [$];
  logic [63:0] trace_data [$];
  longint trace_cycle [$];

  function automatic string latency_histogram();
    string text;
    text = "";
    for (int i = 0; i <= DM_LATENCY_LIMIT; i++)
      if (dm_histogram[i] > 0)
        text = {text, $sformatf("%0d reads in %0d,", dm_histogram[i], i)};
    return text;
  endfunction

  always @(negedge clk_core) begin
    if (!rst_core_n || !window_armed) begin
      dm_outstanding_addr.delete();
      dm_outstanding_cycle.delete();
    end else begin
      if (dm_rsp_valid) begin
        int latency;
        int address;
        if (dm_outstanding_addr.size() == 0)
          fail_now("dm_rsp_valid with no request outstanding");
        address = dm_outstanding_addr.pop_front();
        latency = int'(cycle - dm_outstanding_cycle.pop_front());
        if (latency > DM_LATENCY_LIMIT)
          fail_now($sformatf("demodulator read of ring %0d chip %0d answered after %0d cycles", address >> 11,
                             address & 2047, latency));
        dm_histogram[latency]++;
        dm_last_latency = latency;
        if (latency > dm_max_latency)
          dm_max_latency = latency;
        dm_buffer[address & 2047] = dm_rsp_data;
        dm_filled[address & 2047] = 1'b1;
        if (dm_trace) begin
          trace_address.push_back(address);
          trace_data.push_back(dm_rsp_data);
          trace_cycle.push_back(cycle);
        end
      end
      if (dm_outstanding_addr.size() > 0 && cycle - dm_outstanding_cycle[0] >= DM_LATENCY_LIMIT)
        fail_now($sformatf("demodulator read of ring %0d chip %0d not answered within %0d cycles",
                           dm_outstanding_addr[0] >> 11, dm_outstanding_addr[0] & 2047, DM_LATENCY_LIMIT));
      if (dm_req_valid && dm_req_ready) begin
        dm_outstanding_addr.push_back(int'(dm_req_addr));
        dm_outstanding_cycle.push_back(cycle);
      end
    end
  end

  // reset window: ports closed from the assertion of rst_core_n until two cycles after its release


  always @(posedge clk_core)
    if (!rst_core_n)
      edges_since_release = 0;
    else if (edges_since_release < 1000)
      edges_since_release++;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      if (window_armed && $realtime - core_assert_time > 0.2)
        if (cmd_ready || sym_ready || dm_req_ready || sts_valid || dm_rsp_valid)
          fail_now($sformatf("a port is open while rst_core_n is low (cmd_ready %b sym_ready %b dm_req_ready %b sts_valid %b dm_rsp_valid %b)",
                             cmd_ready, sym_ready, dm_req_ready, sts_valid, dm_rsp_valid));
    end else begin
      if (window_armed && edges_since_release <= 1)
        if (cmd_ready || sym_ready || dm_req_ready || sts_valid || dm_rsp_valid)
          fail_now($sformatf("a port is open in cycle %0d after the release of rst_core_n (cmd_ready %b sym_ready %b dm_req_ready %b sts_valid %b dm_rsp_valid %b)",
                             edges_since_release, cmd_ready, sym_ready, dm_req_ready, sts_valid, dm_rsp_valid));
    end
  end

  function automatic bit near_core_edge(input realtime when);
    real phase;
    phase = when - core_edge_time;
    phase = phase - core_period * $floor(phase / core_period);
    return phase < 0.3 || core_period - phase < 0.3;
  endfunction

  // keeps an asynchronous reset edge away from a core clock edge, so that the cycle it falls in is unambiguous. The
  // assertion also looks ahead to a release after the minimum length, so a minimum pulse is never lengthened.
  task automatic clear_of_core_edge(input real length);
    while (near_core_edge($realtime) || length > 0.0 && near_core_edge($realtime + length))
      #(0.1);
  endtask

  task automatic assert_reset(input int kind);
    if (kind & RESET_CORE) begin
      clear_of_core_edge(reset_min_ns);
      window_armed = 1'b1;
      core_reset_count++;
      core_assert_time = $realtime;
      rst_core_n = 1'b0;
    end
    if (kind & RESET_FE)
      rst_fe_n = 1'b0;
  endtask

  task automatic release_reset(input int kind);
    if (kind & RESET_CORE)
      clear_of_core_edge(0.0);
    if (kind & RESET_CORE) begin
      rst_core_n = 1'b1;
      release_cycle = cycle;
    end
    if (kind & RESET_FE)
      rst_fe_n = 1'b1;
  endtask

  task automatic pulse_reset(input int kind, input real length);
    assert_reset(kind);
    #(length);
    release_reset(kind);
  endtask

  // command link driver

  logic [63:0] cmd_words [64];
  int cmd_gap_percent;
  longint cmd_offer_cycle;
  longint cmd_accept_cycle;
  longint cmd_word_cycle [64];
  longint tag_accept_cycle [256];
  int next_tag;

  function automatic int new_tag();
    next_tag = next_tag % 255 + 1;
    tag_issued[next_tag] = 1'b1;
    return next_tag;
  endfunction

  function automatic logic [63:0] header(input int opcode, input int tag, input int user, input int ring,
                                         input int subpacket, input int release_region);
    return {4'(opcode), 8'(tag), 6'(user), 3'(ring), 2'(subpacket), 1'(release_region), 40'd0};
  endfunction

  bit cmd_lock;
  bit cmd_request;
  int cmd_request_length;
  bit cmd_request_aborted;

  task automatic cmd_send(input int length, output bit aborted);
    wait (!cmd_lock);
    cmd_lock = 1'b1;
    cmd_request_length = length;
    cmd_request = 1'b1;
    wait (!cmd_request);
    aborted = cmd_request_aborted;
    cmd_lock = 1'b0;
  endtask

  task automatic run_cmd_server();
    forever begin
      wait (cmd_request);
      cmd_send_body(cmd_request_length, cmd_request_aborted);
      cmd_request = 1'b0;
    end
  endtask

  task automatic cmd_send_body(input int length, output bit aborted);
    int start_count;
    start_count = core_reset_count;
    aborted = 1'b0;
    foreach (cmd_word_cycle[i])
      cmd_word_cycle[i] = 0;
    for (int i = 0; i < length; i++) begin
      drive_point();
      while (cmd_gap_percent > 0 && i > 0 && $urandom_range(99) < cmd_gap_percent) begin
        cmd_valid = 1'b0;
        drive_point();
        if (core_reset_count != start_count) begin
          aborted = 1'b1;
          return;
        end
      end
      cmd_valid = 1'b1;
      cmd_data = cmd_words[i];
      cmd_last = i == length - 1;
      if (i == 0)
        cmd_offer_cycle = cycle + 1;
      forever begin
        @(negedge clk_core);
        if (core_reset_count != start_count) begin
          drive_point();
          cmd_valid = 1'b0;
          aborted = 1'b1;
          return;
        end
        if (cmd_ready === 1'b1 && rst_core_n === 1'b1)
          break;
      end
      cmd_word_cycle[i] = cycle + 1;
      if (i == 0) begin
        cmd_accept_cycle = cycle + 1;
        tag_accept_cycle[cmd_words[0][59:52]] = cycle + 1;
      end
    end
    drive_point();
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
  endtask

  task automatic cmd_packet(input int length);
    bit aborted;
    cmd_send(length, aborted);
    if (aborted)
      fail("command packet cut by a core reset that the test did not plan");
  endtask

  task automatic send_context_as(input int entry, input int user, output int tag);
    tag = new_tag();
    cmd_words[0] = header(OP_CONTEXT, tag, user, 0, 0, 0);
    for (int i = 0; i < 8; i++)
      cmd_words[1 + i] = stimulus[CONTEXT_BASE + 8 * entry + i];
    cmd_packet(9);
  endtask

  task automatic send_context(input logic [31:0] name);
    int entry;
    int tag;
    entry = context_entry(name);
    send_context_as(entry, context_user(entry), tag);
  endtask

  task automatic send_cancel(input logic [31:0] name, input int ring, input bit release_region, output int tag);
    int entry;
    entry = context_entry(name);
    tag = new_tag();
    cmd_words[0] = header(OP_CANCEL, tag, context_user(entry), ring, context_subpacket(entry, ring), release_region);
    cmd_packet(1);
  endtask

  task automatic send_reestimate(input logic [31:0] name, input int ring, output int tag);
    int entry;
    entry = context_entry(name);
    tag = new_tag();
    cmd_words[0] = header(OP_REESTIMATE, tag, context_user(entry), ring, 0, 0);
    cmd_packet(1);
  endtask

  task automatic send_timing(input int ring, input logic [31:0] set_name, output int tag);
    int set;
    set = timing_set(set_name);
    tag = new_tag();
    cmd_words[0] = header(OP_TIMING, tag, 0, ring, 0, 0) | {32'd0, stimulus[TIMING_BASE + 2 * set][31:0]};
    cmd_words[1] = stimulus[TIMING_BASE + 2 * set + 1];
    cmd_packet(2);
  endtask

  // symbol stream driver; one packet at a time, from one thread

  int sym_gap_percent;
  longint sym_offer_cycle;
  longint sym_accept_cycle;
  longint sym_done_cycle;
  bit sym_busy;
  bit sym_waiting;

  bit sym_lock;
  bit sym_request;
  int sym_request_entry;
  int sym_request_user;
  int sym_request_words;
  bit sym_request_aborted;

  task automatic sym_send(input int entry, input int user, input int data_words, output bit aborted);
    wait (!sym_lock);
    sym_lock = 1'b1;
    sym_request_entry = entry;
    sym_request_user = user;
    sym_request_words = data_words;
    sym_request = 1'b1;
    wait (!sym_request);
    aborted = sym_request_aborted;
    sym_lock = 1'b0;
  endtask

  task automatic run_sym_server();
    forever begin
      wait (sym_request);
      sym_send_body(sym_request_entry, sym_request_user, sym_request_words, sym_request_aborted);
      sym_request = 1'b0;
    end
  endtask

  task automatic sym_send_body(input int entry, input int user, input int data_words, output bit aborted);
    int start_count;
    int region;
    start_count = core_reset_count;
    region = SYMBOL_BASE + 128 * entry;
    aborted = 1'b0;
    sym_busy = 1'b1;
    for (int i = 0; i <= data_words; i++) begin
      logic [63:0] word;
      drive_point();
      while (sym_gap_percent > 0 && i > 0 && $urandom_range(99) < sym_gap_percent) begin
        sym_valid = 1'b0;
        drive_point();
        if (core_reset_count != start_count) begin
          aborted = 1'b1;
          sym_busy = 1'b0;
          return;
        end
      end
      word = (i - 1) / 2 < 128 ? stimulus[region + (i - 1) / 2] : {formula_sample(entry, i, 0), formula_sample(entry, i, 1)};
      sym_valid = 1'b1;
      sym_data = i == 0 ? 32'(user) : ((i - 1) % 2 == 0 ? word[31:0] : word[63:32]);
      sym_last = i == data_words;
      if (i == 0) begin
        sym_offer_cycle = cycle + 1;
        sym_waiting = 1'b1;
      end
      forever begin
        @(negedge clk_core);
        if (core_reset_count != start_count) begin
          drive_point();
          sym_valid = 1'b0;
          aborted = 1'b1;
          sym_busy = 1'b0;
          sym_waiting = 1'b0;
          return;
        end
        if (sym_ready === 1'b1 && rst_core_n === 1'b1)
          break;
      end
      if (i == 0) begin
        sym_accept_cycle = cycle + 1;
        sym_waiting = 1'b0;
      end
    end
    drive_point();
    sym_valid = 1'b0;
    sym_last = 1'b0;
    sym_done_cycle = cycle;
    sym_busy = 1'b0;
  endtask

  task automatic send_symbols(input logic [31:0] name);
    int entry;
    bit aborted;
    entry = find_name(SYMBOL_NAMES_BASE, 16, name, "symbol region");
    sym_send(entry, int'(stimulus[SYMBOL_NAMES_BASE + entry][5:0]), 256, aborted);
    if (aborted)
      fail("symbol packet cut by a core reset that the test did not plan");
    note($sformatf("symbols of user %0d (%s) written, header waited %0d cycles", stimulus[SYMBOL_NAMES_BASE + entry][5:0],
                   name, sym_accept_cycle - sym_offer_cycle));
  endtask

  // demodulator driver

  bit dm_lock;
  bit dm_request;
  int dm_request_ring;
  int dm_request_first;
  int dm_request_count;
  bit dm_request_aborted;

  task automatic dm_read(input int ring, input int first, input int count, output bit aborted);
    wait (!dm_lock);
    dm_lock = 1'b1;
    dm_request_ring = ring;
    dm_request_first = first;
    dm_request_count = count;
    dm_request = 1'b1;
    wait (!dm_request);
    aborted = dm_request_aborted;
    dm_lock = 1'b0;
  endtask

  task automatic run_dm_server();
    forever begin
      wait (dm_request);
      dm_read_body(dm_request_ring, dm_request_first, dm_request_count, dm_request_aborted);
      dm_request = 1'b0;
    end
  endtask

  task automatic dm_read_body(input int ring, input int first, input int count, output bit aborted);
    int start_count;
    longint deadline;
    start_count = core_reset_count;
    aborted = 1'b0;
    for (int n = first; n < first + count; n++)
      dm_filled[n] = 1'b0;
    for (int n = first; n < first + count; n++) begin
      drive_point();
      while (dm_stall_percent > 0 && $urandom_range(99) < dm_stall_percent) begin
        dm_req_valid = 1'b0;
        drive_point();
      end
      dm_req_valid = 1'b1;
      dm_req_addr = {3'(ring), 11'(n)};
      forever begin
        @(negedge clk_core);
        if (core_reset_count != start_count) begin
          drive_point();
          dm_req_valid = 1'b0;
          aborted = 1'b1;
          return;
        end
        if (dm_req_ready === 1'b1 && rst_core_n === 1'b1)
          break;
      end
    end
    drive_point();
    dm_req_valid = 1'b0;
    deadline = cycle + DM_LATENCY_LIMIT + 2;
    for (int n = first; n < first + count; n++)
      while (!dm_filled[n]) begin
        if (cycle > deadline)
          fail($sformatf("demodulator read of ring %0d chip %0d lost", ring, n));
        @(posedge clk_core);
      end
  endtask

  // reads chips 0 and 2047 in turn, one request a cycle, and keeps every response with its cycle
  task automatic poll_ends(input int ring, input int count);
    wait (!dm_lock);
    dm_lock = 1'b1;
    trace_address.delete();
    trace_data.delete();
    trace_cycle.delete();
    dm_trace = 1'b1;
    for (int i = 0; i < count; i++) begin
      drive_point();
      dm_req_valid = 1'b1;
      dm_req_addr = {3'(ring), i % 2 ? 11'd2047 : 11'd0};
      forever begin
        @(negedge clk_core);
        if (dm_req_ready === 1'b1 && rst_core_n === 1'b1)
          break;
      end
    end
    drive_point();
    dm_req_valid = 1'b0;
    wait_core(DM_LATENCY_LIMIT + 2);
    dm_trace = 1'b0;
    dm_lock = 1'b0;
  endtask

  // response cycle of the first polled read of a chip that returns the word, or -1
  function automatic longint first_seen(input int chip, input logic [63:0] word);
    for (int i = 0; i < trace_cycle.size(); i++)
      if ((trace_address[i] & 2047) == chip && trace_data[i] === word)
        return trace_cycle[i];
    return -1;
  endfunction

  task automatic read_ring(input int ring);
    bit aborted;
    dm_read(ring, 0, SLOT_CHIPS, aborted);
    if (aborted)
      fail("readback cut by a core reset that the test did not plan");
  endtask

  task automatic read_chips(input int ring, input int first, input int count);
    bit aborted;
    dm_read(ring, first, count, aborted);
    if (aborted)
      fail("readback cut by a core reset that the test did not plan");
  endtask

  // comparisons

  function automatic string describe_word(input logic [63:0] wanted, input logic [63:0] seen);
    for (int b = 0; b < 8; b++)
      if (wanted[8*b +: 8] != seen[8*b +: 8])
        return $sformatf("expected %016h, read %016h, first differing value phase %0d antenna %0d %s: %0d expected, %0d read",
                         wanted, seen, b / 4, (b / 2) % 2, b % 2 ? "Q" : "I", $signed(wanted[8*b +: 8]),
                         $signed(seen[8*b +: 8]));
    return $sformatf("expected %016h, read %016h", wanted, seen);
  endfunction

  function automatic real rms_of_word(input logic [63:0] word);
    real total;
    total = 0.0;
    for (int b = 0; b < 8; b++)
      total += real'($signed(word[8*b +: 8])) ** 2;
    return total;
  endfunction

  function automatic real buffer_rms();
    real total;
    total = 0.0;
    for (int n = 0; n < SLOT_CHIPS; n++)
      total += rms_of_word(dm_buffer[n]);
    return $sqrt(total / (8.0 * SLOT_CHIPS));
  endfunction

  function automatic real stimulus_rms(input int slot);
    real total;
    total = 0.0;
    for (int n = 0; n < SLOT_CHIPS; n++)
      total += rms_of_word(stimulus[SAMPLE_BASE + SLOT_CHIPS * slot + n]);
    return $sqrt(total / (8.0 * SLOT_CHIPS));
  endfunction

  task automatic check_image_body(input int ring, input logic [31:0] name);
    int base;
    base = image_base(name);
    for (int n = 0; n < SLOT_CHIPS; n++)
      if (dm_buffer[n] !== expected[base + n])
        fail($sformatf("ring %0d chip %0d differs from model image '%s': %s", ring, n, name,
                       describe_word(expected[base + n], dm_buffer[n])));
    note($sformatf("check ring %0d against model image '%s': all 2048 chips equal (rms %0.2f, received slot rms %0.2f)",
                   ring, name, buffer_rms(), stimulus_rms(ring)));
  endtask

  task automatic check_source_body(input int ring, input int source, input int tag, input int first, input int count,
                              input string what);
    for (int n = first; n < first + count; n++)
      if (dm_buffer[n] !== source_word(source, tag, n))
        fail($sformatf("ring %0d chip %0d differs from the %s: %s", ring, n, what,
                       describe_word(source_word(source, tag, n), dm_buffer[n])));
    note($sformatf("check ring %0d chips %0d to %0d against the %s: equal", ring, first, first + count - 1, what));
  endtask

  task automatic check_either_image_body(input int ring, input int slot, input logic [31:0] name);
    int base;
    int cancelled;
    base = image_base(name);
    cancelled = 0;
    for (int n = 0; n < SLOT_CHIPS; n++) begin
      if (dm_buffer[n] === expected[base + n] && dm_buffer[n] !== source_word(slot, 0, n))
        cancelled++;
      else if (dm_buffer[n] !== source_word(slot, 0, n))
        fail($sformatf("ring %0d chip %0d is neither the received sample nor the model's residual '%s': %s", ring, n,
                       name, describe_word(source_word(slot, 0, n), dm_buffer[n])));
    end
    note($sformatf("check ring %0d: every chip is the received sample or the model's residual '%s' (%0d residual)",
                   ring, name, cancelled));
  endtask

  localparam int COMPARE_IMAGE = 0;
  localparam int COMPARE_SOURCE = 1;
  localparam int COMPARE_EITHER = 2;

  bit compare_lock;
  bit compare_request;
  int compare_kind;
  int compare_ring;
  int compare_source;
  int compare_tag;
  int compare_first;
  int compare_count;
  logic [31:0] compare_name;
  string compare_what;

  task automatic run_compare_server();
    forever begin
      wait (compare_request);
      case (compare_kind)
        COMPARE_IMAGE: check_image_body(compare_ring, compare_name);
        COMPARE_SOURCE: check_source_body(compare_ring, compare_source, compare_tag, compare_first, compare_count,
                                          compare_what);
        default: check_either_image_body(compare_ring, compare_source, compare_name);
      endcase
      compare_request = 1'b0;
    end
  endtask

  task automatic compare(input int kind, input int ring, input int source, input int tag, input int first,
                         input int count, input logic [31:0] name, input string what);
    wait (!compare_lock);
    compare_lock = 1'b1;
    compare_kind = kind;
    compare_ring = ring;
    compare_source = source;
    compare_tag = tag;
    compare_first = first;
    compare_count = count;
    compare_name = name;
    compare_what = what;
    compare_request = 1'b1;
    wait (!compare_request);
    compare_lock = 1'b0;
  endtask

  task automatic check_image(input int ring, input logic [31:0] name);
    compare(COMPARE_IMAGE, ring, 0, 0, 0, 0, name, "");
  endtask

  task automatic check_source(input int ring, input int source, input int tag, input int first, input int count,
                              input string what);
    compare(COMPARE_SOURCE, ring, source, tag, first, count, 0, what);
  endtask

  task automatic check_either_image(input int ring, input int slot, input logic [31:0] name);
    compare(COMPARE_EITHER, ring, slot, 0, 0, 0, name, "");
  endtask

  // status expectations, served by one process

  localparam int EXPECT_DONE = 0;
  localparam int EXPECT_REFUSED = 1;
  localparam int EXPECT_FENCED = 2;
  localparam int EXPECT_ECHO = 3;
  localparam int EXPECT_ESTIMATES = 4;
  localparam int EXPECT_INGRESS_RESET = 5;
  localparam int EXPECT_SYMBOL_REFUSAL = 6;
  localparam int EXPECT_QUIET = 7;

  bit expect_lock;
  bit expect_request;
  int expect_kind;
  int expect_tag;
  int expect_user;
  int expect_ring;
  int expect_value;
  logic [31:0] expect_name;
  string expect_what;
  int longest_pass;

  task automatic check_header(input int index, input int kind, input int user, input int ring, input string what);
    logic [63:0] word;
    word = packet_word[index][0];
    if (int'(word[63:60]) != kind || int'(word[51:46]) != user || int'(word[45:43]) != ring)
      fail($sformatf("%s: expected type %0d user %0d ring %0d, got %s", what, kind, user, ring, describe_packet(index)));
  endtask

  task automatic check_echo(input int index, input int ring, input int set, input string what);
    check_header(index, STS_ECHO, 0, ring, what);
    if (packet_word[index][0][31:0] !== stimulus[TIMING_BASE + 2 * set][31:0]
        || packet_word[index][1][41:0] !== stimulus[TIMING_BASE + 2 * set + 1][41:0])
      fail($sformatf("%s: echo %016h %016h, expected PQ and PI %08h and long code %011h", what, packet_word[index][0],
                     packet_word[index][1], stimulus[TIMING_BASE + 2 * set][31:0],
                     stimulus[TIMING_BASE + 2 * set + 1][41:0]));
  endtask

  task automatic expect_body();
    int index;
    int cycles;
    int base;
    string what;
    what = expect_what;
    case (expect_kind)
      EXPECT_DONE: begin
        wait_packet(MATCH_TAG, expect_tag, 4 * PASS_LIMIT, what, index);
        check_header(index, STS_DONE, expect_user, expect_ring, what);
        cycles = int'(packet_word[index][0][15:0]);
        if (cycles > PASS_LIMIT || cycles < PASS_FLOOR)
          fail($sformatf("%s took %0d cycles, outside %0d to %0d", what, cycles, PASS_FLOOR, PASS_LIMIT));
        if (longint'(cycles) > packet_cycle[index] - tag_accept_cycle[expect_tag])
          fail($sformatf("%s reports %0d cycles but its command was accepted only %0d cycles before the status", what,
                         cycles, packet_cycle[index] - tag_accept_cycle[expect_tag]));
        if (cycles > longest_pass)
          longest_pass = cycles;
        note($sformatf("check %s done in %0d cycles", what, cycles));
      end
      EXPECT_REFUSED: begin
        wait_packet(MATCH_TAG, expect_tag, 4 * PASS_LIMIT, what, index);
        check_header(index, STS_REFUSED, expect_user, expect_ring, what);
        if (int'(packet_word[index][0][35:32]) != expect_value)
          fail($sformatf("%s: expected refusal reason %0d, got %s", what, expect_value, describe_packet(index)));
        note($sformatf("check %s refused with reason %0d", what, expect_value));
      end
      EXPECT_FENCED: begin
        wait_packet(MATCH_TAG, expect_tag, 4 * PASS_LIMIT, what, index);
        check_header(index, STS_FENCED, expect_user, expect_ring, what);
        if (packet_word[index][0][39] != expect_value[0])
          fail($sformatf("%s: fenced word has bit 39 = %b", what, packet_word[index][0][39]));
        note($sformatf("check %s fenced", what));
      end
      EXPECT_ECHO: begin
        wait_packet(MATCH_TAG, expect_tag, 3 * 141667, what, index);
        check_echo(index, expect_ring, expect_value, what);
        note($sformatf("check %s echoed with the states sent", what));
      end
      EXPECT_ESTIMATES: begin
        base = estimate_base(expect_name);
        wait_packet(MATCH_TAG, expect_tag, 4 * PASS_LIMIT, what, index);
        check_header(index, STS_ESTIMATES, expect_user, expect_ring, what);
        for (int i = 0; i < 16; i++) begin
          logic [63:0] seen;
          logic [63:0] wanted;
          seen = packet_word[index][1 + i];
          wanted = expected[base + i];
          if (seen[57:54] !== wanted[57:54] || seen[39:0] !== wanted[39:0])
            fail($sformatf("%s word %0d (finger %0d antenna %0d half %0d): expected I %0d Q %0d, got %016h (I %0d Q %0d)",
                           what, i, i / 4, (i / 2) % 2, i % 2, $signed(wanted[19:0]), $signed(wanted[39:20]), seen,
                           $signed(seen[19:0]), $signed(seen[39:20])));
        end
        note($sformatf("check %s: 16 estimate words equal the model's '%s' (finger 0 antenna 0: I %0d Q %0d)", what,
                       expect_name, $signed(expected[base][19:0]), $signed(expected[base][39:20])));
      end
      EXPECT_INGRESS_RESET: begin
        wait_packet(MATCH_INGRESS_RESET, 0, 2000, $sformatf("the ingress reset word %s", what), index);
        note($sformatf("check ingress reset word %s", what));
      end
      EXPECT_SYMBOL_REFUSAL: begin
        wait_packet(MATCH_SYMBOL_REFUSAL, expect_user, 2000, what, index);
        note($sformatf("check %s refused with reason 6 for user %0d", what, expect_user));
      end
      default: begin
        for (int i = 0; i < packet_count; i++)
          if (!packet_taken[i])
            fail($sformatf("unexpected status packet %s: %s", what, describe_packet(i)));
        note($sformatf("check no unexpected status packet %s: %0d packets, all accounted for", what, packet_count));
      end
    endcase
  endtask

  task automatic run_expect_server();
    forever begin
      wait (expect_request);
      expect_body();
      expect_request = 1'b0;
    end
  endtask

  task automatic expect_status(input int kind, input int tag, input int user, input int ring, input int value,
                               input logic [31:0] name, input string what);
    wait (!expect_lock);
    expect_lock = 1'b1;
    expect_kind = kind;
    expect_tag = tag;
    expect_user = user;
    expect_ring = ring;
    expect_value = value;
    expect_name = name;
    expect_what = what;
    expect_request = 1'b1;
    wait (!expect_request);
    expect_lock = 1'b0;
  endtask

  task automatic expect_done(input int tag, input logic [31:0] name, input int ring);
    expect_status(EXPECT_DONE, tag, context_user(context_entry(name)), ring, 0, name,
                  $sformatf("cancel tag %0d (%s, ring %0d)", tag, name, ring));
  endtask

  task automatic expect_refused(input int tag, input int user, input int ring, input int reason, input string what);
    expect_status(EXPECT_REFUSED, tag, user, ring, reason, 0, what);
  endtask

  task automatic expect_refused_user(input int tag, input logic [31:0] name, input int ring, input int reason);
    expect_status(EXPECT_REFUSED, tag, context_user(context_entry(name)), ring, reason, name,
                  $sformatf("command tag %0d (%s, ring %0d)", tag, name, ring));
  endtask

  task automatic expect_fenced(input int tag, input logic [31:0] name, input int ring, input bit reestimate);
    string kind;
    kind = "cancel";
    if (reestimate)
      kind = "re-estimate";
    expect_status(EXPECT_FENCED, tag, context_user(context_entry(name)), ring, int'(reestimate), name,
                  $sformatf("%s tag %0d (%s, ring %0d)", kind, tag, name, ring));
  endtask

  task automatic expect_echo(input int tag, input int ring, input logic [31:0] set_name);
    expect_status(EXPECT_ECHO, tag, 0, ring, timing_set(set_name), set_name,
                  $sformatf("timing tag %0d (ring %0d, states '%s')", tag, ring, set_name));
  endtask

  task automatic expect_estimates(input int tag, input logic [31:0] name, input int ring, input logic [31:0] result);
    expect_status(EXPECT_ESTIMATES, tag, context_user(context_entry(name)), ring, 0, result,
                  $sformatf("re-estimate tag %0d (%s, ring %0d)", tag, name, ring));
  endtask

  task automatic expect_symbol_refusal(input int user, input string what);
    expect_status(EXPECT_SYMBOL_REFUSAL, 0, user, 0, 0, 0, what);
  endtask

  task automatic expect_ingress_reset(input string what);
    expect_status(EXPECT_INGRESS_RESET, 0, 0, 0, 0, 0, what);
  endtask

  task automatic expect_quiet(input string where);
    expect_status(EXPECT_QUIET, 0, 0, 0, 0, 0, where);
  endtask

  // sample input driver

  int fe_source_queue [$];
  int fe_tag_queue [$];
  int fe_samples_queue [$];
  bit fe_subframe_queue [$];
  int fe_pushed;
  int fe_started;
  int fe_finished;
  int fe_sample;
  int fe_gap_percent;
  int fe_trigger_slot;
  int fe_trigger_sample;
  bit fe_abandon;
  event fe_trigger;
  realtime fe_start_time [int];

  function automatic int fe_push(input int source, input int tag, input bit subframe, input int samples);
    fe_source_queue.push_back(source);
    fe_tag_queue.push_back(tag);
    fe_subframe_queue.push_back(subframe);
    fe_samples_queue.push_back(samples);
    fe_pushed++;
    return fe_pushed - 1;
  endfunction

  task automatic run_fe_driver();
    int source;
    int tag;
    int samples;
    bit subframe;
    bit active;
    active = 1'b0;
    forever begin
      @(posedge clk_fe);
      #(fe_period / 4.0);
      if (fe_abandon) begin
        if (active)
          fe_finished++;
        active = 1'b0;
        fe_abandon = 1'b0;
      end
      if (!active && fe_source_queue.size() > 0) begin
        source = fe_source_queue.pop_front();
        tag = fe_tag_queue.pop_front();
        subframe = fe_subframe_queue.pop_front();
        samples = fe_samples_queue.pop_front();
        fe_sample = 0;
        active = 1'b1;
      end
      if (active && !(fe_gap_percent > 0 && $urandom_range(99) < fe_gap_percent)) begin
        logic [63:0] word;
        word = source_word(source, tag, (fe_sample / 2) % SLOT_CHIPS);
        fe_valid = 1'b1;
        fe_data = fe_sample % 2 ? word[63:32] : word[31:0];
        fe_slot_start = fe_sample == 0;
        fe_subframe_start = fe_sample == 0 && subframe;
        if (fe_sample == 0) begin
          fe_start_time[fe_started] = $realtime;
          fe_started++;
        end
        if (fe_started - 1 == fe_trigger_slot && fe_sample == fe_trigger_sample)
          -> fe_trigger;
        fe_sample++;
        if (fe_sample == samples) begin
          active = 1'b0;
          fe_finished++;
        end
      end else begin
        fe_valid = 1'b0;
        fe_data = $urandom;
        fe_slot_start = 1'($urandom_range(1));
        fe_subframe_start = 1'($urandom_range(1));
      end
    end
  endtask

  // received slots 0 to 7 go to ring memories 0 to 7, a subframe starting at 0 and 4
  function automatic int fe_push_slot(input int slot);
    return fe_push(slot, 0, slot % 4 == 0, SLOT_SAMPLES);
  endfunction

  task automatic wait_started(input int slot_index);
    longint deadline;
    deadline = cycle + 400000;
    while (fe_started <= slot_index) begin
      if (cycle > deadline)
        fail($sformatf("sample input never reached slot %0d", slot_index));
      @(posedge clk_core);
    end
    wait_fe(1);
    wait_core(READY_MARGIN);
  endtask

  task automatic wait_finished(input int slot_index);
    longint deadline;
    deadline = cycle + 400000;
    while (fe_finished <= slot_index) begin
      if (cycle > deadline)
        fail($sformatf("sample input never finished slot %0d", slot_index));
      @(posedge clk_core);
    end
    wait_fe(1);
    wait_core(READY_MARGIN);
  endtask

  // bring-up

  task automatic idle_inputs();
    cmd_valid = 1'b0;
    cmd_data = 64'd0;
    cmd_last = 1'b0;
    sts_ready = 1'b1;
    sym_valid = 1'b0;
    sym_data = 32'd0;
    sym_last = 1'b0;
    dm_req_valid = 1'b0;
    dm_req_addr = 14'd0;
    fe_valid = 1'b0;
    fe_data = 32'd0;
    fe_slot_start = 1'b0;
    fe_subframe_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    scan_fe_in = 1'b0;
  endtask

  task automatic bring_up();
    #(reset_min_ns + real'($urandom_range(100)));
    release_reset(RESET_BOTH);
    wait_core(3);
    expect_ingress_reset("after the first reset");
  endtask

  task automatic start_subframe_zero(input int slots);
    int tag;
    send_timing(0, "sl0 ", tag);
    for (int slot = 0; slot < slots; slot++)
      void'(fe_push_slot(slot));
    expect_echo(tag, 0, "sl0 ");
  endtask

  task automatic wait_ready(input int ring);
    wait_started(ring + 1);
  endtask

  // test=workload

  int workload_burst_tag;

  task automatic workload_burst();
    int index;
    int base_pre;
    int base_post;
    int old_words;
    int new_words;
    wait_packet(MATCH_TAG, workload_burst_tag, 4 * PASS_LIMIT, "cancel A on ring 0", index);
    packet_taken[index] = 1'b0;
    wait_core(6000);
    note("demodulator burst of 2048 reads on ring 0 while lane pass B owns it");
    read_ring(0);
    base_pre = image_base("wpre");
    base_post = image_base("wpst");
    old_words = 0;
    new_words = 0;
    for (int n = 0; n < SLOT_CHIPS; n++) begin
      if (dm_buffer[n] === expected[base_post + n])
        new_words++;
      else if (dm_buffer[n] === expected[base_pre + n])
        old_words++;
      else
        fail($sformatf("burst read of ring 0 chip %0d is neither the residual before nor after pass B: %s", n,
                       describe_word(expected[base_pre + n], dm_buffer[n])));
    end
    note($sformatf("check burst: every chip is the residual before (%0d) or after (%0d) pass B, longest latency %0d",
                   old_words, new_words, dm_max_latency));
  endtask

  int workload_tags [16];
  int workload_count;
  bit workload_lane_started;
  bit workload_symbols_ready;
  bit workload_symbols_done;

  // user C's symbols arrive while the lane is reading A's, so the stream meets the lane on the symbol memory
  task automatic workload_symbols();
    send_symbols("A   ");
    send_symbols("B   ");
    workload_symbols_ready = 1'b1;
    while (!workload_lane_started)
      @(posedge clk_core);
    wait_core(1000);
    send_symbols("C   ");
    workload_symbols_done = 1'b1;
  endtask

  task automatic workload_cancel(input logic [31:0] name, input int ring, input bit release_region);
    send_cancel(name, ring, release_region, workload_tags[workload_count]);
    workload_count++;
  endtask

  task automatic workload_expect(input int ring);
    expect_done(workload_tags[3 * ring], "A   ", ring);
    expect_done(workload_tags[3 * ring + 1], "B   ", ring);
    expect_done(workload_tags[3 * ring + 2], "C   ", ring);
  endtask

  // Users A, B and C are cancelled in every slot of subframe 0, one ring after another, so a lane is never idle from
  // the first ready slot to the last pass. Samples arrive at one a clk_fe cycle, eight times the nominal rate, and one
  // lane's passes on each ring end before the ring is refilled. Slots 10 and 11 are not sent, because one lane is still
  // cancelling or reading rings 2 and 3 when they would refill them.
  task automatic test_workload();
    int tag;
    bring_up();
    foreach (workload_tags[i])
      workload_tags[i] = 0;
    workload_count = 0;
    workload_lane_started = 1'b0;
    workload_symbols_ready = 1'b0;
    workload_symbols_done = 1'b0;
    fork
      workload_symbols();
    join_none
    send_context("A   ");
    send_context("B   ");
    send_context("C   ");
    send_context("G   ");
    send_context("H   ");
    send_timing(0, "sl0 ", tag);
    for (int slot = 0; slot < 8; slot++)
      void'(fe_push_slot(slot));
    void'(fe_push(FORMULA, 8, 1'b1, SLOT_SAMPLES));
    void'(fe_push(FORMULA, 9, 1'b0, SLOT_SAMPLES));
    expect_echo(tag, 0, "sl0 ");

    note("sustained workload: users A, B and C cancelled in each slot of subframe 0, G and H re-estimated");
    wait_ready(0);
    while (!workload_symbols_ready)
      @(posedge clk_core);
    workload_cancel("A   ", 0, 1'b0);
    workload_burst_tag = workload_tags[0];
    workload_lane_started = 1'b1;
    fork
      workload_burst();
    join_none
    workload_cancel("B   ", 0, 1'b0);
    while (!workload_symbols_done)
      @(posedge clk_core);
    workload_cancel("C   ", 0, 1'b0);
    send_reestimate("G   ", 0, workload_tags[12]);

    wait_ready(1);
    workload_cancel("A   ", 1, 1'b0);
    workload_cancel("B   ", 1, 1'b0);
    workload_cancel("C   ", 1, 1'b0);
    send_reestimate("H   ", 1, workload_tags[13]);

    for (int ring = 2; ring < 4; ring++) begin
      wait_ready(ring);
      workload_cancel("A   ", ring, ring == 3);
      workload_cancel("B   ", ring, ring == 3);
      workload_cancel("C   ", ring, ring == 3);
    end

    workload_expect(0);
    expect_estimates(workload_tags[12], "G   ", 0, "G0  ");
    read_ring(0);
    check_image(0, "w0  ");
    workload_expect(1);
    expect_estimates(workload_tags[13], "H   ", 1, "H1  ");
    read_ring(1);
    check_image(1, "w1  ");
    workload_expect(2);
    read_ring(2);
    check_image(2, "w2  ");
    workload_expect(3);
    read_ring(3);
    check_image(3, "w3  ");

    expect_quiet("in the workload");
    note($sformatf("demodulator latency in cycles from acceptance: %s, longest %0d", latency_histogram(), dm_max_latency));
    $display("FIGURE lane_slot_cycles %0d", longest_pass);
    if (longest_pass > PASS_LIMIT)
      fail($sformatf("longest pass %0d cycles exceeds %0d", longest_pass, PASS_LIMIT));
    if (dm_max_latency > DM_LATENCY_LIMIT)
      fail($sformatf("longest demodulator read %0d cycles exceeds %0d", dm_max_latency, DM_LATENCY_LIMIT));
  endtask

  // test=cancel

  task automatic cancel_symbols();
    send_symbols("A   ");
    send_symbols("S   ");
    send_symbols("C   ");
    send_symbols("B   ");
    send_symbols("D   ");
  endtask

  // symbol regions

  localparam int REGION_SLACK = 20;
  localparam int REGION_WAIT = 300;

  // a region is free and the user holds none, so the header must go at once
  task automatic take_region(input logic [31:0] name, input string why);
    bit done;
    done = 1'b0;
    fork
      begin
        send_symbols(name);
        done = 1'b1;
      end
      begin
        longint deadline;
        deadline = cycle + 600;
        while (!done && cycle < deadline)
          @(posedge clk_core);
        if (!done)
          fail($sformatf("symbol packet of %s not taken within 600 cycles %s", name, why));
      end
    join
    if (sym_accept_cycle - sym_offer_cycle > REGION_SLACK)
      fail($sformatf("symbol header of %s waited %0d cycles %s", name, sym_accept_cycle - sym_offer_cycle, why));
    note($sformatf("check symbol header of %s taken %0d cycles after it was offered %s", name,
                   sym_accept_cycle - sym_offer_cycle, why));
  endtask

  // returns with the header offered and still waiting
  task automatic offer_held_symbols(input logic [31:0] name, input string why);
    longint offered;
    offered = sym_offer_cycle;
    fork
      send_symbols(name);
    join_none
    while (sym_offer_cycle == offered)
      @(posedge clk_core);
    wait_core(REGION_WAIT);
    if (sym_accept_cycle >= sym_offer_cycle)
      fail($sformatf("symbol header of %s taken %0d cycles after it was offered %s", name,
                     sym_accept_cycle - sym_offer_cycle, why));
    note($sformatf("check symbol header of %s still waits %0d cycles after it was offered %s", name,
                   cycle - sym_offer_cycle, why));
  endtask

  // The cancel ends with its status word, and the status link is never stalled here, so the held header must be
  // taken within a few cycles of that word and not long before it.
  task automatic check_region_reuse(input int tag, input logic [31:0] name, input string how);
    longint ended;
    longint deadline;
    ended = packet_cycle[packet_index_of(tag)];
    deadline = ended + REGION_SLACK;
    while (sym_accept_cycle < sym_offer_cycle && cycle <= deadline)
      @(posedge clk_core);
    if (sym_accept_cycle < sym_offer_cycle || sym_accept_cycle > deadline)
      fail($sformatf("symbol header of %s not taken within %0d cycles of the status word of the %s cancel (tag %0d) that released a region",
                     name, REGION_SLACK, how, tag));
    if (sym_accept_cycle + REGION_SLACK < ended)
      fail($sformatf("symbol header of %s taken %0d cycles before the %s cancel (tag %0d) that released a region ended",
                     name, ended - sym_accept_cycle, how, tag));
    note($sformatf("check symbol header of %s taken %0d cycles after the status word of the %s cancel with the release bit",
                   name, sym_accept_cycle - ended, how));
  endtask

  longint held_word_cycle;
  bit held_context_done;

  task automatic context_behind_pass(input logic [31:0] name);
    held_context_done = 1'b0;
    send_context(name);
    held_word_cycle = cmd_word_cycle[2];
    held_context_done = 1'b1;
  endtask

  // Each region is held, released and taken again. With every region held, one is freed by a refused cancel, one
  // by a done pass and two by fences, one running and one queued. Slot 4 has ended in ring 4 before this starts.
  task automatic region_cycles();
    int tags [10];
    note("symbol regions: four held at once, each released by a refused, done or fenced cancel and taken again");
    send_context("H   ");
    take_region("E   ", "with every region free");
    take_region("F   ", "with three regions free");
    take_region("G   ", "with two regions free");
    offer_held_symbols("E   ", "while user E holds a region and another is free");
    send_cancel("E   ", 6, 1'b1, tags[0]);
    expect_refused_user(tags[0], "E   ", 6, 1);
    check_region_reuse(tags[0], "E   ", "refused");

    note("a cancel of user F behind the one that released F's region is refused with reason 2");
    send_cancel("F   ", 7, 1'b1, tags[1]);
    send_cancel("F   ", 0, 1'b0, tags[2]);
    expect_refused_user(tags[1], "F   ", 7, 1);
    expect_refused_user(tags[2], "F   ", 0, 2);

    take_region("H   ", "with two regions free");
    take_region("S   ", "with one region free");
    offer_held_symbols("A   ", "with every region held");
    send_cancel("H   ", 0, 1'b1, tags[3]);
    expect_done(tags[3], "H   ", 0);
    check_region_reuse(tags[3], "A   ", "done");
    read_ring(0);
    check_image(0, "c0H ");

    offer_held_symbols("B   ", "with every region held");
    send_cancel("S   ", 0, 1'b1, tags[4]);
    send_cancel("G   ", 0, 1'b1, tags[5]);
    fork
      context_behind_pass("G   ");
    join_none
    wait_core(3000);
    void'(fe_push(FORMULA, 150, 1'b1, 64));
    expect_fenced(tags[4], "S   ", 0, 1'b0);
    expect_fenced(tags[5], "G   ", 0, 1'b0);
    check_region_reuse(tags[4], "B   ", "fenced");
    take_region("C   ", "after a running and a queued cancel were fenced");

    note("a context write of user G, held behind G's queued cancel, goes on when that cancel is fenced");
    while (!held_context_done)
      @(posedge clk_core);
    if (held_word_cycle + REGION_SLACK < packet_cycle[packet_index_of(tags[5])]
        || held_word_cycle > packet_cycle[packet_index_of(tags[5])] + 64)
      fail($sformatf("word 2 of the context write of user G transferred in cycle %0d, G's queued cancel fenced in cycle %0d",
                     held_word_cycle, packet_cycle[packet_index_of(tags[5])]));
    note($sformatf("check context write of user G held until its queued cancel was fenced, word 2 taken %0d cycles after the fenced word",
                   held_word_cycle - packet_cycle[packet_index_of(tags[5])]));

    note("every region released by a refused cancel, then four packets taken at once");
    send_cancel("E   ", 5, 1'b1, tags[6]);
    send_cancel("A   ", 6, 1'b1, tags[7]);
    send_cancel("B   ", 7, 1'b1, tags[8]);
    send_cancel("C   ", 5, 1'b1, tags[9]);
    expect_refused_user(tags[6], "E   ", 5, 1);
    expect_refused_user(tags[7], "A   ", 6, 1);
    expect_refused_user(tags[8], "B   ", 7, 1);
    expect_refused_user(tags[9], "C   ", 5, 1);
    take_region("D   ", "with every region released");
    take_region("F   ", "with three regions free");
    take_region("G   ", "with two regions free");
    take_region("H   ", "with one region free");
  endtask

  task automatic test_cancel();
    int tags [8];
    bring_up();
    fork
      cancel_symbols();
    join_none
    send_context("A   ");
    send_context("B   ");
    send_context("C   ");
    send_context("D   ");
    send_context("S   ");
    start_subframe_zero(5);

    wait_ready(0);
    send_cancel("A   ", 0, 1'b0, tags[0]);
    wait_ready(1);
    send_cancel("A   ", 1, 1'b1, tags[1]);
    wait_ready(2);
    send_cancel("S   ", 2, 1'b1, tags[2]);
    wait_ready(3);
    send_cancel("B   ", 3, 1'b1, tags[3]);
    send_cancel("C   ", 1, 1'b1, tags[4]);
    send_cancel("D   ", 2, 1'b1, tags[5]);

    expect_done(tags[0], "A   ", 0);
    expect_done(tags[1], "A   ", 1);
    expect_done(tags[2], "S   ", 2);
    expect_done(tags[3], "B   ", 3);
    expect_done(tags[4], "C   ", 1);
    expect_done(tags[5], "D   ", 2);
    for (int ring = 0; ring < 4; ring++) begin
      read_ring(ring);
      check_image(ring, {"c", 8'("0") + 8'(ring), "  "});
    end
    wait_finished(4);
    read_ring(4);
    check_source(4, 4, 0, 0, SLOT_CHIPS, "received slot 4 (no pass ran on it)");
    expect_quiet("after the cancels");

    region_cycles();
    expect_quiet("after the region cycles");
  endtask

  // test=order

  // users without a context of their own take user S's
  function automatic int entry_of_user(input int user);
    for (int i = 0; i < 32; i++)
      if (stimulus[CONTEXT_NAMES_BASE + i][63:32] != 0 && context_user(i) == user)
        return i;
    return context_entry("S   ");
  endfunction

  // No pass of the user waits and no pass starts, so no word of the write has a reason to wait
  task automatic send_context_unheld(input int entry, input int user, input string what);
    bit done;
    int tag;
    done = 1'b0;
    fork
      begin
        send_context_as(entry, user, tag);
        done = 1'b1;
      end
      begin
        longint deadline;
        deadline = cycle + 64;
        while (!done && cycle < deadline)
          @(posedge clk_core);
        if (!done)
          fail($sformatf("context write of user %0d %s not transferred within 64 cycles", user, what));
      end
    join
    if (cmd_word_cycle[8] - cmd_word_cycle[0] != 8)
      fail($sformatf("context write of user %0d %s took %0d cycles from header to last word, with no reason to wait",
                     user, what, cmd_word_cycle[8] - cmd_word_cycle[0] + 1));
  endtask

  longint order_f_done;
  longint order_a_accept;

  task automatic order_symbols();
    send_symbols("C   ");
    send_symbols("D   ");
    send_symbols("E   ");
    send_symbols("B   ");
    send_symbols("F   ");
    order_f_done = sym_done_cycle;
    send_symbols("A   ");
    order_a_accept = sym_accept_cycle;
  endtask

  task automatic test_order();
    int tags [12];
    bring_up();
    order_f_done = 0;
    order_a_accept = 0;
    fork
      order_symbols();
    join_none
    send_context("C   ");
    send_context("D   ");
    send_context("A   ");
    start_subframe_zero(5);
    wait_ready(3);

    note("R1: context E, cancel E ring 0, context E again, cancel E ring 1, with the lane busy");
    send_cancel("C   ", 2, 1'b0, tags[0]);
    send_cancel("D   ", 3, 1'b0, tags[1]);
    wait_core(100);
    for (int round = 0; round < 2; round++)
      for (int user = 0; user < 64; user++)
        if (user != context_user(context_entry("D   ")))
          send_context_unheld(entry_of_user(user), user, "with a cancel of user D queued");
    send_context_unheld(context_entry("E   "), context_user(context_entry("E   ")), "with a cancel of user D queued");
    note("check context writes of every user but D, twice each, transferred in 9 consecutive cycles with a cancel of user D queued");
    send_cancel("E   ", 0, 1'b0, tags[2]);
    send_context("Eb  ");
    if (cmd_word_cycle[2] < tag_accept_cycle[tags[0]] + PASS_FLOOR)
      fail($sformatf("word 2 of the second context write of user E transferred in cycle %0d, %0d cycles after the cancel that took the lane (cycle %0d), so the input buffer took more than the held header and one word before the cancel of E on ring 0 (tag %0d) could have a lane and load its context",
                     cmd_word_cycle[2], cmd_word_cycle[2] - tag_accept_cycle[tags[0]], tag_accept_cycle[tags[0]], tags[2]));
    note($sformatf("check second context write of user E held %0d cycles after its header (cycle %0d), until the cancel of ring 0 had a lane",
                   cmd_word_cycle[2] - cmd_word_cycle[0], cmd_word_cycle[0]));
    send_cancel("E   ", 1, 1'b1, tags[3]);

    note("S1: a cancel of user F before F's symbols, then a context write for F, with all four regions taken");
    send_cancel("F   ", 2, 1'b0, tags[4]);
    send_context("F   ");
    if (cmd_word_cycle[2] < tag_accept_cycle[tags[0]] + PASS_FLOOR)
      fail($sformatf("word 2 of the context write of user F transferred in cycle %0d, %0d cycles after the first cancel took the lane, before F's earlier cancel (tag %0d) could end",
                     cmd_word_cycle[2], cmd_word_cycle[2] - tag_accept_cycle[tags[0]], tags[4]));
    note($sformatf("check context write of user F held %0d cycles after its header until its refused cancel ended: the command link does not deadlock",
                   cmd_word_cycle[2] - cmd_word_cycle[0]));
    expect_refused_user(tags[4], "F   ", 2, 2);
    while (order_f_done == 0)
      @(posedge clk_core);
    note("check symbols of user F taken once the release bit of E's last cancel freed a region");
    send_cancel("F   ", 3, 1'b1, tags[5]);

    note("release bit: user A's symbol header waits until a cancel with the release bit ends");
    expect_done(tags[0], "C   ", 2);
    expect_done(tags[1], "D   ", 3);
    wait_core(200);
    if (!sym_waiting || order_a_accept != 0)
      fail("symbol header of user A accepted although cancels without the release bit were the only ones to end");
    note("check symbol header of user A still waits after two cancels without the release bit ended");
    send_cancel("B   ", 6, 1'b1, tags[6]);
    expect_refused_user(tags[6], "B   ", 6, 1);
    while (order_a_accept == 0)
      @(posedge clk_core);
    if (order_a_accept < tag_accept_cycle[tags[6]])
      fail("symbol header of user A accepted before the releasing cancel was sent");
    note($sformatf("check symbol header of user A accepted %0d cycles after the refused cancel that released B's region",
                   order_a_accept - tag_accept_cycle[tags[6]]));
    wait (!sym_busy);
    send_cancel("A   ", 0, 1'b1, tags[7]);

    expect_done(tags[2], "E   ", 0);
    expect_done(tags[3], "E   ", 1);
    expect_done(tags[5], "F   ", 3);
    expect_done(tags[7], "A   ", 0);
    for (int ring = 0; ring < 4; ring++) begin
      read_ring(ring);
      check_image(ring, {"o", 8'("0") + 8'(ring), "  "});
    end
    expect_quiet("after the ordered passes");
  endtask

  // test=timing

  localparam int TIMING_SWEEP = 12;

  function automatic int untaken_packet(input int tag, input int kind);
    int index;
    index = find_packet(MATCH_TAG, tag, 0);
    if (index >= 0 && int'(packet_word[index][0][63:60]) == kind)
      packet_taken[index] = 1'b1;
    else
      index = -1;
    return index;
  endfunction

  // The refused command names a memory that is neither the next to fill before the slot start nor after it. Its
  // refusal meets the slot start's echo in one cycle at one of the offsets.
  task automatic timing_echo_and_refusal(input int ring, input int offset);
    int echo_tag;
    int refused_tag;
    int descriptor;
    int echo_index;
    int refused_index;
    send_timing(ring, "junk", echo_tag);
    sts_hold = 1'b1;
    descriptor = fe_push(FORMULA, 120 + offset, 1'b0, 16);
    while (fe_started <= descriptor)
      @(posedge clk_core);
    wait_core(offset);
    send_timing((ring + 4) % 8, "sl0 ", refused_tag);
    wait_core(30);
    sts_hold = 1'b0;
    wait_core(30);
    echo_index = untaken_packet(echo_tag, STS_ECHO);
    refused_index = untaken_packet(refused_tag, STS_REFUSED);
    if (echo_index < 0)
      fail($sformatf("no timing echo for tag %0d (ring %0d) at the slot start %0d cycles before the refused timing command",
                     echo_tag, ring, offset));
    if (refused_index < 0)
      fail($sformatf("no refusal for timing tag %0d (ring %0d) sent %0d cycles after the slot start", refused_tag,
                     (ring + 4) % 8, offset));
    check_header(echo_index, STS_ECHO, 0, ring, "timing echo beside a refusal");
    if (packet_word[echo_index][0][31:0] !== stimulus[TIMING_BASE + 2 * timing_set("junk")][31:0]
        || packet_word[echo_index][1][41:0] !== stimulus[TIMING_BASE + 2 * timing_set("junk") + 1][41:0])
      fail($sformatf("timing echo beside a refusal carries %016h %016h", packet_word[echo_index][0],
                     packet_word[echo_index][1]));
    check_header(refused_index, STS_REFUSED, 0, (ring + 4) % 8, "timing refusal beside an echo");
    if (packet_word[refused_index][0][35:32] != 4'd4)
      fail($sformatf("timing refusal beside an echo: %s", describe_packet(refused_index)));
    expect_quiet($sformatf("after the echo and refusal at offset %0d", offset));
  endtask

  // clk_fe at twice clk_core fills the FIFO within a few samples. The sweep before has left ring 6 filling.
  task automatic fifo_overflow();
    int tags [3];
    int descriptor;
    note("samples that meet a full FIFO are dropped, so their slot and the slot after it never become ready");
    send_timing(7, "sl7 ", tags[0]);
    fe_period = core_period / 2.0;
    descriptor = fe_push(FORMULA, 160, 1'b0, SLOT_SAMPLES);
    wait_started(descriptor);
    expect_echo(tags[0], 7, "sl7 ");
    wait_finished(descriptor);
    fe_period = fe_fast_period;
    descriptor = fe_push(FORMULA, 161, 1'b0, SLOT_SAMPLES);
    descriptor = fe_push(FORMULA, 162, 1'b0, 32);
    wait_started(descriptor);
    send_cancel("A   ", 7, 1'b0, tags[1]);
    expect_refused_user(tags[1], "A   ", 7, 1);
    send_cancel("A   ", 0, 1'b0, tags[2]);
    expect_refused_user(tags[2], "A   ", 0, 1);
    read_chips(0, 0, SLOT_CHIPS);
    check_source(0, FORMULA, 161, 0, SLOT_CHIPS, "slot sent at the nominal rate after the overflow");
  endtask

  // Refused timing commands wait at the held status link ahead of the echo of ring, which then waits while the
  // slots of ring, ring + 1 and ring + 2 start. Two refusals ahead hold the echo's second word back, three hold both
  // words. With reload, a timing command for ring + 1 is accepted after the first slot start and loads at the second.
  task automatic held_echoes(input int ring, input int ahead, input logic [31:0] first_set, input bit reload,
                             input logic [31:0] second_set);
    int refused [3];
    int first_tag;
    int second_tag;
    int descriptor;
    send_timing(ring, first_set, first_tag);
    sts_hold = 1'b1;
    for (int i = 0; i < ahead; i++)
      send_timing((ring + 4) % 8, "sl0 ", refused[i]);
    wait_core(20);

    for (int slot = 0; slot < 3; slot++) begin
      descriptor = fe_push(FORMULA, 190 + 4 * ahead + slot, 1'b0, 2);
      wait_started(descriptor);
      if (slot == 0 && reload)
        send_timing((ring + 1) % 8, second_set, second_tag);
    end
    sts_hold = 1'b0;

    for (int i = 0; i < ahead; i++)
      expect_refused(refused[i], 0, (ring + 4) % 8, 4,
                     $sformatf("timing for ring %0d, refusal %0d of %0d ahead of an echo", (ring + 4) % 8, i + 1, ahead));
    expect_echo(first_tag, ring, first_set);
    if (reload)
      expect_echo(second_tag, (ring + 1) % 8, second_set);
    note($sformatf("check echo of ring %0d behind %0d held refusals, across three slot starts%s: the states of its own command",
                   ring, ahead, reload ? " and a later command's load" : ""));
  endtask

  localparam int FLOOD_COMMANDS = 14;
  localparam int FLOOD_HOLD = 3000;

  int flood_tags [FLOOD_COMMANDS];
  bit flood_sent;

  function automatic int flood_ring(input int ring, input int index);
    return (ring + 2 + index % 6) % 8;
  endfunction

  task automatic flood_commands(input int ring);
    for (int i = 0; i < FLOOD_COMMANDS; i++)
      send_timing(flood_ring(ring, i), "sl0 ", flood_tags[i]);
    flood_sent = 1'b1;
  endtask

  // More refused timing commands than the ingress can hold are sent while the status link is held, and a slot start
  // queues an echo in the middle of the hold. The commands name neither ring nor the memory after it.
  task automatic refusal_flood(input int ring);
    int echo_tag;
    int index;
    longint release_at;
    longint ready_low;
    string what;
    send_timing(ring, "sl5 ", echo_tag);
    sts_hold = 1'b1;
    flood_sent = 1'b0;
    fork
      flood_commands(ring);
    join_none
    release_at = cycle + FLOOD_HOLD;
    ready_low = 0;
    while (cycle < release_at) begin
      @(negedge clk_core);
      if (cmd_valid && !cmd_ready)
        ready_low++;
      if (cycle == release_at - FLOOD_HOLD / 2)
        void'(fe_push(FORMULA, 205, 1'b0, 2));
    end
    sts_hold = 1'b0;

    while (!flood_sent) begin
      if (cycle > release_at + 2000)
        fail($sformatf("%0d refused timing commands not all taken within 2000 cycles of the status link's release",
                       FLOOD_COMMANDS));
      @(posedge clk_core);
    end
    for (int i = 0; i < FLOOD_COMMANDS; i++)
      expect_refused(flood_tags[i], 0, flood_ring(ring, i), 4,
                     $sformatf("timing tag %0d for ring %0d, command %0d of %0d sent with the status link held",
                               flood_tags[i], flood_ring(ring, i), i + 1, FLOOD_COMMANDS));
    for (int i = 1; i < FLOOD_COMMANDS; i++)
      if (packet_index_of(flood_tags[i - 1]) > packet_index_of(flood_tags[i]))
        fail($sformatf("refusal of timing tag %0d came before that of tag %0d, which was sent earlier", flood_tags[i],
                       flood_tags[i - 1]));
    what = $sformatf("timing tag %0d (ring %0d, states 'sl5'), whose slot started while the status link was held", echo_tag,
                     ring);
    wait_packet(MATCH_TAG, echo_tag, 200, what, index);
    check_echo(index, ring, timing_set("sl5 "), what);
    if (ready_low == 0)
      fail($sformatf("cmd_ready never fell while %0d refused timing commands waited for the held status link",
                     FLOOD_COMMANDS));
    note($sformatf("check %0d refused timing commands sent with the status link held %0d cycles: each refused in order with reason 4, cmd_ready low in %0d cycles, the echo queued meanwhile kept",
                   FLOOD_COMMANDS, FLOOD_HOLD, ready_low));
  endtask

  task automatic test_timing();
    int tags [16];
    int descriptor;
    int base;
    int differing;
    real wrong_rms;
    bring_up();
    fork
      send_symbols("A   ");
    join_none
    send_context("A   ");

    note("S6: timing commands for a memory other than the next to fill");
    send_timing(3, "sl0 ", tags[0]);
    expect_refused(tags[0], 0, 3, 4, "timing for ring 3 after an ingress reset");
    send_timing(0, "junk", tags[1]);
    send_timing(0, "sl0 ", tags[2]);
    descriptor = fe_push_slot(0);
    expect_echo(tags[2], 0, "sl0 ");
    send_timing(0, "sl0 ", tags[3]);
    expect_refused(tags[3], 0, 0, 4, "timing for ring 0 after its slot started");
    send_timing(2, "sl2 ", tags[4]);
    expect_refused(tags[4], 0, 2, 4, "timing for ring 2 while ring 0 fills");
    send_timing(1, "pnB ", tags[5]);
    descriptor = fe_push_slot(1);
    expect_echo(tags[5], 1, "pnB ");
    wait_ready(0);
    send_cancel("A   ", 0, 1'b0, tags[9]);

    note("R3: a wrong long-code state loaded for ring 2, then short-PN states just past the run start for ring 3");
    send_timing(2, "bad2", tags[6]);
    descriptor = fe_push_slot(2);
    expect_echo(tags[6], 2, "bad2");
    wait_ready(1);
    send_cancel("A   ", 1, 1'b0, tags[10]);
    send_timing(3, "pnA ", tags[7]);
    descriptor = fe_push_slot(3);
    expect_echo(tags[7], 3, "pnA ");
    wait_ready(2);
    send_cancel("A   ", 2, 1'b0, tags[11]);
    send_timing(4, "sl4 ", tags[8]);
    descriptor = fe_push_slot(4);
    expect_echo(tags[8], 4, "sl4 ");
    wait_ready(3);
    send_cancel("A   ", 3, 1'b1, tags[12]);
    expect_done(tags[9], "A   ", 0);
    expect_done(tags[10], "A   ", 1);
    expect_done(tags[11], "A   ", 2);
    expect_done(tags[12], "A   ", 3);
    for (int ring = 0; ring < 4; ring++) begin
      read_ring(ring);
      check_image(ring, {"t", 8'("0") + 8'(ring), "  "});
      if (ring == 2) begin
        base = image_base("t2ok");
        differing = 0;
        for (int n = 0; n < SLOT_CHIPS; n++)
          if (dm_buffer[n] !== expected[base + n])
            differing++;
        wrong_rms = buffer_rms();
        for (int n = 0; n < SLOT_CHIPS; n++)
          dm_buffer[n] = expected[base + n];
        if (differing == 0)
          fail("the residual with the wrong long-code state equals the residual with the right one");
        note($sformatf("check residual of ring 2 with the wrong state differs from the model's correct residual in %0d chips (rms %0.2f against %0.2f)",
                       differing, wrong_rms, buffer_rms()));
      end
    end

    note("a waiting timing command is refused when the next slot starts elsewhere");
    wait_finished(4);
    send_timing(5, "sl5 ", tags[13]);
    descriptor = fe_push(FORMULA, 50, 1'b1, 32);
    expect_refused(tags[13], 0, 5, 4, "timing for ring 5 when the next slot started in ring 0");

    note("slots that were interrupted or started with invalid code states never become ready");
    descriptor = fe_push(FORMULA, 51, 1'b0, SLOT_SAMPLES);
    descriptor = fe_push(FORMULA, 52, 1'b0, 32);
    wait_started(descriptor);
    send_cancel("A   ", 0, 1'b0, tags[14]);
    expect_refused_user(tags[14], "A   ", 0, 1);
    send_cancel("A   ", 1, 1'b0, tags[15]);
    expect_refused_user(tags[15], "A   ", 1, 1);
    wait_core(100);
    if (find_packet(MATCH_TAG, tags[1], 0) >= 0)
      fail("the replaced timing command produced a status word");
    note("check the replaced timing command produced no status word");

    note("a timing echo at a slot start and the refusal of another timing command, at offsets around the slot start, with the status link stalled");
    for (int offset = 0; offset < TIMING_SWEEP; offset++)
      timing_echo_and_refusal((3 + offset) % 8, offset);
    note($sformatf("check %0d slot starts: each gave its timing echo and the refusal sent beside it, once each",
                   TIMING_SWEEP));
    expect_quiet("after the timing commands");

    fifo_overflow();
    expect_quiet("after the FIFO overflow");

    // the overflow has left ring 1 filling
    note("timing echoes held at the status link across slot starts and a later command's load");
    held_echoes(2, 2, "pnB ", 1'b0, "    ");
    expect_quiet("after the echo held across two slot starts");
    held_echoes(5, 3, "pnA ", 1'b1, "junk");
    expect_quiet("after the echoes held across a later command's load");

    note("refused timing commands and an echo sent while the status link is held");
    refusal_flood(0);
    expect_quiet("after the refused timing commands");
  endtask

  // test=fence

  task automatic test_fence();
    int tags [8];
    int descriptor;
    bring_up();
    fork
      begin
        send_symbols("A   ");
        send_symbols("B   ");
        send_symbols("E   ");
      end
    join_none
    send_context("A   ");
    send_context("B   ");
    send_context("C   ");
    send_context("E   ");
    start_subframe_zero(2);
    descriptor = fe_push(FORMULA, 60, 1'b0, 128);
    wait_started(descriptor);

    note("S4: two cancels and a re-estimate name ring 0, one running, when the ring returns to it");
    send_cancel("A   ", 0, 1'b0, tags[0]);
    send_cancel("B   ", 0, 1'b0, tags[1]);
    send_reestimate("C   ", 0, tags[2]);
    send_reestimate("A   ", 1, tags[3]);
    send_cancel("E   ", 1, 1'b0, tags[4]);
    wait_core(200);
    for (int slot = 3; slot < 8; slot++)
      descriptor = fe_push(FORMULA, 60 + slot, slot == 4, 128);
    descriptor = fe_push(FORMULA, 68, 1'b1, 1000);
    descriptor = fe_push(FORMULA, 69, 1'b0, SLOT_SAMPLES);
    expect_fenced(tags[0], "A   ", 0, 1'b0);
    expect_fenced(tags[1], "B   ", 0, 1'b0);
    expect_fenced(tags[2], "C   ", 0, 1'b1);
    expect_fenced(tags[3], "A   ", 1, 1'b1);
    expect_fenced(tags[4], "E   ", 1, 1'b0);
    if (packet_index_of(tags[1]) > packet_index_of(tags[2]))
      fail("queued passes of ring 0 not fenced in queue order");
    note("check queued passes of ring 0 fenced in queue order");
    send_cancel("A   ", 0, 1'b0, tags[5]);
    expect_refused_user(tags[5], "A   ", 0, 1);

    note("no write of a fenced pass reaches the memory");
    wait_finished(descriptor);
    while (cycle < tag_accept_cycle[tags[0]] + PASS_LIMIT + 200)
      @(posedge clk_core);
    read_ring(0);
    check_source(0, FORMULA, 68, 0, 500, "samples of the slot that returned to ring 0");
    check_source(0, 0, 0, 500, SLOT_CHIPS - 500, "received slot 0, which the fenced pass had not reached");
    read_ring(1);
    check_source(1, FORMULA, 69, 0, SLOT_CHIPS, "samples of the slot that returned to ring 1");
    expect_quiet("after the fences");

    fence_sweep();
    expect_quiet("after the fence sweep");
  endtask

  // fence sweep

  localparam int SWEEP_POINTS = 25;
  localparam int SWEEP_SHORT = 1500;
  localparam int SWEEP_FIRST = 2;
  localparam int SWEEP_SECOND = 6;
  localparam int SWEEP_MIDWAY = 9500;

  bit sweep_second_status;
  bit sweep_second_ended;
  longint sweep_second_status_cycle;

  // One ring cycle: a full slot in ring 2, three short slots, a full slot in ring 6 and three short slots. The short
  // slots are never ready, and their length sets the ring's return to ring 2 about one pass after ring 2 is ready.
  function automatic int sweep_push_cycle(input int point);
    int first_short;
    void'(fe_push(SWEEP_FIRST, 0, 1'b0, SLOT_SAMPLES));
    first_short = fe_push(FORMULA, 300 + 8 * point, 1'b0, SWEEP_SHORT);
    void'(fe_push(FORMULA, 301 + 8 * point, 1'b0, SWEEP_SHORT));
    void'(fe_push(FORMULA, 302 + 8 * point, 1'b0, SWEEP_SHORT));
    void'(fe_push(SWEEP_SECOND, 0, 1'b0, SLOT_SAMPLES));
    for (int i = 0; i < 3; i++)
      void'(fe_push(FORMULA, 303 + i + 8 * point, 1'b0, SWEEP_SHORT));
    return first_short;
  endfunction

  function automatic longint cycle_at(input realtime when);
    return cycle + longint'($floor((when - core_edge_time) / core_period));
  endfunction

  task automatic sweep_second_pass(input int tag, input int point);
    int index;
    string what;
    what = $sformatf("cancel of ring %0d queued behind the fence at sweep point %0d", SWEEP_SECOND, point);
    wait_packet(MATCH_TAG, tag, 4 * PASS_LIMIT, what, index);
    check_header(index, STS_DONE, context_user(context_entry("B   ")), SWEEP_SECOND, what);
    sweep_second_status = 1'b1;
    sweep_second_status_cycle = packet_cycle[index];
    read_ring(SWEEP_SECOND);
    check_image(SWEEP_SECOND, "fB6 ");
    sweep_second_ended = 1'b1;
  endtask

  task automatic check_first_chips(input int point);
    int base;
    base = image_base("fA2 ");
    for (int n = 0; n < 1024; n++)
      if (dm_buffer[n] !== expected[base + n])
        fail($sformatf("sweep point %0d: ring 2 chip %0d, which the pass has passed, differs from model image 'fA2': %s",
                       point, n, describe_word(expected[base + n], dm_buffer[n])));
  endtask

  // a fenced pass leaves the model's residual up to some chip and the received samples after it
  task automatic check_fenced_tail(input int point, output int written);
    int base;
    bit in_prefix;
    base = image_base("fA2 ");
    in_prefix = 1'b1;
    written = 1024;
    for (int n = 1024; n < SLOT_CHIPS; n++) begin
      if (in_prefix && dm_buffer[n] === expected[base + n])
        written = n + 1;
      else if (dm_buffer[n] === source_word(SWEEP_FIRST, 0, n))
        in_prefix = 1'b0;
      else
        fail($sformatf("sweep point %0d: fenced pass left ring 2 chip %0d neither the model's residual after chip %0d nor the received sample: %s",
                       point, n, written - 1, describe_word(source_word(SWEEP_FIRST, 0, n), dm_buffer[n])));
    end
  endtask

  // The cancel of ring 2 is sent so that its nominal last write falls at a set offset from the first write of the slot
  // that returns to ring 2. Behind it wait a cancel of ring 6 and, in turn, a re-estimate or a cancel of ring 2. The
  // status link is held from late in the pass until a few cycles before the slot start.
  task automatic fence_sweep();
    int short_start;
    int first_tag;
    int second_tag;
    int third_tag;
    int echo_first;
    int echo_second;
    int index;
    int target;
    int offset;
    int written;
    int cycles;
    int done_count;
    int fenced_count;
    int lowest_done;
    int highest_fenced;
    bit done;
    bit release_region;
    string outcome;
    string queued;
    string queued_outcome;
    logic [63:0] word;
    longint lane_delay;
    longint chip0_delay;
    longint predicted_chip0;
    longint send_cycle;
    longint accept;
    longint status_release;
    longint chip0;
    longint last_write;
    longint poll_start;
    longint deadline;
    string what;

    note($sformatf("v6, c3: slot start of ring 2 swept over %0d offsets around a cancel's last write, with v1, c1 and c4 queued behind and v3, c2 at the status link",
                   SWEEP_POINTS - 1));
    if (expected[image_base("fA2 ")] === source_word(SWEEP_FIRST, 0, 0)
        || expected[image_base("fA2 ") + SLOT_CHIPS - 1] === source_word(SWEEP_FIRST, 0, SLOT_CHIPS - 1))
      fail("model image 'fA2' equals the received slot at chip 0 or 2047, so the sweep cannot time the fence");
    send_symbols("C   ");
    send_timing(SWEEP_FIRST, "sl2 ", echo_first);
    short_start = sweep_push_cycle(0);
    lane_delay = PASS_LIMIT + 300;
    chip0_delay = 0;
    done_count = 0;
    fenced_count = 0;
    lowest_done = 1000;
    highest_fenced = -1000;
    sweep_second_status = 1'b1;
    sweep_second_ended = 1'b1;
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      int next_short;
      next_short = sweep_push_cycle(point + 1);
      release_region = point == SWEEP_POINTS - 1;

      wait_started(short_start + 2);
      if (untaken_packet(echo_first, STS_ECHO) < 0)
        fail($sformatf("sweep point %0d: no timing echo for ring 2", point));
      send_timing(SWEEP_SECOND, "sl6 ", echo_second);

      target = point == 0 ? 0 : point - 12;
      predicted_chip0 = cycle_at(fe_start_time[short_start] + real'(6 * SWEEP_SHORT + SLOT_SAMPLES) * fe_period)
                        + chip0_delay;
      send_cycle = predicted_chip0 - lane_delay - target;
      if (cycle > send_cycle - 2)
        fail($sformatf("sweep point %0d: cycle %0d is past the cycle %0d at which the cancel of ring 2 must be sent", point,
                       cycle, send_cycle));
      while (cycle < send_cycle - 1)
        @(posedge clk_core);
      if (!sweep_second_status)
        fail($sformatf("sweep point %0d: the cancel of ring 6 from the point before has not ended", point));
      send_cancel("A   ", SWEEP_FIRST, 1'b0, first_tag);
      accept = tag_accept_cycle[first_tag];

      while (cycle < accept + SWEEP_MIDWAY)
        @(posedge clk_core);
      read_chips(SWEEP_FIRST, 0, 1024);
      check_first_chips(point);

      wait_started(short_start + 4);
      if (untaken_packet(echo_second, STS_ECHO) < 0)
        fail($sformatf("sweep point %0d: no timing echo for ring 6", point));
      if (release_region) begin
        note("c6: user D's symbol header waits for a region while the cancel of ring 6 with the release bit issues");
        fork
          send_symbols("D   ");
        join_none
        wait_core(20);
        if (!sym_waiting)
          fail("symbol header of user D accepted with all four regions held");
      end
      while (!sweep_second_ended)
        @(posedge clk_core);
      sweep_second_status = 1'b0;
      sweep_second_ended = 1'b0;
      if (point % 2 == 0) begin
        send_cancel("B   ", SWEEP_SECOND, release_region, second_tag);
        send_reestimate("C   ", SWEEP_FIRST, third_tag);
      end else begin
        send_cancel("E   ", SWEEP_FIRST, 1'b0, third_tag);
        send_cancel("B   ", SWEEP_SECOND, release_region, second_tag);
      end
      fork
        sweep_second_pass(second_tag, point);
      join_none

      wait_started(short_start + 6);
      send_timing(SWEEP_FIRST, "sl2 ", echo_first);
      while (cycle < accept + PASS_FLOOR - 500)
        @(posedge clk_core);
      sts_hold = 1'b1;
      status_release = predicted_chip0 - 4 + (point / 2) % 4;
      fork
        begin
          while (cycle < status_release)
            @(posedge clk_core);
          sts_hold = 1'b0;
        end
      join_none
      poll_start = point == 0 ? accept + PASS_FLOOR - 100 : predicted_chip0 - 40;
      while (cycle < poll_start)
        @(posedge clk_core);
      poll_ends(SWEEP_FIRST, int'(predicted_chip0 - poll_start) + (point == 0 ? 120 : 40));
      chip0 = first_seen(0, source_word(SWEEP_FIRST, 0, 0));
      last_write = first_seen(SLOT_CHIPS - 1, expected[image_base("fA2 ") + SLOT_CHIPS - 1]);
      if (chip0 < 0)
        fail($sformatf("sweep point %0d: chip 0 of the slot that returns to ring 2 not seen in %0d reads from cycle %0d",
                       point, trace_cycle.size(), poll_start));

      what = $sformatf("cancel of ring 2 at sweep point %0d", point);
      wait_packet(MATCH_TAG, first_tag, 4 * PASS_LIMIT, what, index);
      word = packet_word[index][0];
      done = word[63:60] == 4'(STS_DONE);
      if (!done && word[63:60] != 4'(STS_FENCED))
        fail($sformatf("%s neither done nor fenced: %s", what, describe_packet(index)));
      check_header(index, int'(word[63:60]), context_user(context_entry("A   ")), SWEEP_FIRST, what);
      read_chips(SWEEP_FIRST, 1024, 1024);

      if (done) begin
        cycles = int'(word[15:0]);
        if (cycles > PASS_LIMIT || cycles < PASS_FLOOR)
          fail($sformatf("%s reports %0d cycles", what, cycles));
        if (last_write < 0)
          fail($sformatf("%s reported done, but no polled read of chip 2047 saw its residual", what));
        if (last_write >= chip0)
          fail($sformatf("%s reported done, but chip 2047 took its residual in cycle %0d, not before chip 0 of the new slot (cycle %0d)",
                         what, last_write, chip0));
        for (int n = 1024; n < SLOT_CHIPS; n++)
          if (dm_buffer[n] !== expected[image_base("fA2 ") + n])
            fail($sformatf("%s reported done but ring 2 chip %0d differs from model image 'fA2': %s", what, n,
                           describe_word(expected[image_base("fA2 ") + n], dm_buffer[n])));
        if (point == 0) begin
          lane_delay = last_write - accept;
          chip0_delay = chip0 - predicted_chip0;
        end
        offset = int'(chip0 - last_write);
        done_count++;
        if (point > 0 && offset < lowest_done)
          lowest_done = offset;
        written = SLOT_CHIPS;
      end else begin
        if (point == 0)
          fail("sweep calibration: the cancel of ring 2 sent a whole pass before the slot start was fenced");
        check_fenced_tail(point, written);
        offset = int'(chip0 - accept - lane_delay);
        if (written == SLOT_CHIPS)
          fail($sformatf("%s fenced after writing every chip", what));
        if (accept + lane_delay - 8 * (SLOT_CHIPS - written) > chip0 + 2)
          fail($sformatf("%s wrote chip %0d, which the pass reaches %0d cycles after chip 0 of the new slot was seen, so after the fence",
                         what, written - 1, accept + lane_delay - 8 * (SLOT_CHIPS - written) - chip0));
        fenced_count++;
        if (offset > highest_fenced)
          highest_fenced = offset;
      end

      queued = "cancel";
      if (point % 2 == 0)
        queued = "re-estimate";
      what = $sformatf("%s of ring 2 queued behind the pass at sweep point %0d", queued, point);
      wait_packet(MATCH_TAG, third_tag, 4 * PASS_LIMIT, what, index);
      word = packet_word[index][0];
      if (word[63:60] == 4'(STS_FENCED))
        check_header(index, STS_FENCED, int'(word[51:46]), SWEEP_FIRST, what);
      else if (!(word[63:60] == 4'(STS_REFUSED) && word[35:32] == 4'd1))
        fail($sformatf("%s neither fenced nor refused with reason 1: %s", what, describe_packet(index)));
      if (word[63:60] == 4'(STS_FENCED) && word[39] != (point % 2 == 0))
        fail($sformatf("%s: fenced word has bit 39 = %b", what, word[39]));

      outcome = "fenced";
      if (done)
        outcome = "done";
      queued_outcome = "refused";
      if (word[63:60] == 4'(STS_FENCED))
        queued_outcome = "fenced";
      note($sformatf("check sweep point %0d: pass %s, new slot's first write %0d cycles after the pass's last write (nominal if fenced), %0d chips of 2048 as the model, no write after the fence, status released %0d cycles before that write, queued %s %s",
                     point, outcome, offset, written, chip0 - status_release, queued, queued_outcome));
      short_start = next_short;
    end

    deadline = cycle + 4 * PASS_LIMIT;
    while (!sweep_second_ended || sym_waiting) begin
      if (cycle > deadline)
        fail("symbol header of user D still waits after the cancel with the release bit ended");
      @(posedge clk_core);
    end
    if (sym_accept_cycle < sweep_second_status_cycle - 20)
      fail($sformatf("symbol header of user D accepted in cycle %0d, before the cancel that held the released region ended (done word in cycle %0d)",
                     sym_accept_cycle, sweep_second_status_cycle));
    while (sym_busy)
      @(posedge clk_core);
    note($sformatf("check c6: the pass with the release bit matched the model, and user D's header was taken %0d cycles after its done word",
                   sym_accept_cycle - sweep_second_status_cycle));
    if (done_count < 2 || fenced_count < 2)
      fail($sformatf("the sweep did not straddle the last write: %0d passes done, %0d fenced", done_count, fenced_count));
    note($sformatf("check sweep: %0d passes done (nearest %0d cycles before the new slot), %0d fenced (latest nominal %0d cycles before), every cancel of ring 6 done as the model",
                   done_count, lowest_done, fenced_count, highest_fenced));
    deadline = cycle + 4000;
    while (untaken_packet(echo_first, STS_ECHO) < 0) begin
      if (cycle > deadline)
        fail("no timing echo for ring 2 after the sweep");
      @(posedge clk_core);
    end
  endtask

  // test=reestimate

  task automatic test_reestimate();
    int tags [8];
    int descriptor;
    bring_up();
    fork
      begin
        send_symbols("A   ");
        send_symbols("G   ");
      end
    join_none
    send_context("A   ");
    send_context("B   ");
    send_context("G   ");
    send_context("H   ");
    start_subframe_zero(8);
    descriptor = fe_push(FORMULA, 130, 1'b1, 64);
    wait_ready(0);
    send_reestimate("G   ", 0, tags[0]);
    wait_ready(1);
    send_reestimate("H   ", 1, tags[1]);
    wait_ready(2);
    send_cancel("A   ", 2, 1'b1, tags[2]);
    wait_ready(3);
    send_reestimate("B   ", 3, tags[3]);
    send_reestimate("A   ", 2, tags[4]);
    send_reestimate("G   ", 2, tags[5]);
    expect_estimates(tags[0], "G   ", 0, "G0  ");
    expect_estimates(tags[1], "H   ", 1, "H1  ");
    expect_done(tags[2], "A   ", 2);
    expect_estimates(tags[3], "B   ", 3, "B3  ");
    expect_estimates(tags[4], "A   ", 2, "A2  ");
    expect_estimates(tags[5], "G   ", 2, "G2  ");
    read_ring(2);
    check_image(2, "e2  ");

    note("context writes of users A, B, G and H once their re-estimates have loaded their contexts");
    send_context_unheld(context_entry("A   "), context_user(context_entry("A   ")), "after its re-estimate of ring 2");
    send_context_unheld(context_entry("B   "), context_user(context_entry("B   ")), "after its re-estimate of ring 3");
    send_context_unheld(context_entry("G   "), context_user(context_entry("G   ")), "after its re-estimates of rings 0 and 2");
    send_context_unheld(context_entry("H   "), context_user(context_entry("H   ")), "after its re-estimate of ring 1");
    note("check context writes of users A, B, G and H transferred in 9 consecutive cycles after their re-estimates");

    note("a re-estimate of ring 7 owns it: the cancel sent right behind it waits, while a demodulator burst holds the re-estimator back");
    wait_started(descriptor);
    send_reestimate("G   ", 7, tags[6]);
    send_cancel("G   ", 7, 1'b1, tags[7]);
    read_ring(7);
    expect_estimates(tags[6], "G   ", 7, "G7  ");
    expect_done(tags[7], "G   ", 7);
    read_ring(7);
    check_image(7, "e7  ");
    expect_quiet("after the re-estimates");
  endtask

  // reset sweep over the phases of one sample's transfer between the clocks

  logic [63:0] shadow [5][64];
  bit held_read_done;

  task automatic shadow_read(input int ring);
    read_chips(ring, 0, 64);
    for (int n = 0; n < 64; n++)
      shadow[ring][n] = dm_buffer[n];
  endtask

  task automatic check_shadow(input int ring, input int first, input string what);
    for (int n = first; n < 64; n++)
      if (dm_buffer[n] !== shadow[ring][n])
        fail($sformatf("%s: ring %0d chip %0d was written (%s)", what, ring, n,
                       describe_word(shadow[ring][n], dm_buffer[n])));
  endtask

  task automatic held_read(input int ring, input int chip);
    bit aborted;
    held_read_done = 1'b0;
    dm_read(ring, chip, 1, aborted);
    held_read_done = !aborted;
  endtask

  // Each point puts a short slot in ring 1, then interrupts the next slot with a reset at a set delay after one of its
  // samples reached the ingress. On even points that slot is an ordinary one in ring 2, cut in mid-slot. On odd points
  // it starts a subframe in ring 4 and the reset meets its first sample, so that a stale FIFO entry would restart the
  // ring. A dropped slot and a subframe start follow, which must land in ring 0.
  task automatic reset_sweep(input int kind, input int points);
    int descriptor;
    int unsure_first;
    int unsure_last;
    int tag_base;
    int trigger_chip;
    int interrupted;
    bit at_subframe;
    real offset;
    real step;
    string kind_name;
    string what;
    kind_name = kind == RESET_FE ? "front-end" : (kind == RESET_CORE ? "core" : "both");
    fe_period = FE_PERIOD_NS;
    fe_gap_percent = 0;
    wait_fe(4);
    pulse_reset(kind, reset_min_ns);
    expect_ingress_reset($sformatf("before the %s reset sweep", kind_name));
    descriptor = fe_push(FORMULA, 999 + 100 * kind, 1'b1, 8);
    wait_finished(descriptor);
    for (int ring = 0; ring < 5; ring++)
      shadow_read(ring);
    step = 2.0 * (FE_PERIOD_NS + 6.0 * core_period) / real'(points);
    for (int point = 0; point < points; point++) begin
      quiet = 1'b1;
      at_subframe = point % 2;
      offset = 0.3 + step * real'(point / 2);
      tag_base = 1000 + 4 * point + 400 * kind;
      trigger_chip = at_subframe ? 0 : 8 + point % 5;
      fe_trigger_sample = at_subframe ? 0 : 2 * trigger_chip + (point / 2) % 2;
      interrupted = at_subframe ? 4 : 2;
      what = $sformatf("%s reset %0.1f ns after sample %0d of the %s in ring %0d reached the ingress", kind_name, offset,
                       fe_trigger_sample, at_subframe ? "subframe" : "slot", interrupted);

      descriptor = fe_push(FORMULA, tag_base, 1'b0, 8);
      descriptor = fe_push(FORMULA, tag_base + 1, at_subframe, 64);
      fe_trigger_slot = descriptor;
      @(fe_trigger);
      @(posedge clk_fe);
      #(offset);
      assert_reset(kind);
      core_assert_time = $realtime;
      if (kind & RESET_CORE) begin
        @(posedge clk_core);
        #(1.0);
        fork
          held_read(3, 5);
        join_none
      end
      #(core_assert_time + reset_min_ns - $realtime);
      release_reset(kind);

      descriptor = fe_push(FORMULA, tag_base + 2, 1'b0, 16);
      descriptor = fe_push(FORMULA, tag_base + 3, 1'b1, 8);
      wait_finished(descriptor);
      expect_ingress_reset(what);
      if (kind & RESET_CORE) begin
        while (!held_read_done)
          @(posedge clk_core);
        if (dm_buffer[5] !== shadow[3][5])
          fail($sformatf("%s: read of ring 3 chip 5 held through the reset returned %016h, expected %016h", what,
                         dm_buffer[5], shadow[3][5]));
      end

      read_chips(0, 0, 64);
      check_source(0, FORMULA, tag_base + 3, 0, 4, $sformatf("subframe sent after the %s", what));
      check_shadow(0, 4, what);
      for (int n = 0; n < 4; n++)
        shadow[0][n] = dm_buffer[n];

      // the last chips of ring 1's slot may still be in flight when a reset meets the next slot's first sample
      read_chips(1, 0, 64);
      check_source(1, FORMULA, tag_base, 0, at_subframe ? 2 : 4, $sformatf("slot sent before the %s", what));
      for (int n = 2; n < 4; n++)
        if (dm_buffer[n] !== source_word(FORMULA, tag_base, n) && dm_buffer[n] !== shadow[1][n])
          fail($sformatf("%s: ring 1 chip %0d near the reset holds a stale or mixed word %016h", what, n, dm_buffer[n]));
      check_shadow(1, 4, what);
      for (int n = 0; n < 4; n++)
        shadow[1][n] = dm_buffer[n];

      read_chips(interrupted, 0, 64);
      unsure_first = trigger_chip - 5;
      unsure_last = trigger_chip + 1;
      for (int n = 0; n < 64; n++) begin
        if (n < unsure_first && dm_buffer[n] !== source_word(FORMULA, tag_base + 1, n))
          fail($sformatf("%s: ring %0d chip %0d, sent long before the reset, was not written: %s", what, interrupted, n,
                         describe_word(source_word(FORMULA, tag_base + 1, n), dm_buffer[n])));
        if (n >= unsure_first && n <= unsure_last && dm_buffer[n] !== source_word(FORMULA, tag_base + 1, n)
            && dm_buffer[n] !== shadow[interrupted][n])
          fail($sformatf("%s: ring %0d chip %0d near the reset holds a stale or mixed word %016h", what, interrupted,
                         n, dm_buffer[n]));
        if (n > unsure_last && dm_buffer[n] !== shadow[interrupted][n])
          fail($sformatf("%s: ring %0d chip %0d, sent after the reset, was written: %s", what, interrupted, n,
                         describe_word(shadow[interrupted][n], dm_buffer[n])));
        shadow[interrupted][n] = dm_buffer[n];
      end
      for (int ring = 2; ring < 5; ring++)
        if (ring != interrupted) begin
          read_chips(ring, 0, 64);
          check_shadow(ring, 0, what);
        end
      quiet = 1'b0;
      note($sformatf("check %s: ingress reset word, ring 0 holds the new subframe from chip 0, ring 1 its slot, ring %0d no word sent after the reset, the other rings unchanged",
                     what, interrupted));
    end
    note($sformatf("check %0d %s resets of %0.1f ns swept over %0.1f ns of a sample's transfer in mid-slot and at a subframe start: no stale word, the subframe after each in ring 0",
                   points, kind_name, reset_min_ns, step * real'(points / 2)));
  endtask

  // test=reset_fe

  logic [63:0] baseline [2][SLOT_CHIPS];
  bit background_done;

  task automatic background_read(input int ring, input int slot);
    background_done = 1'b0;
    read_ring(ring);
    check_source(ring, slot, 0, 0, SLOT_CHIPS, $sformatf("received slot %0d, read while the front end was reset", slot));
    background_done = 1'b1;
  endtask

  task automatic test_reset_fe();
    int tags [12];
    int descriptor;
    int written;
    bring_up();
    for (int ring = 4; ring < 6; ring++) begin
      read_ring(ring);
      for (int n = 0; n < SLOT_CHIPS; n++)
        baseline[ring - 4][n] = dm_buffer[n];
    end
    fork
      begin
        send_symbols("A   ");
        send_symbols("B   ");
        send_symbols("C   ");
        send_symbols("D   ");
      end
    join_none
    send_context("A   ");
    send_context("B   ");
    send_context("C   ");
    send_context("D   ");
    start_subframe_zero(5);
    wait_ready(3);

    note("S2: rst_fe_n alone while the lane works and the demodulator reads");
    send_cancel("A   ", 1, 1'b1, tags[0]);
    send_cancel("B   ", 2, 1'b1, tags[1]);
    wait_core(2000);
    fork
      background_read(0, 0);
    join_none
    wait_core(300);
    if (fe_started != 5)
      fail("slot 4 is not arriving when rst_fe_n is to be asserted");
    #(real'($urandom_range(1000)) / 100.0);
    written = fe_sample / 2;
    pulse_reset(RESET_FE, reset_min_ns);
    expect_ingress_reset("after rst_fe_n in mid-traffic");
    while (!background_done)
      @(posedge clk_core);
    expect_done(tags[0], "A   ", 1);
    expect_done(tags[1], "B   ", 2);
    send_cancel("C   ", 4, 1'b0, tags[2]);
    expect_refused_user(tags[2], "C   ", 4, 1);

    note("S5: ready slots keep their stored code states after rst_fe_n");
    send_cancel("C   ", 3, 1'b0, tags[3]);
    send_cancel("C   ", 0, 1'b1, tags[4]);
    expect_done(tags[3], "C   ", 3);
    expect_done(tags[4], "C   ", 0);
    for (int ring = 0; ring < 4; ring++) begin
      read_ring(ring);
      check_image(ring, {"f", 8'("0") + 8'(ring), "  "});
    end
    read_ring(4);
    for (int n = 0; n < SLOT_CHIPS; n++) begin
      if (n < written - 8 && dm_buffer[n] !== source_word(4, 0, n))
        fail($sformatf("ring 4 chip %0d, sent before rst_fe_n, was not written", n));
      if (n >= written - 8 && n <= written + 1 && dm_buffer[n] !== source_word(4, 0, n) && dm_buffer[n] !== baseline[0][n])
        fail($sformatf("ring 4 chip %0d near rst_fe_n holds a stale word %016h", n, dm_buffer[n]));
      if (n > written + 1 && dm_buffer[n] !== baseline[0][n])
        fail($sformatf("ring 4 chip %0d, sent after rst_fe_n, was written: %s", n, describe_word(baseline[0][n], dm_buffer[n])));
    end
    note($sformatf("check ring 4: chips sent before rst_fe_n written (about %0d), none after it", written));
    wait_finished(4);

    note("a timing command sent while rst_fe_n is asserted");
    assert_reset(RESET_FE);
    wait_core(4);
    send_timing(0, "sl0 ", tags[5]);
    expect_refused(tags[5], 0, 0, 4, "timing sent during rst_fe_n");
    #(500.0);
    release_reset(RESET_FE);
    expect_ingress_reset("after a long rst_fe_n");

    note("S5 and R4: after rst_fe_n nothing is written before a subframe start, which lands in ring 0, and no slot is ready before a timing command");
    descriptor = fe_push(FORMULA, 70, 1'b0, 128);
    descriptor = fe_push_slot(0);
    wait_started(descriptor);
    send_timing(1, "pnF ", tags[6]);
    descriptor = fe_push_slot(1);
    expect_echo(tags[6], 1, "pnF ");
    descriptor = fe_push(FORMULA, 71, 1'b0, 64);
    wait_started(descriptor);
    send_cancel("D   ", 0, 1'b0, tags[7]);
    expect_refused_user(tags[7], "D   ", 0, 1);
    send_cancel("D   ", 1, 1'b1, tags[8]);
    read_ring(0);
    check_source(0, 0, 0, 0, SLOT_CHIPS, "received slot 0 sent after rst_fe_n");
    read_ring(5);
    for (int n = 0; n < SLOT_CHIPS; n++)
      if (dm_buffer[n] !== baseline[1][n])
        fail($sformatf("ring 5 chip %0d was written by a dropped slot", n));
    note("check ring 5 unchanged: the slot sent before the subframe start was dropped");
    expect_done(tags[8], "D   ", 1);
    read_ring(1);
    check_image(1, "f1D ");
    expect_quiet("after rst_fe_n");

    note("R4: rst_fe_n at its minimum length across one sample's transfer");
    reset_sweep(RESET_FE, 40);
    expect_quiet("after the front-end reset sweep");
  endtask

  // test=reset_core

  bit held_command_done;
  bit held_symbols_done;

  task automatic core_reset_traffic();
    bit aborted;
    int tag;
    fork
      begin
        bit symbols_aborted;
        sym_gap_percent = 100;
        sym_send(find_name(SYMBOL_NAMES_BASE, 16, "D   ", "symbol region"), context_user(context_entry("D   ")), 256,
                 symbols_aborted);
        sym_gap_percent = 0;
        if (!symbols_aborted)
          fail("the symbol packet meant to be cut by rst_core_n finished first");
      end
      begin
        bit read_aborted;
        dm_read(0, 0, SLOT_CHIPS, read_aborted);
        if (!read_aborted)
          fail("the demodulator reads meant to be cut by rst_core_n finished first");
      end
    join_none
    send_context_as(context_entry("S   "), context_user(context_entry("C   ")), tag);
    cmd_gap_percent = 100;
    tag = new_tag();
    cmd_words[0] = header(OP_CONTEXT, tag, context_user(context_entry("D   ")), 0, 0, 0);
    for (int i = 0; i < 8; i++)
      cmd_words[1 + i] = stimulus[CONTEXT_BASE + 8 * context_entry("D   ") + i];
    cmd_send(9, aborted);
    cmd_gap_percent = 0;
    if (!aborted)
      fail("the context write meant to be cut by rst_core_n finished first");
  endtask

  task automatic held_command();
    int tag;
    held_command_done = 1'b0;
    send_context_as(context_entry("C   "), context_user(context_entry("C   ")), tag);
    held_command_done = 1'b1;
  endtask

  task automatic held_symbols();
    bit aborted;
    held_symbols_done = 1'b0;
    sym_send(find_name(SYMBOL_NAMES_BASE, 16, "C   ", "symbol region"), context_user(context_entry("C   ")), 256,
             aborted);
    if (aborted)
      fail("symbol packet held through rst_core_n was cut");
    held_symbols_done = 1'b1;
  endtask

  // rst_core_n inside a context write

  localparam int CUT_USER = 37;

  bit cut_write_done;
  bit cut_symbols_done;

  task automatic cut_context_write();
    bit aborted;
    cut_write_done = 1'b0;
    cmd_send(9, aborted);
    cut_write_done = 1'b1;
  endtask

  // A data word is written at one of the first two rising edges after it crosses the link. rst_core_n falls 0.5 ns
  // before the edge that offset names, inside the context memory's setup window.
  task automatic reset_in_context_write(input int word, input int offset);
    int tag;
    realtime planned;
    string what;
    what = $sformatf("rst_core_n 0.5 ns before rising edge %0d after word %0d of a context write of user %0d crossed the link",
                     offset, word, CUT_USER);
    tag = new_tag();
    cmd_words[0] = header(OP_CONTEXT, tag, CUT_USER, 0, 0, 0);
    for (int i = 0; i < 8; i++)
      cmd_words[1 + i] = stimulus[CONTEXT_BASE + 8 * context_entry("S   ") + i];
    foreach (cmd_word_cycle[i])
      cmd_word_cycle[i] = 0;
    fork
      cut_context_write();
    join_none
    do
      drive_point();
    while (cmd_word_cycle[1 + word] == 0);
    if (cycle != cmd_word_cycle[1 + word])
      fail($sformatf("%s: the word crossed in cycle %0d, seen only in cycle %0d", what, cmd_word_cycle[1 + word], cycle));

    planned = core_edge_time + real'(offset) * core_period - 0.5;
    #(planned - $realtime);
    assert_reset(RESET_CORE);
    if ($realtime - planned > 0.01)
      fail($sformatf("%s: asserted %0.3f ns late", what, $realtime - planned));
    #(reset_min_ns);
    release_reset(RESET_CORE);
    expect_ingress_reset(what);
    while (!cut_write_done)
      @(posedge clk_core);
  endtask

  // The addresses of users A (5), C (33) and F (0) take only bits of user 37's, so a write whose address mixes old and
  // cleared bits could land in their contexts.
  task automatic cut_context_writes();
    int tags [3];
    int first;
    int descriptor;
    int words [3];
    words = '{0, 3, 7};
    note($sformatf("rst_core_n 0.5 ns before a rising edge in a context write of user %0d, at words 0, 3 and 7", CUT_USER));
    send_context("F   ");
    foreach (words[i])
      for (int offset = 1; offset <= 2; offset++)
        reset_in_context_write(words[i], offset);

    note("the contexts of users A, C and F, written before the cut writes, still give the model's residuals");
    cut_symbols_done = 1'b0;
    fork
      begin
        send_symbols("A   ");
        send_symbols("C   ");
        send_symbols("F   ");
        cut_symbols_done = 1'b1;
      end
    join_none
    first = fe_pushed;
    start_subframe_zero(2);
    descriptor = fe_push(FORMULA, 84, 1'b0, 64);
    wait_started(first + 1);
    while (!cut_symbols_done)
      @(posedge clk_core);
    send_cancel("A   ", 0, 1'b1, tags[0]);
    send_cancel("C   ", 0, 1'b1, tags[1]);
    wait_started(descriptor);
    send_cancel("F   ", 1, 1'b1, tags[2]);
    expect_done(tags[0], "A   ", 0);
    expect_done(tags[1], "C   ", 0);
    expect_done(tags[2], "F   ", 1);
    read_ring(0);
    check_image(0, "k0AC");
    read_ring(1);
    check_image(1, "k1F ");
  endtask

  task automatic test_reset_core();
    int tags [12];
    int descriptor;
    bring_up();
    fork
      begin
        send_symbols("A   ");
        send_symbols("B   ");
      end
    join_none
    send_context("A   ");
    send_context("B   ");
    send_context("G   ");
    start_subframe_zero(5);
    descriptor = fe_push_slot(5);
    wait_ready(3);

    note("rst_core_n alone while the lane and the re-estimator work, with traffic on every port");
    send_cancel("A   ", 1, 1'b1, tags[0]);
    send_cancel("B   ", 2, 1'b1, tags[1]);
    wait_core(3000);
    send_reestimate("G   ", 3, tags[2]);
    wait_core(100);
    sts_hold = 1'b1;
    send_cancel("A   ", 6, 1'b0, tags[3]);
    wait_core(40);
    fork
      core_reset_traffic();
    join_none
    wait_core(300 + $urandom_range(50));
    if (!sym_busy || !cmd_valid && cmd_gap_percent == 0)
      fail("traffic meant to be cut by rst_core_n is not in flight");
    #(real'($urandom_range(1000)) / 100.0);
    assert_reset(RESET_CORE);
    sts_hold = 1'b0;
    @(posedge clk_core);
    @(posedge clk_core);
    #(1.0);

    note("first accesses held through the reset: a context write, a symbol header and a read");
    fork
      held_symbols();
      held_read(0, 7);
      held_command();
    join_none
    #(core_assert_time + reset_min_ns - $realtime);
    release_reset(RESET_CORE);
    while (!held_command_done || !held_symbols_done || !held_read_done)
      @(posedge clk_core);
    note($sformatf("check context write held through rst_core_n accepted %0d cycles after the release",
                   cmd_accept_cycle - release_cycle));
    note($sformatf("check symbol header held through rst_core_n accepted %0d cycles after the release",
                   sym_accept_cycle - release_cycle));
    if (dm_buffer[7] !== source_word(0, 0, 7))
      fail($sformatf("read held through rst_core_n returned %016h, expected %016h", dm_buffer[7], source_word(0, 0, 7)));
    note("check read of ring 0 chip 7 held through rst_core_n returned the stored sample");
    expect_ingress_reset("after rst_core_n");

    note("after rst_core_n every slot is empty, memories keep their contents, passes and statuses are gone");
    send_cancel("A   ", 0, 1'b0, tags[4]);
    expect_refused_user(tags[4], "A   ", 0, 1);
    read_ring(0);
    check_source(0, 0, 0, 0, SLOT_CHIPS, "received slot 0 kept through rst_core_n");
    read_ring(3);
    check_source(3, 3, 0, 0, SLOT_CHIPS, "received slot 3 kept through rst_core_n");
    read_ring(1);
    check_either_image(1, 1, "k1  ");
    read_ring(2);
    check_either_image(2, 2, "k2  ");
    wait_finished(descriptor);

    note("recovery: a new timing command and subframe, then a cancel with the context and symbols sent after the reset");
    send_timing(0, "sl0 ", tags[5]);
    descriptor = fe_push_slot(0);
    expect_echo(tags[5], 0, "sl0 ");
    descriptor = fe_push(FORMULA, 80, 1'b0, 64);
    wait_started(descriptor);
    send_cancel("A   ", 0, 1'b0, tags[6]);
    expect_refused_user(tags[6], "A   ", 0, 2);
    send_cancel("C   ", 0, 1'b1, tags[7]);
    expect_done(tags[7], "C   ", 0);
    read_ring(0);
    check_image(0, "k0C ");
    while (cycle < tag_accept_cycle[tags[0]] + 2 * PASS_LIMIT)
      @(posedge clk_core);
    expect_quiet("after rst_core_n (no status of a pass or refusal from before it)");

    cut_context_writes();
    expect_quiet("after the context writes cut by rst_core_n");

    note("R4: rst_core_n at its minimum length across one sample's transfer");
    reset_sweep(RESET_CORE, 40);
    expect_quiet("after the core reset sweep");
  endtask

  // test=reset_both

  task automatic test_reset_both();
    int tags [8];
    int descriptor;
    note("both resets together from a random start state");
    fe_gap_percent = 50;
    descriptor = fe_push(FORMULA, 90, 1'b0, 400);
    wait_core(20 + $urandom_range(200));
    #(real'($urandom_range(1000)) / 100.0);
    pulse_reset(RESET_BOTH, reset_min_ns);
    fe_gap_percent = 0;
    wait_core(3);
    expect_ingress_reset("after both resets from a random start");
    fork
      begin
        send_symbols("A   ");
        send_symbols("B   ");
      end
    join_none
    send_context("A   ");
    send_context("B   ");
    wait_finished(descriptor);
    start_subframe_zero(2);
    descriptor = fe_push(FORMULA, 91, 1'b0, 64);
    wait_started(descriptor);
    send_cancel("A   ", 0, 1'b0, tags[0]);
    send_cancel("B   ", 1, 1'b0, tags[1]);

    note("both resets together in mid-traffic, the lane working and samples arriving");
    descriptor = fe_push(FORMULA, 92, 1'b0, SLOT_SAMPLES);
    wait_core(2500 + $urandom_range(500));
    #(real'($urandom_range(1000)) / 100.0);
    pulse_reset(RESET_BOTH, reset_min_ns);
    expect_ingress_reset("after both resets in mid-traffic");
    send_cancel("A   ", 0, 1'b0, tags[2]);
    expect_refused_user(tags[2], "A   ", 0, 1);
    read_ring(0);
    check_either_image(0, 0, "b0A ");
    read_ring(1);
    check_either_image(1, 1, "b1B ");
    wait_finished(descriptor);

    note("recovery after both resets");
    fork
      begin
        send_symbols("A   ");
        send_symbols("B   ");
      end
    join_none
    start_subframe_zero(2);
    descriptor = fe_push(FORMULA, 93, 1'b0, 64);
    wait_started(descriptor);
    send_cancel("A   ", 0, 1'b1, tags[3]);
    send_cancel("B   ", 1, 1'b1, tags[4]);
    expect_done(tags[3], "A   ", 0);
    expect_done(tags[4], "B   ", 1);
    read_ring(0);
    check_image(0, "b0A ");
    read_ring(1);
    check_image(1, "b1B ");
    while (cycle < tag_accept_cycle[tags[0]] + 2 * PASS_LIMIT)
      @(posedge clk_core);
    expect_quiet("after both resets");

    note("R4: both resets at their minimum length across one sample's transfer");
    reset_sweep(RESET_BOTH, 40);
    expect_quiet("after the sweep of both resets");
  endtask

  // test=reset_release

  localparam int FIRST_SLOT_SAMPLES = 64;

  bit first_command_done;
  bit first_symbols_done;
  bit first_read_done;
  int first_read_chip;
  longint released_cycle;

  function automatic int load_context_words(input logic [31:0] name);
    int entry;
    int tag;
    entry = context_entry(name);
    tag = new_tag();
    cmd_words[0] = header(OP_CONTEXT, tag, context_user(entry), 0, 0, 0);
    for (int i = 0; i < 8; i++)
      cmd_words[1 + i] = stimulus[CONTEXT_BASE + 8 * entry + i];
    return tag;
  endfunction

  function automatic int load_cancel_words(input logic [31:0] name, input int ring, input bit release_region);
    int entry;
    int tag;
    entry = context_entry(name);
    tag = new_tag();
    cmd_words[0] = header(OP_CANCEL, tag, context_user(entry), ring, context_subpacket(entry, ring), release_region);
    return tag;
  endfunction

  task automatic first_command(input int length);
    bit aborted;
    cmd_send(length, aborted);
    if (aborted)
      fail("command offered in the first cycle after a reset was cut");
    first_command_done = 1'b1;
  endtask

  task automatic first_symbols(input logic [31:0] name);
    send_symbols(name);
    first_symbols_done = 1'b1;
  endtask

  task automatic first_read(input int ring, input int chip);
    read_chips(ring, chip, 1);
    first_read_done = 1'b1;
  endtask

  // The command in cmd_words, the symbol packet and the read are offered from the first clk_core cycle after the
  // release. With a sample tag, the slot in flight is cut and a short slot with fe_subframe_start is offered from the
  // first clk_fe cycle, followed by a second one.
  task automatic reset_then_access(input int kind, input int cmd_length, input logic [31:0] symbols, input int ring,
                                   input int chip, input int sample_tag);
    first_command_done = 1'b0;
    first_symbols_done = 1'b0;
    first_read_done = 1'b0;
    first_read_chip = chip;
    pulse_reset(kind, reset_min_ns);
    released_cycle = cycle;
    if (sample_tag >= 0) begin
      fe_abandon = 1'b1;
      void'(fe_push(FORMULA, sample_tag, 1'b1, FIRST_SLOT_SAMPLES));
      void'(fe_push(FORMULA, sample_tag + 1, 1'b1, FIRST_SLOT_SAMPLES));
    end
    fork
      first_command(cmd_length);
      first_symbols(symbols);
      first_read(ring, chip);
    join_none
  endtask

  // an idle memory answers at the fourth edge
  task automatic wait_first_accesses(input bit known, input logic [63:0] word, input string what);
    longint deadline;
    deadline = cycle + 2000;
    while (!first_command_done || !first_symbols_done || !first_read_done) begin
      if (cycle > deadline)
        fail($sformatf("accesses offered from the first cycle %s not all taken within 2000 cycles", what));
      @(posedge clk_core);
    end
    if (dm_last_latency != 4)
      fail($sformatf("read of an idle memory offered from the first cycle %s answered in %0d cycles", what,
                     dm_last_latency));
    if (known && dm_buffer[first_read_chip] !== word)
      fail($sformatf("read offered from the first cycle %s: %s", what, describe_word(word, dm_buffer[first_read_chip])));
    note($sformatf("check accesses offered from the first cycle %s: command header taken %0d cycles after the release, symbol header %0d, read answered in 4 cycles",
                   what, cmd_accept_cycle - released_cycle, sym_accept_cycle - released_cycle));
  endtask

  // The subframe start offered in the first clk_fe cycle either started memory 0 or was dropped with its slot, in
  // which case the second one started memory 0. Either way no other word is written.
  task automatic check_first_subframe(input int sample_tag, input string what, output int last_ring);
    bit taken;
    read_chips(0, 0, 64);
    taken = dm_buffer[0] === source_word(FORMULA, sample_tag, 0);
    check_source(0, FORMULA, taken ? sample_tag : sample_tag + 1, 0, FIRST_SLOT_SAMPLES / 2,
                 $sformatf("%s slot with fe_subframe_start %s", taken ? "first" : "second", what));
    check_shadow(0, FIRST_SLOT_SAMPLES / 2, what);
    read_chips(4, 0, 64);
    if (taken) begin
      check_source(4, FORMULA, sample_tag + 1, 0, FIRST_SLOT_SAMPLES / 2, $sformatf("second slot %s", what));
      check_shadow(4, FIRST_SLOT_SAMPLES / 2, what);
    end else begin
      check_shadow(4, 0, what);
    end
    last_ring = taken ? 4 : 0;
    note($sformatf("check subframe start offered in the first clk_fe cycle %s: %s, memory %0d holds the second slot",
                   what, taken ? "taken in memory 0" : "dropped with its slot", last_ring));
  endtask

  // after a reset the next slot lands in memory 1 or 5, and the user given in the first cycle is cancelled there
  task automatic cancel_after_reset(input int last_ring, input logic [31:0] name, input byte prefix, input int tag_base);
    int ring;
    int tags [2];
    int descriptor;
    ring = last_ring + 1;
    send_timing(ring, ring == 1 ? "sl1 " : "sl5 ", tags[0]);
    void'(fe_push(ring, 0, 1'b0, SLOT_SAMPLES));
    descriptor = fe_push(FORMULA, tag_base, 1'b0, 32);
    expect_echo(tags[0], ring, ring == 1 ? "sl1 " : "sl5 ");
    wait_started(descriptor);
    send_cancel(name, ring, 1'b0, tags[1]);
    expect_done(tags[1], name, ring);
    read_ring(ring);
    check_image(ring, {prefix, 8'("0") + 8'(ring), name[31:24], " "});
  endtask

  task automatic test_reset_release();
    int tags [10];
    int descriptor;
    int last;
    int first_slot;
    logic [63:0] word;

    note("rst_core_n alone at its minimum length from a random start, rst_fe_n high throughout");
    fe_gap_percent = 50;
    descriptor = fe_push(FORMULA, 140, 1'b1, 400);
    wait_core(20 + $urandom_range(200));
    #(real'($urandom_range(1000)) / 100.0);
    tags[0] = load_context_words("A   ");
    reset_then_access(RESET_CORE, 9, "A   ", 5, 9, -1);
    wait_first_accesses(1'b0, 64'd0, "after rst_core_n alone from a random start");
    expect_ingress_reset("after rst_core_n alone from a random start");
    word = dm_buffer[9];
    read_chips(5, 9, 1);
    if (dm_buffer[9] !== word)
      fail($sformatf("ring 5 chip 9 read %016h in the first cycle after rst_core_n and %016h later", word, dm_buffer[9]));
    fe_gap_percent = 0;
    wait_finished(descriptor);

    note("the context and symbols of user A, given in the first cycle, used by a cancel of the first slot after the reset");
    fork
      begin
        send_symbols("B   ");
        send_symbols("C   ");
      end
    join_none
    send_context("B   ");
    send_context("C   ");
    send_context("D   ");
    send_context("E   ");
    send_context("F   ");
    first_slot = fe_pushed;
    start_subframe_zero(5);
    wait_started(first_slot + 1);
    send_cancel("A   ", 0, 1'b1, tags[1]);
    wait_started(first_slot + 2);
    send_cancel("B   ", 1, 1'b1, tags[2]);
    wait_started(first_slot + 3);
    send_cancel("C   ", 2, 1'b1, tags[3]);
    expect_done(tags[1], "A   ", 0);
    read_ring(0);
    check_image(0, "r0A ");
    shadow_read(0);

    note("rst_fe_n alone while the lane cancels, a cancel is queued, a timing command waits and slot 4 arrives");
    wait_started(first_slot + 4);
    send_timing(5, "sl5 ", tags[4]);
    wait_core(1000);
    shadow_read(4);
    if (packet_index_of(tags[2]) >= 0)
      fail("the cancel of ring 1 ended before rst_fe_n");
    tags[5] = load_cancel_words("D   ", 3, 1'b0);
    reset_then_access(RESET_FE, 1, "D   ", 3, 9, 170);
    wait_first_accesses(1'b1, source_word(3, 0, 9), "after rst_fe_n alone");
    expect_ingress_reset("after rst_fe_n alone in mid-traffic");
    wait_finished(fe_pushed - 1);
    check_first_subframe(170, "after rst_fe_n alone", last);
    wait_core(100);
    if (packet_index_of(tags[4]) >= 0)
      fail($sformatf("the timing command waiting at rst_fe_n produced a status word: %s",
                     describe_packet(packet_index_of(tags[4]))));
    note("check the timing command waiting at rst_fe_n was discarded");
    expect_done(tags[2], "B   ", 1);
    expect_done(tags[3], "C   ", 2);
    expect_done(tags[5], "D   ", 3);
    read_ring(1);
    check_image(1, "s1B ");
    read_ring(2);
    check_image(2, "s2C ");
    read_ring(3);
    check_image(3, "s3D ");

    note("rst_core_n alone while the lane cancels and a slot arrives");
    shadow_read(0);
    shadow_read(4);
    send_cancel("D   ", 2, 1'b0, tags[6]);
    void'(fe_push(FORMULA, 172, 1'b0, SLOT_SAMPLES));
    wait_core(3000);
    tags[7] = load_context_words("E   ");
    reset_then_access(RESET_CORE, 9, "E   ", 3, 9, 174);
    wait_first_accesses(1'b1, expected[image_base("s3D ") + 9], "after rst_core_n alone");
    expect_ingress_reset("after rst_core_n alone in mid-traffic");
    wait_finished(fe_pushed - 1);
    check_first_subframe(174, "after rst_core_n alone", last);
    cancel_after_reset(last, "E   ", "x", 176);

    note("both resets while the lane cancels and a slot arrives");
    shadow_read(0);
    shadow_read(4);
    send_cancel("E   ", last + 1, 1'b0, tags[8]);
    void'(fe_push(FORMULA, 178, 1'b0, SLOT_SAMPLES));
    wait_core(3000);
    tags[9] = load_context_words("F   ");
    reset_then_access(RESET_BOTH, 9, "F   ", last + 2, 5, 180);
    wait_first_accesses(1'b1, source_word(FORMULA, 176, 5), "after both resets");
    expect_ingress_reset("after both resets in mid-traffic");
    wait_finished(fe_pushed - 1);
    check_first_subframe(180, "after both resets", last);
    cancel_after_reset(last, "F   ", "y", 182);
    expect_quiet("after the resets and the accesses that followed them");
  endtask

  // test=backpressure

  task automatic test_backpressure();
    int tags [16];
    bring_up();
    fe_gap_percent = 30;
    sts_stall_percent = 40;
    cmd_gap_percent = 30;
    sym_gap_percent = 30;
    dm_stall_percent = 30;
    fork
      begin
        send_symbols("A   ");
        send_symbols("B   ");
        send_symbols("C   ");
      end
    join_none
    send_context("A   ");
    send_context("B   ");
    send_context("C   ");
    send_context("E   ");
    start_subframe_zero(3);
    void'(fe_push(FORMULA, 100, 1'b0, 64));
    wait_ready(1);

    note("the pass queue fills behind a head that waits for its memory");
    send_cancel("A   ", 0, 1'b0, tags[0]);
    send_cancel("B   ", 1, 1'b1, tags[1]);
    send_cancel("C   ", 0, 1'b0, tags[2]);
    for (int i = 0; i < QUEUE_DEPTH - 1; i++)
      send_reestimate("E   ", 5 + i % 3, tags[3 + i]);
    send_context("D   ");
    if (cmd_accept_cycle > tag_accept_cycle[tags[0]] + PASS_FLOOR)
      fail("a context write was held while the pass queue was full");
    note($sformatf("check context write of an unrelated user accepted after %0d cycles with the pass queue full",
                   cmd_accept_cycle - cmd_offer_cycle));
    wait_ready(2);
    send_cancel("C   ", 2, 1'b1, tags[10]);
    send_reestimate("E   ", 6, tags[12]);
    send_reestimate("E   ", 7, tags[13]);
    if (tag_accept_cycle[tags[13]] < tag_accept_cycle[tags[0]] + PASS_FLOOR)
      fail($sformatf("second command after a held cancel header (tag %0d) transferred in cycle %0d while the pass queue held 8 entries behind a head waiting for ring 0, %0d cycles after the pass owning ring 0 was accepted (cycle %0d)",
                     tags[13], tag_accept_cycle[tags[13]], tag_accept_cycle[tags[13]] - tag_accept_cycle[tags[0]], tag_accept_cycle[tags[0]]));
    note($sformatf("check second command after the held cancel header waited %0d cycles while the pass queue was full",
                   tag_accept_cycle[tags[13]] - tag_accept_cycle[tags[10]]));
    for (int i = 0; i < QUEUE_DEPTH - 1; i++)
      expect_refused_user(tags[3 + i], "E   ", 5 + i % 3, 1);
    expect_refused_user(tags[12], "E   ", 6, 1);
    expect_refused_user(tags[13], "E   ", 7, 1);
    for (int i = 0; i < QUEUE_DEPTH - 2; i++)
      if (packet_index_of(tags[3 + i]) > packet_index_of(tags[4 + i]))
        fail("refusals of queued commands out of queue order");
    if (packet_index_of(tags[9]) > packet_index_of(tags[12]) || packet_index_of(tags[12]) > packet_index_of(tags[13]))
      fail("refusals of the commands behind the held cancel header out of queue order");
    note("check refusals of the queued commands came in queue order");
    expect_done(tags[0], "A   ", 0);
    expect_done(tags[1], "B   ", 1);
    send_reestimate("E   ", 1, tags[11]);
    expect_done(tags[2], "C   ", 0);
    expect_done(tags[10], "C   ", 2);
    expect_estimates(tags[11], "E   ", 1, "E1  ");
    for (int ring = 0; ring < 3; ring++) begin
      read_ring(ring);
      check_image(ring, {"p", 8'("0") + 8'(ring), "  "});
    end
    expect_quiet("under backpressure");
    note($sformatf("demodulator latency in cycles from acceptance under stalls: %s", latency_histogram()));
  endtask

  // test=malformed

  task automatic send_raw(input int opcode, input int user, input int ring, input int length, output int tag);
    tag = new_tag();
    cmd_words[0] = header(opcode, tag, user, ring, 0, 0);
    for (int i = 1; i < length; i++)
      cmd_words[i] = {formula_sample(tag, i, 0), formula_sample(tag, i, 1)};
    cmd_packet(length);
  endtask

  // user D holds no region and one is free, so the header must be taken at once
  task automatic malformed_symbols(input int entry, input int user, input int data_words);
    bit aborted;
    bit done;
    done = 1'b0;
    fork
      begin
        sym_send(entry, user, data_words, aborted);
        done = 1'b1;
      end
      begin
        longint deadline;
        deadline = cycle + 600;
        while (!done && cycle < deadline)
          @(posedge clk_core);
        if (!done)
          fail($sformatf("malformed symbol packet of %0d data words for user %0d not taken within 600 cycles", data_words,
                         user));
      end
    join
    if (sym_accept_cycle - sym_offer_cycle > 20)
      fail($sformatf("header of a malformed symbol packet for user %0d waited %0d cycles", user,
                     sym_accept_cycle - sym_offer_cycle));
  endtask

  task automatic send_symbols_at_once(input logic [31:0] name, input int number, input int malformed);
    bit done;
    done = 1'b0;
    fork
      begin
        send_symbols(name);
        done = 1'b1;
      end
      begin
        longint deadline;
        deadline = cycle + 600;
        while (!done && cycle < deadline)
          @(posedge clk_core);
        if (!done)
          fail($sformatf("symbol packet %0d of 4 (%s) not taken within 600 cycles, after %0d malformed packets, so one of them kept its region",
                         number, name, malformed));
      end
    join
    if (sym_accept_cycle - sym_offer_cycle > 20)
      fail($sformatf("symbol header %0d of 4 (%s) waited %0d cycles after %0d malformed packets", number, name,
                     sym_accept_cycle - sym_offer_cycle, malformed));
    note($sformatf("check symbol header %0d of 4 taken at once after %0d malformed packets, with %0d regions held",
                   number, malformed, number - 1));
  endtask

  task automatic test_malformed();
    int tags [24];
    int descriptor;
    int entry_d;
    int user_d;
    int user_b;
    logic [31:0] names [4];
    logic [63:0] earlier [64];
    names = '{"D   ", "B   ", "A   ", "C   "};
    bring_up();
    entry_d = find_name(SYMBOL_NAMES_BASE, 16, "D   ", "symbol region");
    user_d = context_user(context_entry("D   "));
    user_b = context_user(context_entry("B   "));

    note("malformed symbol packets (sym_last early, late, and on the header), each while one more region is held");
    malformed_symbols(entry_d, user_d, 100);
    expect_symbol_refusal(user_d, "symbol packet with sym_last on data word 100");
    send_symbols_at_once(names[1], 1, 1);
    malformed_symbols(entry_d, user_d, 260);
    expect_symbol_refusal(user_d, "symbol packet with sym_last on data word 260");
    send_symbols_at_once(names[2], 2, 2);
    malformed_symbols(entry_d, user_d, 1);
    expect_symbol_refusal(user_d, "symbol packet with sym_last on data word 1");
    send_symbols_at_once(names[3], 3, 3);
    malformed_symbols(entry_d, user_d, 255);
    expect_symbol_refusal(user_d, "symbol packet with sym_last on data word 255");
    malformed_symbols(entry_d, user_d, 0);
    expect_symbol_refusal(user_d, "symbol packet with sym_last on its header");
    note("malformed command packets");
    send_raw(0, 1, 2, 1, tags[0]);
    send_raw(5, 3, 4, 2, tags[1]);
    send_raw(15, 5, 6, 1, tags[2]);
    send_raw(OP_CONTEXT, user_b, 0, 5, tags[3]);
    send_raw(OP_CONTEXT, user_b, 0, 12, tags[4]);
    send_context("B   ");
    send_raw(OP_CANCEL, user_b, 1, 2, tags[5]);
    send_raw(OP_REESTIMATE, user_b, 1, 3, tags[6]);
    send_raw(OP_TIMING, 0, 0, 1, tags[7]);
    send_raw(OP_TIMING, 0, 0, 3, tags[8]);
    cmd_gap_percent = 90;
    send_raw(OP_CONTEXT, user_b, 5, 4, tags[15]);
    send_raw(OP_CONTEXT, user_b, 6, 11, tags[16]);
    send_raw(OP_CONTEXT, user_b, 3, 10, tags[17]);
    send_raw(OP_TIMING, 0, 7, 3, tags[18]);
    send_raw(OP_TIMING, 0, 2, 4, tags[19]);
    cmd_gap_percent = 0;
    send_context("B   ");
    expect_refused(tags[0], 1, 2, 3, "opcode 0");
    expect_refused(tags[1], 3, 4, 3, "opcode 5");
    expect_refused(tags[2], 5, 6, 3, "opcode 15");
    expect_refused(tags[3], user_b, 0, 3, "context write of 5 words");
    expect_refused(tags[4], user_b, 0, 3, "context write of 12 words");
    expect_refused(tags[5], user_b, 1, 3, "cancel of 2 words");
    expect_refused(tags[6], user_b, 1, 3, "re-estimate of 3 words");
    expect_refused(tags[7], 0, 0, 3, "timing of 1 word");
    expect_refused(tags[8], 0, 0, 3, "timing of 3 words");
    expect_refused(tags[15], user_b, 5, 3, "context write of 4 words naming ring 5");
    expect_refused(tags[16], user_b, 6, 3, "context write of 11 words naming ring 6");
    expect_refused(tags[17], user_b, 3, 3, "context write of 10 words naming ring 3");
    expect_refused(tags[18], 0, 7, 3, "timing of 3 words for ring 7");
    expect_refused(tags[19], 0, 2, 3, "timing of 4 words for ring 2");

    note("two malformed packets while the status link is stalled");
    sts_hold = 1'b1;
    send_raw(9, 7, 1, 1, tags[9]);
    send_raw(OP_CANCEL, 8, 2, 4, tags[10]);
    wait_core(300);
    sts_hold = 1'b0;
    expect_refused(tags[9], 7, 1, 3, "opcode 9 behind a stalled status link");
    expect_refused(tags[10], 8, 2, 3, "cancel of 4 words behind a stalled status link");
    if (packet_index_of(tags[9]) > packet_index_of(tags[10]))
      fail("refusals of malformed packets out of order");

    note("the regions of the malformed symbol packets are free again: the fourth packet is taken at once");
    send_symbols_at_once(names[0], 4, 4);

    send_context("D   ");
    start_subframe_zero(2);
    note("sample input faults: a slot of 4097 samples, then a full slot with invalid code states");
    descriptor = fe_push(2, 0, 1'b0, SLOT_SAMPLES + 1);
    wait_started(descriptor);
    send_cancel("D   ", 0, 1'b1, tags[11]);
    send_cancel("B   ", 1, 1'b1, tags[12]);
    descriptor = fe_push(FORMULA, 110, 1'b0, SLOT_SAMPLES);
    descriptor = fe_push(FORMULA, 111, 1'b1, 64);
    wait_started(descriptor);
    send_cancel("A   ", 2, 1'b0, tags[13]);
    expect_refused_user(tags[13], "A   ", 2, 1);
    send_cancel("A   ", 3, 1'b1, tags[14]);
    expect_refused_user(tags[14], "A   ", 3, 1);
    expect_done(tags[11], "D   ", 0);
    expect_done(tags[12], "B   ", 1);
    read_ring(0);
    check_image(0, "m0  ");
    read_ring(1);
    check_image(1, "m1  ");
    expect_quiet("after the malformed packets");

    note("an odd sample left at a slot start is dropped");
    read_chips(5, 0, 64);
    for (int n = 0; n < 64; n++)
      earlier[n] = dm_buffer[n];
    descriptor = fe_push(FORMULA, 112, 1'b0, 63);
    descriptor = fe_push(FORMULA, 113, 1'b0, 8);
    wait_finished(descriptor);
    read_chips(5, 0, 64);
    check_source(5, FORMULA, 112, 0, 31, "slot of 63 samples");
    for (int n = 31; n < 64; n++)
      if (dm_buffer[n] !== earlier[n])
        fail($sformatf("ring 5 chip %0d written by a slot of 63 samples: %s", n, describe_word(earlier[n], dm_buffer[n])));
    note("check ring 5 chips 31 to 63 unchanged after a slot of 63 samples");
  endtask

  // main

  initial begin
    failed = 1'b0;
    cycle = 0;
    core_edge_time = 0.0;
    packet_count = 0;
    assembly_length = 0;
    sts_held = 1'b0;
    sts_held_data = 64'd0;
    sts_held_last = 1'b0;
    sts_stall_percent = 0;
    sts_hold = 1'b0;
    quiet = 1'b0;
    dm_max_latency = 0;
    dm_stall_percent = 0;
    dm_trace = 1'b0;
    foreach (dm_histogram[i])
      dm_histogram[i] = 0;
    foreach (dm_filled[i])
      dm_filled[i] = 1'b0;
    window_armed = 1'b0;
    core_reset_count = 0;
    edges_since_release = 0;
    core_assert_time = 0.0;
    cmd_gap_percent = 0;
    cmd_offer_cycle = 0;
    cmd_accept_cycle = 0;
    foreach (cmd_word_cycle[i])
      cmd_word_cycle[i] = 0;
    foreach (tag_accept_cycle[i])
      tag_accept_cycle[i] = 0;
    foreach (tag_issued[i])
      tag_issued[i] = 1'b0;
    next_tag = 0;
    sym_gap_percent = 0;
    sym_offer_cycle = 0;
    sym_accept_cycle = 0;
    sym_done_cycle = 0;
    sym_busy = 1'b0;
    sym_waiting = 1'b0;
    failure = "";
    cmd_lock = 1'b0;
    cmd_request = 1'b0;
    cmd_request_aborted = 1'b0;
    sym_lock = 1'b0;
    sym_request = 1'b0;
    sym_request_aborted = 1'b0;
    dm_lock = 1'b0;
    dm_request = 1'b0;
    dm_request_aborted = 1'b0;
    compare_lock = 1'b0;
    compare_request = 1'b0;
    expect_lock = 1'b0;
    expect_request = 1'b0;
    release_cycle = 0;
    fe_pushed = 0;
    fe_started = 0;
    fe_finished = 0;
    fe_sample = 0;
    fe_gap_percent = 0;
    fe_trigger_slot = -1;
    fe_trigger_sample = -1;
    fe_abandon = 1'b0;
    dm_last_latency = 0;
    longest_pass = 0;
    background_done = 1'b0;
    clk_core = 1'b0;
    clk_fe = 1'b0;
    idle_inputs();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 11.764;
    void'($urandom(seed));
    fe_fast_period = 2.04 * core_period;
    fe_period = test_name == "workload" ? FE_PERIOD_NS : fe_fast_period;
    reset_min_ns = $ceil(10.0 * (18.0 * core_period > 4.0 * FE_PERIOD_NS ? 18.0 * core_period : 4.0 * FE_PERIOD_NS)) / 10.0;

    foreach (stimulus[i])
      stimulus[i] = 64'd0;
    foreach (expected[i])
      expected[i] = 64'd0;
    $readmemh("tests/cases/stimulus.hex", stimulus);
    $readmemh({"tests/cases/expected_", test_name, ".hex"}, expected);
    if (stimulus[TIMING_NAMES_BASE][63:32] != "sl0 ")
      fail("tests/cases/stimulus.hex is missing or not the generator's layout");

    rst_core_n = test_name == "reset_both" || test_name == "reset_release" ? 1'b1 : 1'b0;
    rst_fe_n = rst_core_n;
    note($sformatf("test=%s seed %0d, clk_core %0.3f ns, clk_fe %0.3f ns, minimum reset %0.1f ns", test_name, seed,
                   core_period, fe_period, reset_min_ns));
    fork
      run_core_clock();
      run_fe_clock(real'($urandom_range(1000)) / 1000.0 * fe_period);
      run_fe_driver();
      run_sts_ready();
      run_cmd_server();
      run_sym_server();
      run_dm_server();
      run_compare_server();
      run_expect_server();
      report_failure();
      begin
        #(test_name == "fence" ? 1.4e7 : 4.0e6);
        fail($sformatf("watchdog: test=%s did not finish", test_name));
      end
    join_none

    // judge no output before the first reset has acted
    #(0.1);
    if (test_name != "reset_both" && test_name != "reset_release")
      window_armed = 1'b1;

    case (test_name)
      "workload": test_workload();
      "cancel": test_cancel();
      "order": test_order();
      "timing": test_timing();
      "fence": test_fence();
      "reestimate": test_reestimate();
      "reset_fe": test_reset_fe();
      "reset_core": test_reset_core();
      "reset_both": test_reset_both();
      "reset_release": test_reset_release();
      "backpressure": test_backpressure();
      "malformed": test_malformed();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (!failed) begin
      note($sformatf("test=%s finished at %0.1f us", test_name, $realtime / 1000.0));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
