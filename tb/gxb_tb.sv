// Gather crossbar top-level testbench

`timescale 1ns/1ps

module gxb_tb;

  import gxb_ref_pkg::*;

  // request kinds
  localparam int R_BIND = 0;
  localparam int R_LOAD = 1;
  localparam int R_FREE = 2;
  localparam int R_BUSY = 3;
  localparam int R_WORD = 4;
  localparam int R_SLICE = 5;
  localparam int R_IDLE = 6;

  localparam int NEED_ANY = 0;
  localparam int NEED_BUSY = 1;
  localparam int NEED_FREE = 2;

  localparam int OPT_STRADDLE = 1;
  localparam int OPT_SHARED = 2;
  localparam int OPT_PROBE = 4;
  localparam int OPT_ORDER = 8;

  // engine programs used when an engine queue is empty
  localparam int AUTO_OFF = 0;
  localparam int AUTO_FREE = 1;
  localparam int AUTO_STRADDLE = 2;
  localparam int AUTO_MIX = 3;
  localparam int AUTO_RANDOM = 4;
  localparam int AUTO_SLICES = 5;
  localparam int AUTO_ERRORS = 6;

  // checks and limits
  localparam int LATENCY = 9;
  localparam int LATENCY_LIMIT = 10;
  localparam int RESPONSE_BOUND = 2000;
  localparam int CREDIT_QUIET = 16;
  localparam int CREDIT_FIRST = 19;
  localparam int CREDIT_LAST = 23;
  localparam int ENGINE_WAKE_LIMIT = 16;
  localparam int CTRL_DELAY = 6;
  localparam int NOTICE_DELAY = 4;
  localparam int CROSSING_WAITS = 8;
  localparam int APB_TIMEOUT = 200;
  localparam int BIND_MARGIN = 1;
  localparam int WINDOW = 512;
  localparam int WINDOW_DELAY = 64;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_START = 8.1;

  // A late load completes by its S1 edge plus its replay turn and the slice and merge stages
  // (4 + 8 + 4), waits 32 cycles for the credit hold, and then for the up to 6 requests that its
  // engine still holds credits for and their 9-cycle due responses: 16 + 32 + 6 + 9, with 9 of margin
  localparam int LATE_BOUND = 72;

  // register map
  localparam bit [11:0] A_CTRL = 12'h000;
  localparam bit [11:0] A_RELEASE = 12'h004;
  localparam bit [11:0] A_STATUS = 12'h008;
  localparam bit [11:0] A_CONFLICTS = 12'h00c;
  localparam bit [11:0] A_VIOLATIONS = 12'h010;

  typedef struct packed {
    int kind;
    int offset;
    int size;
    int need;
    int count;
    longint start_edge;
    int option;
  } template_t;

  typedef struct packed {
    bit busy;
    bit is_bind;
    bit clean;
    bit conflicted;
    bit root;
    bit probe;
    bit ordered;
    bit violation;
    int halves;
    int desc_seq;
    int offset;
    int size;
    longint sample_edge;
    result_t expected;
  } pending_t;

  // clocks and resets
  real period_ns = 1.176;
  int clock_stretch = 1;
  int stretch_request = 1;
  bit clock_slowed = 0;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;

  // design ports
  logic scan_en = 0;
  logic [27:0] scan_in = 0;
  wire [27:0] scan_out;
  logic [7:0] eng_req_valid = 0;
  logic [7:0] eng_req_bind = 0;
  logic [31:0] eng_req_tag = 0;
  logic [127:0] eng_req_offset = 0;
  logic [15:0] eng_req_size = 0;
  wire [7:0] eng_req_credit;
  wire [7:0] eng_rsp_valid;
  wire [31:0] eng_rsp_tag;
  wire [255:0] eng_rsp_data;
  wire [7:0] eng_rsp_error;
  wire eng_pkt_valid;
  wire [7:0] eng_pkt_desc;
  wire [15:0] eng_pkt_length;
  wire [7:0] eng_pkt_port;
  wire [23:0] eng_pkt_time;
  logic ing_valid = 0;
  wire ing_ready;
  logic [511:0] ing_data = 0;
  logic ing_sop = 0;
  logic ing_eop = 0;
  logic [5:0] ing_bytes = 0;
  logic [23:0] ing_time = 0;
  logic [7:0] ing_port = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  gxb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .eng_req_valid(eng_req_valid),
    .eng_req_bind(eng_req_bind),
    .eng_req_tag(eng_req_tag),
    .eng_req_offset(eng_req_offset),
    .eng_req_size(eng_req_size),
    .eng_req_credit(eng_req_credit),
    .eng_rsp_valid(eng_rsp_valid),
    .eng_rsp_tag(eng_rsp_tag),
    .eng_rsp_data(eng_rsp_data),
    .eng_rsp_error(eng_rsp_error),
    .eng_pkt_valid(eng_pkt_valid),
    .eng_pkt_desc(eng_pkt_desc),
    .eng_pkt_length(eng_pkt_length),
    .eng_pkt_port(eng_pkt_port),
    .eng_pkt_time(eng_pkt_time),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_sop(ing_sop),
    .ing_eop(ing_eop),
    .ing_bytes(ing_bytes),
    .ing_time(ing_time),
    .ing_port(ing_port),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // bench state
  gxb_ref_model model;
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint pclk_cycle = 0;
  int errors = 0;
  bit finishing = 0;
  bit rogue_requests = 0;
  longint releases_total = 0;
  bit verbose = 0;
  bit trace = 0;

  // reset tracking
  bit reset_seen = 0;
  bit core_in_reset = 1;
  longint release_edge = 0;
  int core_resets = 0;
  bit apb_reset_seen = 0;
  bit apb_in_reset = 1;
  int apb_resets = 0;
  longint apb_release_edge = 0;

  // engines
  int credits [ENGINES];
  int engine_wake [ENGINES];
  int pulses_since_reset [ENGINES];
  int missed_credits [ENGINES];
  int first_pulse [ENGINES];
  template_t eng_queue [ENGINES][$];
  int eng_auto [ENGINES];
  int auto_slices = 4'hf;
  pending_t pending [ENGINES][TAGS];
  int sent_tag [ENGINES];
  bit sent_bind [ENGINES];
  int sent_offset [ENGINES];
  int sent_size [ENGINES];
  bit sent_probe [ENGINES];
  bit sent_ordered [ENGINES];
  longint ordered_samples [$];
  longint ordered_answers [$];
  int template_wait [ENGINES];
  longint last_load_edge [ENGINES];
  longint answer_edge [ENGINES];
  int answer_latency [ENGINES];
  int turn_checked = 0;
  int stack_checked = 0;
  int pair_checked = 0;

  // conflict-free bookkeeping; CALM_DELAY covers a FIFO backlog of 4 and the 9-cycle pipeline
  localparam int CALM_DELAY = 20;
  longint calm_edge = 0;
  half_t loads_now [$];
  half_t loads_prev [$];
  int write_parity_now = -1;
  longint conflict_events = 0;

  // drive-side view of the banks at the S1 of the loads being driven
  bit [15:0] busy_mask = 0;
  bit [15:0] claimed = 0;
  longint shared_edge = -1;
  int shared_bank = 0;
  int shared_pick = 0;
  bit shared_straddle = 0;

  // ingress
  beat_t ing_queue [$];
  bit ing_hold = 0;
  bit ing_auto = 0;
  int ing_auto_min = 4;
  int ing_auto_max = 4;
  int ing_gap_percent = 0;
  bit ing_restart_on_reset = 1;
  int stall_count = 0;
  longint beats_total = 0;
  longint last_eop_edge = 0;
  longint last_beat_edge = 0;
  bit ing_en_value = 1;
  longint ing_en_since = 0;
  bit ctrl_writing = 0;

  // notices
  longint notices_total = 0;
  longint notice_edge [DESCRIPTORS];
  bit notice_late_reported = 0;

  // releases
  bit apb_lock = 0;
  bit auto_release = 0;
  int auto_keep = 8;
  int auto_step = 64;
  int auto_gap = 2;
  int protect_index = -1;
  bit release_busy = 0;
  int release_target = 0;
  longint release_quiet_edge = 0;
  longint release_done_edge = 0;

  // counter histories, indexed by edge modulo 32
  longint violation_history [32];
  longint conflict_low_history [32];
  longint conflict_high_history [32];
  longint last_conflicts = 0;
  longint violations_answered = 0;

  // statistics
  longint responses_total = 0;
  longint clean_checked = 0;
  longint loads_total = 0;
  int max_latency = 0;
  int phase_max_latency = 0;
  bit probe_done = 0;
  int probe_latency = 0;
  longint probe_edge = 0;
  bit unknown_reported = 0;

  // workload window
  bit window_armed = 0;
  longint first_load_edge = -1;
  longint window_start = -1;
  longint window_loads = 0;
  longint window_beats = 0;
  int window_latency = 0;

  // ------------------------------------------------------------------
  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic real min_reset_ns();
    real length;
    length = 32.0 * period_ns;
    if (length < 40.0)
      length = 40.0;
    return length;
  endfunction

  // ------------------------------------------------------------------
  // clocks

  // Stretch both phases of clk on request, taking the change at a falling edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * clock_stretch / 2.0) clk = ~clk;
      if (!clk)
        clock_stretch = stretch_request;
    end
  end

  initial begin
    #(PCLK_START - PCLK_PERIOD / 2.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Engines are reset with rst_n, so their requests drop at once
  always @(negedge rst_n)
    eng_req_valid = 0;

  // ------------------------------------------------------------------
  // small helpers

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit [511:0] random_wide();
    bit [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic template_t make_template(int kind, int offset = 0, int size = 0, int need = NEED_ANY,
                                              int count = 0, longint start_edge = 0, int option = 0);
    template_t t;
    t.kind = kind;
    t.offset = offset;
    t.size = size;
    t.need = need;
    t.count = count;
    t.start_edge = start_edge;
    t.option = option;
    return t;
  endfunction

  function automatic void push_bind(int engine, int index);
    eng_queue[engine].push_back(make_template(R_BIND, index & 255));
  endfunction

  function automatic void push_load(int engine, int offset, int size, longint start_edge = 0, int option = 0);
    eng_queue[engine].push_back(make_template(R_LOAD, offset, size, NEED_ANY, 0, start_edge, option));
  endfunction

  function automatic void push_word(int engine, int offset, int size, int need, int option = 0);
    eng_queue[engine].push_back(make_template(R_WORD, offset, size, need, 0, 0, option));
  endfunction

  function automatic void push_idle(int engine, int count);
    eng_queue[engine].push_back(make_template(R_IDLE, 0, 0, NEED_ANY, count));
  endfunction

  function automatic void push_packet(int beats, int last_bytes = -1, int port = -1, int stamp = -1, bit sop_first = 1, bit eop_last = 1);
    beat_t beat;
    int packet_port;
    int packet_stamp;
    packet_port = port < 0 ? random_range(0, 255) : port;
    packet_stamp = stamp < 0 ? random_range(0, 24'hffffff) : stamp;
    for (int i = 0; i < beats; i++) begin
      beat.data = random_wide();
      beat.sop = sop_first && i == 0;
      beat.eop = eop_last && i == beats - 1;
      beat.bytes = (i == beats - 1 && last_bytes >= 0) ? 6'(last_bytes) : 6'($urandom);
      beat.stamp = i == 0 ? 24'(packet_stamp) : 24'($urandom);
      beat.port = i == 0 ? 8'(packet_port) : 8'($urandom);
      ing_queue.push_back(beat);
    end
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int e = 0; e < ENGINES; e++)
      for (int t = 0; t < TAGS; t++)
        if (pending[e][t].busy)
          count++;
    return count;
  endfunction

  function automatic int clean_outstanding();
    int count;
    count = 0;
    for (int e = 0; e < ENGINES; e++)
      for (int t = 0; t < TAGS; t++)
        if (pending[e][t].busy && pending[e][t].clean)
          count++;
    return count;
  endfunction

  function automatic bit engines_quiet();
    for (int e = 0; e < ENGINES; e++)
      if (eng_queue[e].size() != 0 || eng_auto[e] != AUTO_OFF)
        return 0;
    return outstanding() == 0;
  endfunction

  function automatic bit in_window(longint edge_index);
    return window_start >= 0 && edge_index >= window_start && edge_index < window_start + WINDOW;
  endfunction

  function automatic bit release_window(longint edge_index);
    return release_busy || edge_index < release_quiet_edge;
  endfunction

  // Sequence number of the newest descriptor announced at least BIND_MARGIN cycles ago, or -1
  function automatic int newest_bindable(longint edge_index);
    int count;
    int serial;
    int floor_distance;
    count = model.stored_in_use();
    floor_distance = release_busy ? ((release_target - model.rel_index) & 511) : 0;
    for (int back = 1; back <= count; back++) begin
      serial = (model.stored - back) & 511;
      if (((serial - model.rel_index) & 511) < floor_distance)
        return -1;
      if (notice_edge[serial & 255] + BIND_MARGIN <= edge_index)
        return serial;
    end
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // core clock monitor: everything that the design samples at this edge

  always @(posedge clk) begin
    longint edge_index;
    edge_index = cycle + 1;
    if (model != null) begin
      if (!rst_n)
        core_reset_edge(edge_index);
      else
        sample_edge(edge_index);
      check_unknown();
    end
    cycle = edge_index;
  end

  function automatic void clear_engines();
    for (int e = 0; e < ENGINES; e++) begin
      credits[e] = 0;
      pulses_since_reset[e] = 0;
      missed_credits[e] = 0;
      first_pulse[e] = 0;
      template_wait[e] = 0;
      for (int t = 0; t < TAGS; t++)
        pending[e][t] = '0;
    end
    loads_now.delete();
    loads_prev.delete();
    calm_edge = 0;
  endfunction

  function automatic void core_reset_edge(longint edge_index);
    if (!core_in_reset) begin
      core_in_reset = 1;
      core_resets++;
      model.core_reset();
      violations_answered = 0;
      clear_engines();
      notices_total = 0;
      stall_count = 0;
      conflict_events = 0;
      last_conflicts = 0;
      notice_late_reported = 0;
      // Drop the rest of an interrupted packet when the parser restarts with the block
      if (ing_restart_on_reset)
        while (ing_queue.size() > 0 && !ing_queue[0].sop)
          void'(ing_queue.pop_front());
      ing_hold = 0;
    end
    if (!reset_seen) begin
      reset_seen = 1;
      return;
    end
    if (ing_ready !== 1'b0)
      fail("ing_ready is not low during core reset");
    if (eng_req_credit !== 8'h00)
      fail($sformatf("eng_req_credit is 0x%02h during core reset", eng_req_credit));
    if (eng_rsp_valid !== 8'h00)
      fail($sformatf("eng_rsp_valid is 0x%02h during core reset", eng_rsp_valid));
    if (eng_pkt_valid !== 1'b0)
      fail("eng_pkt_valid is not low during core reset");
  endfunction

  function automatic void sample_edge(longint edge_index);
    if (core_in_reset) begin
      core_in_reset = 0;
      release_edge = edge_index;
    end

    // check handshakes closed until the reset synchronizer releases
    if (edge_index <= release_edge + 1) begin
      if (ing_ready !== 1'b0)
        fail("ing_ready high in the first cycle after rst_n rose");
      if (eng_rsp_valid !== 8'h00 || eng_pkt_valid !== 1'b0)
        fail("response or notice in the first cycle after rst_n rose");
    end

    sample_ingress(edge_index);
    sample_notices(edge_index);
    sample_requests(edge_index);
    sample_credits(edge_index);
    sample_responses(edge_index);
    detect_conflicts(edge_index);
    update_calm(edge_index);
    if (edge_index - release_edge + 1 == CREDIT_LAST)
      for (int e = 0; e < ENGINES; e++)
        if (pulses_since_reset[e] < FIFO_DEPTH)
          fail($sformatf("engine %0d got %0d initial credit pulses by edge %0d after rst_n rose, expected %0d",
                         e, pulses_since_reset[e], CREDIT_LAST, FIFO_DEPTH));
    if (edge_index % 16 == 0)
      check_age(edge_index);
    if (verbose && edge_index % 128 == 0)
      $display("gxb_tb: edge %0d, %0d requests outstanding (%0d unclean, calm from %0d), %0d beats, %0d descriptors and %0d slots in use",
               edge_index, outstanding(), outstanding() - clean_outstanding(), calm_edge, beats_total, model.in_use(), model.used_slots);
    violation_history[edge_index % 32] = model.violations;
    conflict_low_history[edge_index % 32] = model.conflicts_low;
    conflict_high_history[edge_index % 32] = model.conflicts_high;
  endfunction

  // ING_EN as the core must see it: strictly after the CTRL delay, or either value inside it
  function automatic bit ing_en_strict(longint edge_index);
    return ing_en_value || ctrl_writing || edge_index < ing_en_since + CTRL_DELAY;
  endfunction

  function automatic bit ing_en_settled(longint edge_index);
    return ing_en_value && !ctrl_writing && edge_index >= ing_en_since + CTRL_DELAY;
  endfunction

  function automatic bit expects_accept(longint edge_index);
    if (edge_index <= release_edge + 4 || release_busy || edge_index <= release_done_edge + 2)
      return 0;
    return model.ready(ing_en_settled(edge_index));
  endfunction

  function automatic void sample_ingress(longint edge_index);
    beat_t beat;
    int slot;
    write_parity_now = -1;
    if (ing_valid && ing_ready) begin
      if (ing_queue.size() == 0) begin
        fail("bench error: beat accepted with an empty ingress queue");
      end else begin
        beat = ing_queue[0];
        if (!model.ready(ing_en_strict(edge_index)))
          fail($sformatf("beat accepted while ing_ready must be low: open %0d, ING_EN %0d, %0d descriptors and %0d slots in use",
                         model.open, ing_en_value, model.in_use(), model.used_slots));
        slot = model.write_slot;
        if (model.accept_beat(beat, ing_en_strict(edge_index), edge_index))
          write_parity_now = slot & 1;
        if (trace)
          $display("trace %0d: beat sop %0d eop %0d%s", edge_index, beat.sop, beat.eop,
                   write_parity_now >= 0 ? $sformatf(" written to slot %0d", slot) : " dropped");
        void'(ing_queue.pop_front());
        ing_hold = 0;
        beats_total++;
        last_beat_edge = edge_index;
        if (beat.eop)
          last_eop_edge = edge_index;
        if (in_window(edge_index))
          window_beats++;
      end
    end

    // check that a beat with room is taken, allowing one cycle after a framing error
    if (ing_valid && !ing_ready && ing_queue.size() > 0 && expects_accept(edge_index))
      stall_count++;
    else
      stall_count = 0;
    if (stall_count == 2)
      fail($sformatf("ing_ready low with room for the beat (open %0d, %0d descriptors and %0d slots in use)",
                     model.open, model.in_use(), model.used_slots));
  endfunction

  function automatic void sample_requests(longint edge_index);
    pending_t entry;
    int tag;
    int word0;
    int word1;
    half_t half;
    int half_binds [2];
    half_binds[0] = 0;
    half_binds[1] = 0;
    for (int e = 0; e < ENGINES; e++)
      if (eng_req_valid[e] && sent_bind[e])
        half_binds[sent_offset[e] & 1]++;
    for (int e = 0; e < ENGINES; e++) begin
      if (!eng_req_valid[e])
        continue;
      tag = sent_tag[e];
      entry = '0;
      entry.busy = 1;
      entry.is_bind = sent_bind[e];
      entry.sample_edge = edge_index;
      entry.probe = sent_probe[e];
      entry.ordered = sent_ordered[e];
      entry.offset = sent_offset[e];
      entry.size = sent_size[e];
      if (sent_bind[e]) begin
        entry.expected = model.bind_descriptor(e, sent_offset[e] & 255);
      end else begin
        if (model.load_valid(e, sent_offset[e], sent_size[e])) begin
          entry.halves = model.halves(e, sent_offset[e], sent_size[e], word0, word1);
          entry.desc_seq = model.bound_index[e];
          half.engine = e;
          half.tag = tag;
          half.word = word0;
          half.bank = word0 & 15;
          loads_now.push_back(half);
          if (entry.halves == 2) begin
            half.word = word1;
            half.bank = word1 & 15;
            loads_now.push_back(half);
          end
          if (model.ctrl_value[1])
            model.conflicts_high += entry.halves;
        end
        entry.violation = !model.load_valid(e, sent_offset[e], sent_size[e]) && model.ctrl_value[1];
        entry.expected = model.load(e, sent_offset[e], sent_size[e]);
        loads_total++;
        last_load_edge[e] = edge_index;
        if (window_armed && first_load_edge < 0) begin
          first_load_edge = edge_index;
          window_start = edge_index + WINDOW_DELAY;
        end
      end
      // A bind that may wait for the table is a cause of delay, as is every conflicted load. The writer's
      // base read after a release takes only the table half of the release index.
      entry.root = entry.is_bind && ((release_window(edge_index) && ((sent_offset[e] ^ release_target) & 1) == 0) ||
                                     half_binds[sent_offset[e] & 1] > 1);
      entry.clean = edge_index >= calm_edge && !entry.root;
      if (!entry.clean && entry.halves > 0)
        model.conflicts_uncertain = 1;
      pending[e][tag] = entry;
      if (trace)
        $display("trace %0d: engine %0d tag %0d %s offset %0d size %0d%s%s", edge_index, e, tag,
                 entry.is_bind ? "bind" : "load", entry.offset, entry.size, entry.clean ? "" : " (not held to 9)",
                 entry.root ? " (may wait)" : "");
    end
  endfunction

  // Rising edges since rst_n rose, the first edge that samples it high being 1
  function automatic longint edges_since_release(longint edge_index);
    return edge_index - release_edge + 1;
  endfunction

  // An engine with a wake edge of its own counts and sends nothing before that edge
  function automatic bit engine_awake(int e, longint edge_index);
    return engine_wake[e] == 0 || edges_since_release(edge_index) >= engine_wake[e];
  endfunction

  // The block's pulses are counted for every engine, and the engine's own credits only once it is awake
  function automatic void sample_credits(longint edge_index);
    longint edge_number;
    edge_number = edges_since_release(edge_index);
    for (int e = 0; e < ENGINES; e++) begin
      if (eng_req_credit[e] !== 1'b1)
        continue;
      if (edge_number < CREDIT_FIRST)
        fail($sformatf("engine %0d got a credit at edge %0d after rst_n rose", e, edge_number));
      pulses_since_reset[e]++;
      if (first_pulse[e] == 0)
        first_pulse[e] = int'(edge_number);
      if (!engine_awake(e, edge_index)) begin
        missed_credits[e]++;
        continue;
      end
      credits[e]++;
      if (credits[e] > FIFO_DEPTH)
        fail($sformatf("engine %0d holds %0d credits, more than the request FIFO depth", e, credits[e]));
    end
  endfunction

  function automatic void sample_responses(longint edge_index);
    pending_t entry;
    int tag;
    int latency;
    bit [31:0] data;
    bit error;
    for (int e = 0; e < ENGINES; e++) begin
      if (eng_rsp_valid[e] !== 1'b1)
        continue;
      tag = eng_rsp_tag[4*e +: 4];
      data = eng_rsp_data[32*e +: 32];
      error = eng_rsp_error[e];
      entry = pending[e][tag];
      if (!entry.busy || entry.sample_edge == 0) begin
        fail($sformatf("engine %0d: response with tag %0d that has no request outstanding", e, tag));
        continue;
      end
      latency = int'(edge_index - entry.sample_edge);
      answer_edge[e] = edge_index;
      answer_latency[e] = latency;
      if (trace)
        $display("trace %0d: engine %0d tag %0d answered after %0d cycles%s", edge_index, e, tag, latency,
                 entry.conflicted ? " (conflict)" : "");
      if (error !== entry.expected.error || data !== entry.expected.data)
        fail($sformatf("engine %0d tag %0d %s offset %0d size %0d sampled at %0d: expected error %0d data 0x%08h, got error %0d data 0x%08h (release index %0d, %0d stored)",
                       e, tag, entry.is_bind ? "bind" : "load", entry.offset, entry.size, entry.sample_edge,
                       entry.expected.error, entry.expected.data, error, data, model.rel_index, model.stored));
      if (latency < LATENCY)
        fail($sformatf("engine %0d tag %0d returned after %0d cycles, less than %0d", e, tag, latency, LATENCY));
      else if (entry.clean && latency != LATENCY)
        fail($sformatf("engine %0d tag %0d %s offset %0d sampled at %0d met no conflict but took %0d cycles",
                       e, tag, entry.is_bind ? "bind" : "load", entry.offset, entry.sample_edge, latency));
      if (entry.clean)
        clean_checked++;
      if (latency > max_latency)
        max_latency = latency;
      if (latency > phase_max_latency)
        phase_max_latency = latency;
      if (!entry.is_bind) begin
        if (in_window(edge_index))
          window_loads++;
        if (in_window(entry.sample_edge) && latency > window_latency)
          window_latency = latency;
      end
      if (entry.violation)
        violations_answered++;
      if (entry.ordered && entry.conflicted) begin
        ordered_samples.push_back(entry.sample_edge);
        ordered_answers.push_back(edge_index);
      end
      if (entry.probe) begin
        probe_done = 1;
        probe_latency = latency;
        probe_edge = edge_index;
      end
      pending[e][tag] = '0;
      responses_total++;
      // A late answer shows a backlog in its engine's FIFO, which can last while the engine keeps sending
      if (latency > LATENCY)
        calm_edge = edge_index + CALM_DELAY;
    end
  endfunction

  // Requests sampled while a cause of delay is outstanding, or soon after, are not held to 9 cycles.
  // An entry not answered 9 cycles after its sampling is late, whatever its cause.
  function automatic void update_calm(longint edge_index);
    for (int e = 0; e < ENGINES; e++)
      for (int t = 0; t < TAGS; t++)
        if (pending[e][t].busy && pending[e][t].sample_edge != 0 &&
            (pending[e][t].root || edge_index - pending[e][t].sample_edge >= LATENCY)) begin
          calm_edge = edge_index + CALM_DELAY;
          return;
        end
  endfunction

  function automatic void sample_notices(longint edge_index);
    notice_t notice;
    if (eng_pkt_valid === 1'b1) begin
      if (model.notices.size() == 0) begin
        fail($sformatf("packet notice for descriptor %0d with no packet closed", eng_pkt_desc));
      end else begin
        notice = model.notices.pop_front();
        if (eng_pkt_desc !== 8'(notice.index) || eng_pkt_length !== 16'(notice.length) ||
            eng_pkt_port !== 8'(notice.port) || eng_pkt_time !== 24'(notice.stamp))
          fail($sformatf("packet notice: expected descriptor %0d length %0d port %0d time 0x%06h, got %0d %0d %0d 0x%06h",
                         notice.index, notice.length, notice.port, notice.stamp,
                         eng_pkt_desc, eng_pkt_length, eng_pkt_port, eng_pkt_time));
        model.stored = (model.stored + 1) & 511;
        notice_edge[notice.index] = edge_index;
        notices_total++;
      end
    end
    if (model.notices.size() > 0 && edge_index - model.notices[0].close_edge > NOTICE_DELAY && !notice_late_reported) begin
      notice_late_reported = 1;
      fail($sformatf("no packet notice for descriptor %0d within %0d cycles after its last beat",
                     model.notices[0].index, NOTICE_DELAY));
    end
  endfunction

  // Loads sampled at the previous edge meet the beat sampled at this edge in S1
  function automatic void detect_conflicts(longint edge_index);
    half_t group [$];
    int total;
    int largest;
    int distinct;
    int same;
    bit first;
    bit written;
    bit all_clean;
    for (int b = 0; b < BANKS; b++) begin
      group.delete();
      foreach (loads_prev[i])
        if (loads_prev[i].bank == b)
          group.push_back(loads_prev[i]);
      if (group.size() == 0)
        continue;
      written = write_parity_now >= 0 && (b >> 3) == write_parity_now;
      total = group.size();
      largest = 0;
      distinct = 0;
      foreach (group[i]) begin
        same = 0;
        first = 1;
        foreach (group[j]) begin
          if (group[j].word == group[i].word) begin
            same++;
            if (j < i)
              first = 0;
          end
        end
        if (same > largest)
          largest = same;
        if (first)
          distinct++;
      end
      if (!written && distinct == 1)
        continue;
      all_clean = 1;
      foreach (group[i])
        if (!pending[group[i].engine][group[i].tag].clean)
          all_clean = 0;
      // Two groups on one bank in one cycle may wait for bank credits, so only a lone group that meets a write is certain
      if (model.ctrl_value[1] && all_clean && written && distinct == 1)
        model.conflicts_low += total;
      foreach (group[i]) begin
        if (!pending[group[i].engine][group[i].tag].busy)
          continue;
        pending[group[i].engine][group[i].tag].conflicted = 1;
        pending[group[i].engine][group[i].tag].root = 1;
        pending[group[i].engine][group[i].tag].clean = 0;
      end
      conflict_events++;
    end
    loads_prev = loads_now;
    loads_now.delete();
  endfunction

  function automatic void check_age(longint edge_index);
    for (int e = 0; e < ENGINES; e++)
      for (int t = 0; t < TAGS; t++)
        if (pending[e][t].busy && pending[e][t].sample_edge != 0 &&
            edge_index - pending[e][t].sample_edge > RESPONSE_BOUND) begin
          fail($sformatf("engine %0d tag %0d %s offset %0d sampled at %0d has no response after %0d cycles",
                         e, t, pending[e][t].is_bind ? "bind" : "load", pending[e][t].offset,
                         pending[e][t].sample_edge, RESPONSE_BOUND));
          pending[e][t] = '0;
        end
  endfunction

  function automatic void check_unknown();
    if (!reset_seen || unknown_reported)
      return;
    if ($isunknown({ing_ready, eng_req_credit, eng_rsp_valid, eng_pkt_valid})) begin
      unknown_reported = 1;
      fail("unknown value on ing_ready, eng_req_credit, eng_rsp_valid or eng_pkt_valid after reset");
    end else if (eng_pkt_valid && $isunknown({eng_pkt_desc, eng_pkt_length, eng_pkt_port, eng_pkt_time})) begin
      unknown_reported = 1;
      fail("unknown packet notice fields");
    end else begin
      for (int e = 0; e < ENGINES; e++)
        if (eng_rsp_valid[e] && $isunknown({eng_rsp_tag[4*e +: 4], eng_rsp_error[e]})) begin
          unknown_reported = 1;
          fail($sformatf("unknown response tag or error on engine %0d", e));
        end
    end
  endfunction

  // ------------------------------------------------------------------
  // core clock drivers: inputs for the next edge, set after the falling edge

  always begin
    @(negedge clk);
    #(period_ns / 8.0);
    if (model != null && !finishing) begin
      drive_ingress();
      #(period_ns / 8.0);
      drive_engines();
    end
  end

  function automatic void drive_ingress();
    beat_t beat;
    if (ing_auto && ing_queue.size() < 2)
      push_packet(random_range(ing_auto_min, ing_auto_max), random_range(0, 63));
    if (ing_queue.size() == 0 || (!ing_hold && ing_gap_percent > 0 && random_range(0, 99) < ing_gap_percent)) begin
      ing_valid = 0;
      ing_data = random_wide();
      ing_sop = 1'($urandom);
      ing_eop = 1'($urandom);
      ing_bytes = 6'($urandom);
      ing_time = 24'($urandom);
      ing_port = 8'($urandom);
      return;
    end
    beat = ing_queue[0];
    ing_valid = 1;
    ing_hold = 1;
    ing_data = beat.data;
    ing_sop = beat.sop;
    ing_eop = beat.eop;
    ing_bytes = beat.bytes;
    ing_time = beat.stamp;
    ing_port = beat.port;
  endfunction

  function automatic void drive_engines();
    longint edge_index;
    bit beat_now;
    bit written_now;
    int next_slot;
    bit next_beat;
    int start;
    edge_index = cycle + 1;

    // predict which banks the beat after this edge writes
    beat_now = ing_valid && ing_ready === 1'b1 && rst_n && ing_queue.size() > 0;
    written_now = beat_now && model.beat_written(ing_queue[0].sop);
    next_slot = (model.write_slot + (written_now ? 1 : 0)) % RING_SLOTS;
    next_beat = ing_auto || ing_queue.size() > (beat_now ? 1 : 0);
    busy_mask = next_beat ? (16'h00ff << (8 * (next_slot & 1))) : 16'h0000;
    claimed = 0;

    start = int'(edge_index % ENGINES);
    for (int i = 0; i < ENGINES; i++)
      drive_engine((start + i) % ENGINES, edge_index);
  endfunction

  function automatic int free_tag(int engine);
    int first;
    first = random_range(0, TAGS - 1);
    for (int i = 0; i < TAGS; i++)
      if (!pending[engine][(first + i) % TAGS].busy)
        return (first + i) % TAGS;
    return -1;
  endfunction

  function automatic void drive_engine(int e, longint edge_index);
    template_t t;
    bit from_queue;
    int tag;
    bit as_bind;
    int offset;
    int size;

    eng_req_valid[e] = 0;
    eng_req_bind[e] = 1'($urandom);
    eng_req_tag[4*e +: 4] = 4'($urandom);
    eng_req_offset[16*e +: 16] = 16'($urandom);
    eng_req_size[2*e +: 2] = 2'($urandom);
    // Drive requests during reset on purpose, which the block must ignore
    if (!rst_n) begin
      eng_req_valid[e] = rogue_requests;
      return;
    end
    if (!engine_awake(e, edge_index))
      return;

    // pick the next request of the engine's program
    from_queue = eng_queue[e].size() > 0;
    if (from_queue)
      t = eng_queue[e][0];
    else if (eng_auto[e] != AUTO_OFF)
      t = auto_template(e, edge_index);
    else
      return;
    if (t.kind == R_IDLE) begin
      if (from_queue) begin
        eng_queue[e][0].count--;
        if (eng_queue[e][0].count <= 0)
          void'(eng_queue[e].pop_front());
      end
      return;
    end
    if (t.start_edge > edge_index || credits[e] == 0)
      return;
    tag = free_tag(e);
    if (tag < 0)
      return;
    if (!resolve(e, t, edge_index, as_bind, offset, size)) begin
      if (from_queue) begin
        template_wait[e]++;
        if (template_wait[e] == 4000)
          fail($sformatf("bench error: engine %0d request kind %0d could not be placed for 4000 cycles", e, t.kind));
      end
      return;
    end

    // send it
    template_wait[e] = 0;
    eng_req_valid[e] = 1;
    eng_req_bind[e] = as_bind;
    eng_req_tag[4*e +: 4] = 4'(tag);
    eng_req_offset[16*e +: 16] = 16'(offset);
    eng_req_size[2*e +: 2] = 2'(size);
    credits[e]--;
    sent_tag[e] = tag;
    sent_bind[e] = as_bind;
    sent_offset[e] = offset & 16'hffff;
    sent_size[e] = size;
    sent_probe[e] = (t.option & OPT_PROBE) != 0;
    sent_ordered[e] = (t.option & OPT_ORDER) != 0;
    pending[e][tag].busy = 1;
    pending[e][tag].sample_edge = 0;
    if (from_queue)
      void'(eng_queue[e].pop_front());
  endfunction

  // Byte offset in the bound packet of a word in the given bank, or -1
  function automatic int offset_for_bank(int e, int bank, int size, bit straddle, int pick);
    int base;
    int length;
    int first;
    int span;
    int count;
    int position;
    base = model.bound_base[e];
    length = model.bound_length[e];
    first = (bank - 8 * (base & 1)) & 15;
    span = straddle ? 16 : 8;
    if (first * 8 + span > length)
      return -1;
    count = (length - span - first * 8) / 128 + 1;
    if (straddle)
      position = 9 - (1 << size) + random_range(0, (1 << size) - 2);
    else
      position = random_range(0, 8 - (1 << size));
    return (first + 16 * (pick % count)) * 8 + position;
  endfunction

  function automatic bit bank_open(int bank, bit straddle);
    if (busy_mask[bank] || claimed[bank])
      return 0;
    if (straddle && (busy_mask[(bank + 1) & 15] || claimed[(bank + 1) & 15]))
      return 0;
    return 1;
  endfunction

  function automatic void claim(int bank, bit straddle);
    claimed[bank] = 1;
    if (straddle)
      claimed[(bank + 1) & 15] = 1;
  endfunction

  function automatic bit resolve(int e, template_t t, longint edge_index, output bit as_bind, output int offset, output int size);
    int first;
    int bank;
    int candidate;
    bit straddle;
    int word0;
    int word1;
    int count;
    as_bind = 0;
    offset = t.offset;
    size = t.size < 0 ? random_range(0, 2) : t.size;
    case (t.kind)
      R_BIND: begin
        as_bind = 1;
        size = 0;
        return 1;
      end
      R_LOAD:
        return 1;
      R_WORD: begin
        if (!model.load_valid(e, offset, size))
          return 1;
        count = model.halves(e, offset, size, word0, word1);
        if (t.need == NEED_BUSY)
          return busy_mask[word0 & 15] || (count == 2 && busy_mask[word1 & 15]);
        if (t.need == NEED_FREE) begin
          if (!bank_open(word0 & 15, count == 2))
            return 0;
          claim(word0 & 15, count == 2);
        end
        return 1;
      end
      default: begin
        if (!model.bound[e]) begin
          offset = random_range(0, 300);
          return 1;
        end
        straddle = (t.option & OPT_STRADDLE) != 0 && size > 0;

        // share one word among the engines that load in this edge
        if ((t.option & OPT_SHARED) != 0 && shared_edge == edge_index) begin
          if (shared_straddle && size == 0)
            size = 1;
          offset = offset_for_bank(e, shared_bank, size, shared_straddle, shared_pick);
          return offset >= 0;
        end

        first = random_range(0, BANKS - 1);
        for (int i = 0; i < BANKS; i++) begin
          bank = (first + i) % BANKS;
          if (t.kind == R_BUSY) begin
            if (busy_mask != 0 && !busy_mask[bank])
              continue;
          end else begin
            if (!bank_open(bank, straddle))
              continue;
            if (t.kind == R_SLICE && ((t.option >> 8) & (1 << (bank & 3))) == 0)
              continue;
            if (t.kind == R_SLICE && ((t.option >> 16) & (1 << bank)) != 0)
              continue;
          end
          candidate = offset_for_bank(e, bank, size, straddle, random_range(0, 1000));
          if (candidate < 0)
            continue;
          offset = candidate;
          if (t.kind != R_BUSY)
            claim(bank, straddle);
          if ((t.option & OPT_SHARED) != 0) begin
            shared_edge = edge_index;
            shared_bank = bank;
            shared_straddle = straddle;
            shared_pick = (offset / 8 - ((bank - 8 * (model.bound_base[e] & 1)) & 15)) / 16;
          end
          return 1;
        end
        return 0;
      end
    endcase
  endfunction

  // Loads near and past the packet end, malformed loads and loads at random offsets
  function automatic template_t error_template(int e);
    int length;
    int size;
    length = model.bound[e] ? model.bound_length[e] : 64;
    size = random_range(0, 3);
    case (random_range(0, 3))
      0: return make_template(R_WORD, random_range(0, 65535), size, NEED_FREE);
      1: return make_template(R_WORD, length - random_range(0, 6), size, NEED_FREE);
      2: return make_template(R_WORD, random_range(0, length), 3, NEED_FREE);
      default: return make_template(R_WORD, length + random_range(0, 40), random_range(0, 2), NEED_FREE);
    endcase
  endfunction

  function automatic template_t auto_template(int e, longint edge_index);
    int choice;
    int length;
    int size;
    int serial;
    choice = random_range(0, 99);
    length = model.bound[e] ? model.bound_length[e] : 64;
    size = random_range(0, 2);
    case (eng_auto[e])
      AUTO_FREE:
        return make_template(R_FREE, 0, -1);
      AUTO_STRADDLE:
        return make_template(R_FREE, 0, -1, NEED_ANY, 0, 0, choice < 50 ? OPT_STRADDLE : 0);
      AUTO_SLICES:
        return make_template(R_SLICE, 0, -1, NEED_ANY, 0, 0, auto_slices << 8);
      AUTO_ERRORS:
        return choice < 50 ? make_template(R_FREE, 0, -1) : error_template(e);
      AUTO_MIX: begin
        if (choice < 40)
          return make_template(R_BUSY, 0, -1);
        if (choice < 70)
          return make_template(R_FREE, 0, -1, NEED_ANY, 0, 0, choice < 55 ? OPT_STRADDLE : 0);
        return make_template(R_LOAD, random_range(0, length - (1 << size)), size);
      end
      default: begin
        // binds to an announced packet, else to a descriptor not in use
        if (choice < 6 || (!model.bound[e] && choice < 50)) begin
          serial = newest_bindable(edge_index);
          if (serial >= 0 && choice % 8 != 0)
            return make_template(R_BIND, serial & 255);
          // A bind may wait behind its engine's loads, so name a descriptor that stays out of use for long
          if (model.in_use() < 200 && !release_window(edge_index))
            return make_template(R_BIND, (model.rel_index - 1 - random_range(0, 20)) & 255);
          return make_template(R_IDLE, 0, 0, NEED_ANY, 1);
        end
        if (choice < 16)
          return error_template(e);
        if (choice < 20)
          return make_template(R_IDLE, 0, 0, NEED_ANY, 1);
        if (choice < 40)
          return make_template(R_BUSY, 0, -1, NEED_ANY, 0, 0, choice < 30 ? OPT_STRADDLE : 0);
        if (choice < 75)
          return make_template(R_FREE, 0, -1, NEED_ANY, 0, 0, choice < 50 ? OPT_STRADDLE : 0);
        return make_template(R_LOAD, random_range(0, length - (1 << size)), size);
      end
    endcase
  endfunction

  // ------------------------------------------------------------------
  // APB monitor and driver

  always @(posedge pclk) begin
    pclk_cycle++;
    if (model != null) begin
      if (!presetn) begin
        if (!apb_in_reset) begin
          apb_in_reset = 1;
          apb_resets++;
          model.apb_reset();
          if (!ing_en_value) begin
            ing_en_value = 1;
            ing_en_since = cycle;
          end
        end
        if (!apb_reset_seen) begin
          apb_reset_seen = 1;
        end else if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
          fail("apb_pready or apb_pslverr not low during APB reset");
      end else begin
        if (apb_in_reset) begin
          apb_in_reset = 0;
          apb_release_edge = pclk_cycle;
        end
        if (pclk_cycle <= apb_release_edge + 1 && apb_psel && apb_penable && apb_pready === 1'b1)
          fail("APB transfer completed in the first pclk cycle after presetn rose");
        if (apb_reset_seen && $isunknown({apb_pready, apb_pslverr}) && !unknown_reported) begin
          unknown_reported = 1;
          fail("unknown value on apb_pready or apb_pslverr after reset");
        end
      end
    end
  end

  always @(negedge presetn) begin
    apb_psel = 0;
    apb_penable = 0;
  end

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output bit aborted);
    int waits;
    int limit;
    int core_before;
    longint start_pclk;
    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1;
    core_before = core_resets;
    aborted = 0;
    error = 0;
    rdata = 0;
    waits = 0;
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1;
      apb_lock = 0;
      return;
    end

    // setup and access phases
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = presetn;
    start_pclk = pclk_cycle;
    limit = crossing(write, address) ? CROSSING_WAITS : 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        if ($isunknown({apb_pslverr, write ? 32'h0 : apb_prdata}))
          fail($sformatf("APB %s of 0x%03h ended with unknown data or pslverr", write ? "write" : "read", address));
        break;
      end
      waits++;
      if (waits == APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h got no pready in %0d cycles", write ? "write" : "read", address, APB_TIMEOUT));
        aborted = 1;
        break;
      end
    end
    // bound the wait states unless a reset came near the access or clk is slowed
    if (!aborted && waits > limit && core_resets == core_before && rst_n && !clock_slowed &&
        start_pclk > apb_release_edge + 4 && cycle > release_edge + 64)
      fail($sformatf("APB %s of 0x%03h took %0d wait states, at most %0d allowed",
                     write ? "write" : "read", address, waits, limit));
    // Drop the select after the slave has sampled the completing edge
    #(1.0);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwdata = $urandom;
    apb_lock = 0;
  endtask

  function automatic bit crossing(bit write, bit [11:0] address);
    return (address == A_RELEASE && write) || address == A_CONFLICTS || address == A_VIOLATIONS;
  endfunction

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, output bit error, output bit aborted);
    bit [31:0] unused;
    apb_transfer(1, address, data, unused, error, aborted);
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data, output bit error, output bit aborted);
    apb_transfer(0, address, 0, data, error, aborted);
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] expected, input bit expected_error = 0);
    bit [31:0] data;
    bit error;
    bit aborted;
    apb_read(address, data, error, aborted);
    if (aborted)
      fail($sformatf("APB read of 0x%03h aborted", address));
    else if (error !== expected_error || data !== expected)
      fail($sformatf("APB read of 0x%03h: expected pslverr %0d data 0x%08h, got pslverr %0d data 0x%08h",
                     address, expected_error, expected, error, data));
  endtask

  task automatic expect_unmapped(input bit [11:0] address);
    bit [31:0] data;
    bit error;
    bit aborted;
    apb_read(address, data, error, aborted);
    if (aborted || error !== 1'b1 || data !== 0)
      fail($sformatf("APB read of unmapped 0x%03h: expected pslverr 1 data 0, got pslverr %0d data 0x%08h",
                     address, error, data));
  endtask

  task automatic expect_write(input bit [11:0] address, input bit [31:0] data, input bit expected_error = 0);
    bit error;
    bit aborted;
    apb_write(address, data, error, aborted);
    if (aborted)
      fail($sformatf("APB write of 0x%03h aborted", address));
    else if (error !== expected_error)
      fail($sformatf("APB write of 0x%08h to 0x%03h: expected pslverr %0d, got %0d", data, address, expected_error, error));
  endtask

  // CTRL can act in the core before the write completes on APB
  task automatic write_ctrl(input bit [31:0] value);
    ctrl_writing = 1;
    expect_write(A_CTRL, value);
    ctrl_writing = 0;
    model.ctrl_value = value[1:0];
    if (ing_en_value != value[0]) begin
      ing_en_value = value[0];
      ing_en_since = cycle;
    end
  endtask

  // Release up to an index; the model takes it at the start, as the core may act on it before pready
  task automatic release_to(input int index, input bit expect_error = 0);
    bit error;
    bit aborted;
    bit interrupted;
    int core_before;
    int apb_before;
    core_before = core_resets;
    apb_before = apb_resets;
    release_busy = 1;
    release_target = index & 511;
    if (!expect_error)
      model.apply_release(index & 511);
    apb_write(A_RELEASE, index & 511, error, aborted);
    release_busy = 0;
    release_done_edge = cycle;
    release_quiet_edge = cycle + 16;
    // A reset during the transfer leaves either outcome open
    interrupted = core_resets != core_before || apb_resets != apb_before || !rst_n || !presetn;
    if (!interrupted && aborted)
      fail($sformatf("release to %0d aborted", index));
    else if (!interrupted && error !== expect_error)
      fail($sformatf("release to %0d (release %0d, %0d announced): expected pslverr %0d, got %0d",
                     index, model.rel_index, model.stored, expect_error, error));
    if (!aborted && !error) begin
      model.release_value = index & 511;
      releases_total++;
    end
  endtask

  task automatic wait_release_idle();
    while (apb_lock || release_busy)
      @(negedge pclk);
  endtask

  function automatic int protected_distance();
    int distance;
    int value;
    int in_use;
    in_use = model.stored_in_use();
    distance = 512;
    if (protect_index >= 0) begin
      value = (protect_index - model.rel_index) & 511;
      if (value < distance)
        distance = value;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (model.bound[e]) begin
        value = (model.bound_index[e] - model.rel_index) & 511;
        if (value <= in_use && value < distance)
          distance = value;
      end
      for (int t = 0; t < TAGS; t++) begin
        if (pending[e][t].busy && pending[e][t].halves > 0) begin
          value = (pending[e][t].desc_seq - model.rel_index) & 511;
          if (value <= in_use && value < distance)
            distance = value;
        end
        if (pending[e][t].busy && pending[e][t].is_bind) begin
          value = (pending[e][t].offset - model.rel_index) & 255;
          if (value < in_use && value < distance)
            distance = value;
        end
      end
      for (int i = 0; i < eng_queue[e].size(); i++)
        if (eng_queue[e][i].kind == R_BIND) begin
          value = (eng_queue[e][i].offset - model.rel_index) & 255;
          if (value < in_use && value < distance)
            distance = value;
        end
      if (eng_req_valid[e] && sent_bind[e]) begin
        value = (sent_offset[e] - model.rel_index) & 255;
        if (value < in_use && value < distance)
          distance = value;
      end
    end
    return distance;
  endfunction

  // Background releases that keep the ring open
  always begin
    int in_use;
    int limit;
    int distance;
    @(negedge pclk);
    if (model != null && auto_release && presetn && rst_n && !core_in_reset && !apb_lock && !finishing) begin
      in_use = model.stored_in_use();
      limit = in_use - auto_keep;
      if (limit > auto_step)
        limit = auto_step;
      distance = protected_distance();
      if (distance < limit)
        limit = distance;
      if (limit > 0) begin
        release_to((model.rel_index + limit) & 511);
        repeat (auto_gap)
          @(negedge pclk);
      end
    end
  end

  // ------------------------------------------------------------------
  // sequencing helpers

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_credits(input int limit = 80);
    int waited;
    bit full;
    waited = 0;
    forever begin
      full = 1;
      for (int e = 0; e < ENGINES; e++)
        if (credits[e] != FIFO_DEPTH)
          full = 0;
      if (full)
        break;
      if (waited == limit) begin
        for (int e = 0; e < ENGINES; e++)
          if (credits[e] != FIFO_DEPTH)
            fail($sformatf("engine %0d holds %0d credits when idle, expected %0d", e, credits[e], FIFO_DEPTH));
        break;
      end
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_engines(input int limit = 4000);
    int waited;
    waited = 0;
    while (!engines_quiet()) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("engines not idle after %0d cycles: %0d requests outstanding", limit, outstanding()));
        for (int e = 0; e < ENGINES; e++) begin
          eng_queue[e].delete();
          eng_auto[e] = AUTO_OFF;
        end
      end
      if (waited > limit + RESPONSE_BOUND + 64)
        break;
    end
  endtask

  task automatic wait_ingress(input int limit = 6000);
    int waited;
    waited = 0;
    while (ing_queue.size() > 0 || model.notices.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("ingress not idle after %0d cycles: %0d beats queued, %0d notices due",
                       limit, ing_queue.size(), model.notices.size()));
        break;
      end
    end
  endtask

  task automatic stop_engines();
    for (int e = 0; e < ENGINES; e++)
      eng_auto[e] = AUTO_OFF;
  endtask

  // Stop every source and wait until the design is idle with all credits home
  task automatic drain();
    stop_engines();
    wait_engines();
    ing_auto = 0;
    wait_ingress();
    auto_release = 0;
    wait_release_idle();
    wait_cycles(8);
    wait_credits();
  endtask

  task automatic wait_bindable(input int serial, input int limit = 3000);
    int waited;
    waited = 0;
    forever begin
      if (((serial - model.rel_index) & 511) < model.stored_in_use() &&
          notice_edge[serial & 255] + BIND_MARGIN <= cycle + 1)
        break;
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("descriptor %0d not announced after %0d cycles", serial, limit));
        break;
      end
    end
  endtask

  task automatic bind_engines(input bit [7:0] mask, input int index);
    for (int e = 0; e < ENGINES; e++)
      if (mask[e])
        push_bind(e, index);
    wait_engines();
  endtask

  // Move an asynchronous reset change off the rising edges, where it would race the monitors
  task automatic clear_of_edges();
    real now;
    real clk_phase;
    real pclk_phase;
    for (int i = 0; i < 8; i++) begin
      now = $realtime;
      clk_phase = now - period_ns * $floor(now / period_ns);
      pclk_phase = (now - PCLK_START) - PCLK_PERIOD * $floor((now - PCLK_START) / PCLK_PERIOD);
      if ((clk_phase > 0.4 * period_ns && clk_phase < 0.6 * period_ns) || pclk_phase < 0.5 || pclk_phase > PCLK_PERIOD - 0.5)
        #(0.25 * period_ns);
      else
        break;
    end
  endtask

  task automatic core_reset_pulse(input real length_ns);
    @(negedge clk);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  // Both resets fall after time 0, so that their synchronizers see an edge
  task automatic init_bench();
    #(0.1);
    rst_n = 0;
    presetn = 0;
    #(min_reset_ns() + 2.0);
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    wait_cycles(CREDIT_QUIET + 8);
    wait_credits();
  endtask

  // Read both counters: violations exactly when the engines are idle, conflicts within the bounds
  task automatic check_counters(input string where);
    bit [31:0] data;
    bit error;
    bit aborted;
    longint start;
    longint low;
    longint high;
    longint violations_low;
    bit quiet;
    quiet = engines_quiet();
    start = cycle;
    violations_low = violations_answered;
    apb_read(A_VIOLATIONS, data, error, aborted);
    if (aborted || error)
      fail($sformatf("%s: VIOLATIONS read failed (pslverr %0d)", where, error));
    else if (quiet && data !== model.violations[31:0])
      fail($sformatf("%s: VIOLATIONS is %0d, expected %0d", where, data, model.violations));
    else if (!quiet && (data < violations_low || data > model.violations))
      fail($sformatf("%s: VIOLATIONS is %0d, expected %0d to %0d", where, data, violations_low, model.violations));

    start = cycle;
    low = conflict_low_history[(start - 16) % 32];
    apb_read(A_CONFLICTS, data, error, aborted);
    high = model.conflicts_high;
    if (quiet)
      low = model.conflicts_low;
    if (aborted || error)
      fail($sformatf("%s: CONFLICTS read failed (pslverr %0d)", where, error));
    else if (!model.conflicts_uncertain && conflict_events == 0 && data !== 0)
      fail($sformatf("%s: CONFLICTS is %0d although no load met a conflict", where, data));
    else if (data < low || data > high)
      fail($sformatf("%s: CONFLICTS is %0d, expected %0d to %0d", where, data, low, high));
    else if (data < last_conflicts)
      fail($sformatf("%s: CONFLICTS fell from %0d to %0d", where, last_conflicts, data));
    last_conflicts = data;
    $display("%s: VIOLATIONS %0d, CONFLICTS %0d (bounds %0d to %0d)", where, model.violations, data, low, high);
  endtask

  task automatic clear_counters();
    expect_write(A_CONFLICTS, $urandom);
    expect_write(A_VIOLATIONS, $urandom);
    model.violations = 0;
    violations_answered = 0;
    model.clear_conflicts();
    conflict_events = 0;
    last_conflicts = 0;
    expect_read(A_CONFLICTS, 0);
    expect_read(A_VIOLATIONS, 0);
  endtask

  task automatic start_window();
    window_armed = 1;
    first_load_edge = -1;
    window_start = -1;
    window_loads = 0;
    window_beats = 0;
    window_latency = 0;
  endtask

  // Bind every engine to the newest announced packet and protect it from release
  task automatic bind_newest(input bit [7:0] mask);
    int serial;
    int waited;
    waited = 0;
    serial = newest_bindable(cycle + 1);
    while (serial < 0) begin
      @(negedge clk);
      waited++;
      if (waited == 3000) begin
        fail("no packet announced to as_bind to");
        return;
      end
      serial = newest_bindable(cycle + 1);
    end
    protect_index = serial;
    bind_engines(mask, serial);
  endtask

  // ------------------------------------------------------------------
  // run 1: sustained workload

  task automatic test_workload();
    real loads_per_cycle;
    real beats_per_cycle;
    longint releases;
    init_bench();
    expect_read(A_CTRL, 32'h3);

    $display("workload: prefill the ring");
    ing_auto = 1;
    ing_auto_min = 8;
    ing_auto_max = 8;
    auto_keep = 12;
    auto_step = 64;
    auto_release = 1;
    wait_cycles(650);

    $display("workload: build a backlog of released packets to free during the window");
    auto_release = 0;
    wait_release_idle();
    wait_cycles(192);
    bind_newest(8'hff);
    auto_keep = 0;
    auto_step = 3;
    auto_release = 1;

    $display("workload: eight engines load every cycle");
    start_window();
    releases = releases_total;
    for (int e = 0; e < ENGINES; e++)
      eng_auto[e] = AUTO_FREE;
    while (first_load_edge < 0 || cycle < window_start + WINDOW + 4)
      @(negedge clk);
    $display("workload: %0d release writes while the engines loaded", releases_total - releases);
    stop_engines();
    wait_engines();
    ing_auto = 0;
    auto_release = 0;
    protect_index = -1;
    wait_ingress();
    wait_release_idle();
    wait_credits();

    loads_per_cycle = real'(window_loads) / WINDOW;
    beats_per_cycle = real'(window_beats) / WINDOW;
    $display("FIGURE loads_per_cycle %0.3f", loads_per_cycle);
    $display("FIGURE ingress_beats_per_cycle %0.3f", beats_per_cycle);
    $display("FIGURE load_latency_cycles %0d", window_latency);
    if (window_loads != 8 * WINDOW)
      fail($sformatf("workload returned %0d loads in the window, expected %0d", window_loads, 8 * WINDOW));
    if (window_beats != WINDOW)
      fail($sformatf("workload took %0d beats in the window, expected %0d", window_beats, WINDOW));
    if (window_latency != LATENCY)
      fail($sformatf("workload load latency %0d, expected %0d", window_latency, LATENCY));
    check_counters("workload");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ------------------------------------------------------------------
  // run 2: straddling loads, including bank 15 to bank 0 at the ring's end

  // A straddle from bank 7 to 8 or 15 to 0 always meets the half that a beat writes
  task automatic straddle_set(input int engine, input int words, input int need);
    for (int w = 0; w < words; w++) begin
      if (need == NEED_FREE && ((8 * model.bound_base[engine] + w) & 7) == 7)
        continue;
      push_word(engine, 8 * w + 7, 1, need);
      push_word(engine, 8 * w + 5, 2, need);
      push_word(engine, 8 * w + 6, 2, need);
      push_word(engine, 8 * w + 7, 2, need);
    end
  endtask

  task automatic test_straddle();
    int fill;
    int wrap_serial;
    init_bench();

    $display("straddle: every straddle of a two-beat packet, no ingress");
    push_packet(2, 0);
    push_packet(20, 37);
    wait_bindable(1);
    protect_index = 0;
    bind_engines(8'h0f, 0);
    bind_engines(8'hf0, 1);
    for (int e = 0; e < 4; e++)
      straddle_set(e, 15, NEED_ANY);
    for (int e = 4; e < 8; e++)
      eng_auto[e] = AUTO_STRADDLE;
    wait_cycles(150);
    stop_engines();
    wait_engines();

    $display("straddle: straddles aimed at free banks while ingress streams");
    ing_auto = 1;
    ing_auto_min = 4;
    ing_auto_max = 4;
    auto_keep = 2;
    auto_release = 1;
    bind_newest(8'h0f);
    for (int e = 0; e < 4; e++)
      straddle_set(e, 31, NEED_FREE);
    for (int e = 4; e < 8; e++)
      eng_auto[e] = AUTO_STRADDLE;
    wait_engines_queue(4000);
    stop_engines();
    wait_engines();

    $display("straddle: one half meets a write");
    bind_newest(8'hff);
    for (int e = 0; e < ENGINES; e++)
      for (int w = 0; w < 31; w++)
        push_word(e, 8 * w + 6, 2, NEED_BUSY);
    wait_engines();
    drain();

    $display("straddle: fill the ring up to slot 1023");
    release_to(model.stored);
    protect_index = -1;
    auto_keep = 1;
    auto_step = 64;
    auto_release = 1;
    fill = (1023 - model.write_slot + RING_SLOTS) % RING_SLOTS;
    while (fill > 0) begin
      push_packet(fill > 128 ? 128 : fill, 0);
      fill -= fill > 128 ? 128 : fill;
    end
    wait_ingress();
    auto_release = 0;
    wait_release_idle();
    release_to(model.stored);
    if (model.write_slot != 1023)
      fail($sformatf("bench error: write slot %0d, expected 1023", model.write_slot));
    wrap_serial = model.desc_next;
    push_packet(4, 0);
    wait_bindable(wrap_serial);
    protect_index = wrap_serial;
    if (model.table_entry[wrap_serial & 255].base != 1023)
      fail("bench error: wrapping packet does not start at slot 1023");
    bind_engines(8'hff, wrap_serial);

    $display("straddle: loads across bank 15 to bank 0 at the ring's end");
    for (int e = 0; e < ENGINES; e++) begin
      push_load(e, 63, 1);
      push_load(e, 61, 2);
      push_load(e, 62, 2);
      push_load(e, 63, 2);
      push_load(e, 56 + e, 0);
      push_load(e, 64 + e, 2);
    end
    wait_engines();

    $display("straddle: ring end with ingress streaming");
    ing_auto = 1;
    ing_auto_min = 3;
    ing_auto_max = 6;
    auto_keep = 2;
    auto_release = 1;
    for (int e = 0; e < ENGINES; e++) begin
      push_word(e, 63, 1, NEED_ANY);
      push_word(e, 61 + e % 3, 2, NEED_ANY);
      push_word(e, 63, 2, NEED_BUSY);
      push_word(e, 8 * (e % 6 + 1) + 7, 1, NEED_FREE);
      push_word(e, 8 * e + 6, 2, NEED_BUSY);
    end
    wait_engines();
    for (int e = 0; e < ENGINES; e++)
      eng_auto[e] = AUTO_STRADDLE;
    wait_cycles(200);
    drain();
    protect_index = -1;
    check_counters("straddle");
  endtask

  task automatic wait_engines_queue(input int limit);
    int waited;
    bit busy;
    waited = 0;
    forever begin
      busy = 0;
      for (int e = 0; e < ENGINES; e++)
        if (eng_queue[e].size() != 0)
          busy = 1;
      if (!busy)
        break;
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail("engine programs did not finish");
        break;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // run 3: all engines on one word in consecutive cycles

  function automatic int requests_open(int engine);
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++)
      if (pending[engine][t].busy)
        count++;
    return count;
  endfunction

  // Queue two loads of one engine to one word at two writes of the bank, with groups of other engines
  // to other words of the bank beside the first. The others drain by their replay turns while the
  // engine keeps loading in two other banks of the slice, so that its own pair is never eligible. A
  // partner then streams new loads to the word, and the pair must be served beside them one per read,
  // the older first, before the partner's last load is answered.
  task automatic queued_pair_round(input int bank, input int avoid_bank, input int engine,
                                   input bit [7:0] others, input int partner);
    int first;
    int word;
    int pick;
    int fill;
    int waited;
    bit busy;
    first = (bank - 8 * (model.bound_base[engine] & 1)) & 15;
    pick = random_range(0, 7);
    word = first + 16 * pick;
    fill = (1 << (bank & 3)) << 8 | (1 << (bank + 16)) | (1 << (avoid_bank + 16));
    ordered_samples.delete();
    ordered_answers.delete();

    // set up the pair and the other groups on two writes of the bank
    push_packet(6, 0);
    push_word(engine, 8 * word, 0, NEED_BUSY, OPT_ORDER);
    eng_queue[engine].push_back(make_template(R_SLICE, 0, -1, NEED_ANY, 0, 0, fill));
    push_word(engine, 8 * word + 4, 2, NEED_BUSY, OPT_ORDER);
    for (int k = 0; k < 80; k++)
      eng_queue[engine].push_back(make_template(R_SLICE, 0, -1, NEED_ANY, 0, 0, fill));
    for (int e = 0; e < ENGINES; e++)
      if (others[e]) begin
        pick = (pick + 1) % 8;
        push_word(e, 8 * (first + 16 * pick) + e % 4, e % 3, NEED_BUSY);
      end

    // wait for the other groups to be answered
    waited = 0;
    forever begin
      busy = eng_queue[engine].size() > 80;
      for (int e = 0; e < ENGINES; e++)
        if (others[e] && (eng_queue[e].size() != 0 || requests_open(e) != 0))
          busy = 1;
      if (!busy || waited == 300)
        break;
      @(negedge clk);
      waited++;
    end
    if (busy || eng_queue[engine].size() == 0)
      fail($sformatf("bench error: bank %0d: the other groups were not answered while engine %0d kept loading", bank, engine));

    // stop the engine and stream the partner's loads to the word from the next edge
    eng_queue[engine].delete();
    for (int k = 0; k < 24; k++)
      push_load(partner, 8 * word + (3 * k) % 4, k % 3);

    // check the pair answered by the partner's last load, and drop what is still missing
    waited = 0;
    while ((eng_queue[partner].size() != 0 || requests_open(partner) != 0) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (requests_open(engine) != 0) begin
      fail($sformatf("bank %0d: engine %0d still had queued loads to the word open (%0d) after the last of engine %0d's new loads to it (%0d)",
                     bank, engine, requests_open(engine), partner, answer_edge[partner]));
      wait_cycles(64);
      for (int t = 0; t < TAGS; t++)
        pending[engine][t] = '0;
    end
    wait_engines();

    if (ordered_samples.size() == 2)
      pair_checked++;
    for (int i = 0; i < ordered_samples.size(); i++)
      for (int j = 0; j < ordered_samples.size(); j++)
        if (ordered_samples[i] < ordered_samples[j] && ordered_answers[i] >= ordered_answers[j])
          fail($sformatf("bank %0d: queued load of engine %0d sampled at %0d answered at %0d, not before the one sampled at %0d (answered at %0d)",
                         bank, engine, ordered_samples[i], ordered_answers[i], ordered_samples[j], ordered_answers[j]));
  endtask

  task automatic test_coalesce();
    longint start;
    int word_offset;
    init_bench();
    push_packet(16, 0);
    push_packet(16, 0);
    wait_bindable(1);
    protect_index = 0;
    bind_engines(8'hff, 0);

    // Each slice takes two rounds, on banks of both halves, while its queues are still as the reset
    // left them. The engine loads in the slice's other two banks meanwhile.
    $display("coalesce: queued pairs of one engine served beside a partner's new loads, in every slice");
    queued_pair_round(0, 8, 0, 8'b0010_1110, 4);
    queued_pair_round(8, 0, 3, 8'b0100_0011, 7);
    queued_pair_round(5, 13, 1, 8'b0101_1100, 5);
    queued_pair_round(13, 5, 5, 8'b0100_0101, 1);
    queued_pair_round(10, 2, 2, 8'b1011_1000, 6);
    queued_pair_round(2, 10, 6, 8'b1000_1010, 0);
    queued_pair_round(15, 7, 3, 8'b1111_0000, 2);
    queued_pair_round(7, 15, 5, 8'b1000_0011, 4);
    $display("coalesce: %0d queued pairs checked", pair_checked);
    if (pair_checked != 8)
      fail($sformatf("bench error: %0d of 8 rounds queued both loads of the pair", pair_checked));

    $display("coalesce: eight engines on one word per cycle, no ingress");
    phase_max_latency = 0;
    start = cycle + 12;
    for (int k = 0; k < 48; k++)
      for (int e = 0; e < ENGINES; e++)
        eng_queue[e].push_back(make_template(R_FREE, 0, -1, NEED_ANY, 0, start,
                                             OPT_SHARED | (k % 4 == 3 ? OPT_STRADDLE : 0)));
    wait_engines();

    $display("coalesce: one word for sixteen cycles in a row");
    start = cycle + 12;
    word_offset = 8 * random_range(0, 100);
    for (int k = 0; k < 16; k++)
      for (int e = 0; e < ENGINES; e++)
        push_load(e, word_offset + (e % 4) * 2, e % 2 + (k % 2), start);
    wait_engines();
    start = cycle + 12;
    word_offset = 8 * random_range(0, 100) + 5;
    for (int k = 0; k < 16; k++)
      for (int e = 0; e < ENGINES; e++)
        push_load(e, word_offset + (e % 3), 2, start);
    wait_engines();

    $display("coalesce: shared words on free banks while ingress streams");
    ing_auto = 1;
    ing_auto_min = 6;
    ing_auto_max = 6;
    auto_keep = 2;
    auto_release = 1;
    wait_cycles(20);
    start = cycle + 12;
    for (int k = 0; k < 64; k++)
      for (int e = 0; e < ENGINES; e++)
        eng_queue[e].push_back(make_template(R_FREE, 0, -1, NEED_ANY, 0, start,
                                             OPT_SHARED | (k % 3 == 2 ? OPT_STRADDLE : 0)));
    wait_engines();
    drain();
    protect_index = -1;
    $display("FIGURE coalesce_latency_cycles %0d", phase_max_latency);
    if (phase_max_latency > LATENCY_LIMIT)
      fail($sformatf("coalesced loads took %0d cycles, limit %0d", phase_max_latency, LATENCY_LIMIT));
    check_counters("coalesce");
  endtask

  // ------------------------------------------------------------------
  // run 4: replays with ingress streaming

  task automatic test_conflicts();
    int same_word_rounds;
    int base;
    int first;
    int word;
    init_bench();
    ing_auto = 1;
    ing_auto_min = 8;
    ing_auto_max = 8;
    auto_keep = 6;
    auto_release = 1;
    wait_cycles(40);
    bind_newest(8'hff);

    $display("conflicts: every engine loses to a write in every bank");
    base = model.bound_base[0];
    for (int e = 0; e < ENGINES; e++)
      for (int i = 0; i < BANKS; i++) begin
        first = ((i + e) % BANKS - 8 * (base & 1)) & 15;
        push_word(e, first * 8 + random_range(0, 4), random_range(0, 2), NEED_BUSY);
      end
    wait_engines();
    if (conflict_events == 0)
      fail("bench error: no conflict was forced");
    check_counters("conflicts after writes");

    // Move the engines to a newer packet now and then, so that releases keep the ring open
    $display("conflicts: mixed traffic with replays in every bank");
    bind_newest(8'hff);
    for (int e = 0; e < ENGINES; e++)
      eng_auto[e] = AUTO_MIX;
    wait_cycles(500);
    check_counters("conflicts during mixed traffic");
    stop_engines();
    wait_engines();

    $display("conflicts: two queued loads of one engine on one word, in every bank");
    same_word_rounds = 0;
    for (int round = 0; round < 16; round++) begin
      int engine;
      int slice;
      engine = round % 8;
      slice = round % 4;
      bind_newest(8'hff);
      base = model.bound_base[engine];
      word = ((slice + 4 * (round / 4) - 8 * (base & 1)) & 15) + 16 * random_range(0, 3);
      ordered_samples.delete();
      ordered_answers.delete();
      for (int k = 0; k < 3; k++) begin
        push_word(engine, 8 * word + k, 0, NEED_BUSY, OPT_ORDER);
        eng_queue[engine].push_back(make_template(R_SLICE, 0, 0, NEED_ANY, 0, 0, (1 << slice) << 8));
      end
      push_word(engine, 8 * word + 4, 2, NEED_BUSY, OPT_ORDER);
      wait_engines();

      // check that the queued loads of one word were served one per read, oldest first; a new load may pass them
      for (int i = 0; i < ordered_samples.size(); i++)
        for (int j = 0; j < ordered_samples.size(); j++)
          if (ordered_samples[i] < ordered_samples[j] && ordered_answers[i] >= ordered_answers[j])
            fail($sformatf("engine %0d: queued load of one word sampled at %0d answered at %0d, not before the one sampled at %0d (answered at %0d)",
                           engine, ordered_samples[i], ordered_answers[i], ordered_samples[j], ordered_answers[j]));
      if (ordered_samples.size() >= 2)
        same_word_rounds++;
    end

    $display("conflicts: %0d rounds queued two or more loads of one engine on one word", same_word_rounds);
    if (same_word_rounds == 0)
      fail("bench error: no round queued two loads of one engine on one word");

    // A new load of another engine serves only the oldest of the stacked loads. Late responses of one
    // engine that are ready together leave round robin by tag, so their order is not checked here.
    $display("conflicts: new loads of another engine on a word with stacked queued loads, in every bank");
    for (int round = 0; round < 16; round++) begin
      int engine;
      int partner;
      int slice;
      engine = (round + 5) % 8;
      partner = (round + 2) % 8;
      slice = round % 4;
      bind_newest(8'hff);
      base = model.bound_base[engine];
      word = ((slice + 4 * (round / 4) - 8 * (base & 1)) & 15) + 16 * random_range(0, 3);
      for (int k = 0; k < 3; k++) begin
        push_word(engine, 8 * word + 2 * k, 1, NEED_BUSY);
        eng_queue[engine].push_back(make_template(R_SLICE, 0, 0, NEED_ANY, 0, 0, (1 << slice) << 8));
      end
      push_word(engine, 8 * word + 7, 0, NEED_BUSY);
      push_idle(partner, 4);
      for (int k = 0; k < 16; k++)
        push_word(partner, 8 * word + (k % 8), 0, NEED_ANY);
      wait_engines();
    end

    $display("conflicts: eight engines on different words of one bank");
    bind_newest(8'hff);
    base = model.bound_base[0];
    for (int round = 0; round < 6; round++) begin
      first = (round * 5 - 8 * (base & 1)) & 15;
      for (int e = 0; e < ENGINES; e++)
        push_load(e, 8 * (first + 16 * (e % 4)) + (e / 4) * 4, 2, cycle + 8);
      wait_engines();
    end

    $display("conflicts: conflict-free loads after the replays");
    bind_newest(8'hff);
    for (int e = 0; e < ENGINES; e++)
      eng_auto[e] = AUTO_FREE;
    wait_cycles(150);
    drain();
    protect_index = -1;
    if (clean_checked == 0)
      fail("bench error: no conflict-free load was checked");
    check_counters("conflicts");
    clear_counters();
  endtask

  // ------------------------------------------------------------------
  // run 5: errors mixed with conflict-free loads

  // In-bounds loads among these are steered to free banks, so that each one is held to 9 cycles
  task automatic boundary_loads(input int engine, input int length);
    push_word(engine, length - 1, 0, NEED_FREE);
    push_word(engine, length, 0, NEED_FREE);
    push_word(engine, length - 2, 1, NEED_FREE);
    push_word(engine, length - 1, 1, NEED_FREE);
    push_word(engine, length - 4, 2, NEED_FREE);
    push_word(engine, length - 3, 2, NEED_FREE);
    push_word(engine, length - 2, 2, NEED_FREE);
    push_word(engine, 0, 3, NEED_FREE);
    push_word(engine, 65535, 0, NEED_FREE);
    push_word(engine, 65534, 2, NEED_FREE);
    push_word(engine, length + 100, 1, NEED_FREE);
    push_word(engine, 0, 0, NEED_FREE);
  endtask

  task automatic test_errors();
    init_bench();

    $display("errors: loads before any as_bind, binds to descriptors not in use");
    push_load(0, 0, 0);
    push_load(0, 100, 2);
    push_load(1, 0, 3);
    push_bind(2, 0);
    push_bind(2, 5);
    push_load(2, 0, 1);
    wait_engines();

    $display("errors: packets of several lengths");
    push_packet(3, 17);
    push_packet(1, 1);
    push_packet(1, 0);
    push_packet(150, 9);
    push_packet(2, 0);
    wait_ingress();
    wait_bindable(4);
    push_bind(0, 0);
    push_bind(1, 1);
    push_bind(2, 2);
    push_bind(3, 3);
    for (int e = 4; e < ENGINES; e++)
      push_bind(e, 4);
    wait_engines();

    $display("errors: bounds at every packet end, with conflict-free loads beside them");
    boundary_loads(0, 145);
    push_word(0, 143, 1, NEED_FREE);
    push_word(0, 142, 2, NEED_FREE);
    boundary_loads(1, 1);
    boundary_loads(2, 64);
    boundary_loads(3, 9216);
    push_word(3, 9215, 0, NEED_FREE);
    push_word(3, 9212, 2, NEED_FREE);
    for (int e = 4; e < ENGINES; e++)
      eng_auto[e] = AUTO_FREE;
    wait_engines_queue(2000);
    for (int e = 0; e < ENGINES; e++)
      eng_auto[e] = AUTO_ERRORS;
    wait_cycles(200);
    stop_engines();
    wait_engines();
    check_counters("errors after bounds");

    $display("errors: release a bound packet, then as_bind to it");
    release_to(1);
    push_load(0, 10, 2);
    push_load(0, 144, 0);
    push_bind(0, 0);
    push_load(0, 10, 2);
    push_bind(5, (model.desc_next + 3) & 255);
    push_load(5, 0, 0);
    push_bind(6, 4);
    push_load(6, 127, 0);
    push_bind(7, 255);
    wait_engines();

    $display("errors: counting disabled");
    write_ctrl(32'h1);
    wait_cycles(16);
    for (int e = 0; e < ENGINES; e++)
      push_load(e, 0, 3);
    push_load(6, 128, 0);
    wait_engines();
    wait_cycles(16);
    write_ctrl(32'h3);
    wait_cycles(16);
    for (int e = 0; e < ENGINES; e++)
      push_load(e, 1, 3);
    wait_engines();
    check_counters("errors");
    clear_counters();
    drain();
  endtask

  // ------------------------------------------------------------------
  // run 6: descriptor and slot limits of the ring

  task automatic wait_beats_stuck(input int cycles);
    longint last;
    last = beats_total;
    wait_cycles(cycles);
    if (beats_total != last)
      fail($sformatf("ingress took %0d beats while the ring was full", beats_total - last));
  endtask

  task automatic test_ring_full();
    int serial;
    longint start;
    init_bench();

    $display("ring_full: 260 one-beat packets without release");
    for (int i = 0; i < 260; i++)
      push_packet(1, random_range(0, 63));
    start = cycle;
    while (model.packets_closed < 256 && cycle < start + 2000)
      @(negedge clk);
    wait_cycles(40);
    if (model.packets_closed != 256 || ing_queue.size() != 4)
      fail($sformatf("ring_full: %0d packets taken, expected 256", model.packets_closed));
    if (ing_ready !== 1'b0)
      fail("ring_full: ing_ready high with 256 descriptors in use");
    wait_beats_stuck(100);

    $display("ring_full: release 100 descriptors");
    release_to(100);
    wait_ingress();
    for (int i = 0; i < 100; i++)
      push_packet(1, random_range(0, 63));
    wait_cycles(300);
    if (model.in_use() != DESCRIPTORS || ing_queue.size() != 4)
      fail($sformatf("ring_full: %0d descriptors in use and %0d packets waiting after the release, expected 256 and 4",
                     model.in_use(), ing_queue.size()));
    wait_beats_stuck(60);

    $display("ring_full: binds to reused descriptors read the new packets");
    for (int e = 0; e < ENGINES; e++) begin
      push_bind(e, e);
      push_load(e, 0, 0);
      push_load(e, random_range(0, 60), 2);
    end
    push_bind(0, 99);
    push_bind(1, 100);
    push_load(1, 0, 0);
    wait_engines();
    release_to(model.stored);
    wait_ingress();
    release_to(model.stored);
    drain();

    $display("ring_full: slots run out inside a packet");
    for (int i = 0; i < 12; i++)
      push_packet(100, 0);
    start = cycle;
    while (model.used_slots < RING_SLOTS && cycle < start + 3000)
      @(negedge clk);
    wait_cycles(40);
    if (model.used_slots != RING_SLOTS)
      fail($sformatf("ring_full: %0d slots in use, expected %0d", model.used_slots, RING_SLOTS));
    wait_beats_stuck(60);
    $display("ring_full: a release to the current index frees nothing");
    release_to(model.rel_index);
    wait_beats_stuck(200);
    release_to((model.rel_index + 1) & 511);
    wait_cycles(200);
    if (model.used_slots != RING_SLOTS)
      fail($sformatf("ring_full: %0d slots in use after freeing one packet, expected %0d", model.used_slots, RING_SLOTS));
    release_to(model.stored);
    wait_ingress();
    release_to(model.stored);
    drain();

    $display("ring_full: 1023 slots in 256 packets, one release, then a two-beat packet");
    core_reset_pulse(min_reset_ns());
    wait_cycles(CREDIT_QUIET + 8);
    wait_credits();
    for (int i = 0; i < 255; i++)
      push_packet(4, random_range(0, 63));
    push_packet(3, 0);
    wait_ingress();
    if (model.used_slots != 1023 || model.desc_next != 256)
      fail($sformatf("bench error: %0d slots and %0d descriptors in use", model.used_slots, model.desc_next));
    release_to(256);
    serial = model.desc_next;
    push_packet(2, 0);
    start = cycle;
    wait_ingress(200);
    wait_bindable(serial);
    bind_engines(8'h01, serial);
    push_load(0, 60, 2);
    push_load(0, 62, 2);
    push_load(0, 63, 1);
    push_load(0, 64, 2);
    push_load(0, 127, 0);
    push_load(0, 125, 2);
    wait_engines();
    drain();
    check_counters("ring_full");
  endtask

  // ------------------------------------------------------------------
  // run 7: registers

  // Bind one engine in every cycle of a partial release, to a descriptor in the table half that the
  // writer's base read leaves free, so that every bind is held to the full-rate latency
  task automatic binds_beside_release(input int engine, input int target);
    int serial;
    serial = (model.stored - 1) & 511;
    if (((serial ^ target) & 1) == 0)
      serial = (serial - 1) & 511;
    protect_index = serial;
    for (int k = 0; k < 120; k++)
      push_bind(engine, serial & 255);
    wait_cycles(6);
    release_to(target);
    wait_engines();
    protect_index = -1;
  endtask

  task automatic test_apb();
    bit [31:0] data;
    bit error;
    bit aborted;
    bit [31:0] first;
    init_bench();

    $display("apb: reset values");
    expect_read(A_CTRL, 32'h3);
    expect_read(A_RELEASE, 0);
    expect_read(A_STATUS, 0);
    expect_read(A_CONFLICTS, 0);
    expect_read(A_VIOLATIONS, 0);

    $display("apb: unmapped addresses");
    expect_unmapped(12'h014);
    expect_unmapped(12'h018);
    expect_unmapped(12'h100);
    expect_unmapped(12'hffc);
    expect_unmapped(12'h001);
    expect_unmapped(12'h006);
    expect_write(12'h00e, 32'h0, 1);
    expect_write(12'h014, 32'hffffffff, 1);
    expect_write(12'h800, 32'h0, 1);
    expect_write(A_STATUS, 32'hffffffff);
    expect_read(A_CTRL, 32'h3);
    expect_read(A_STATUS, 0);

    $display("apb: CTRL read and write");
    write_ctrl(0);
    expect_read(A_CTRL, 0);
    write_ctrl(32'hfffffffd);
    expect_read(A_CTRL, 32'h1);
    write_ctrl(32'h2);
    expect_read(A_CTRL, 32'h2);
    write_ctrl(32'h3);
    expect_read(A_CTRL, 32'h3);

    $display("apb: ING_EN holds new packets and lets an open one finish");
    push_packet(2, 0);
    wait_ingress();
    write_ctrl(32'h2);
    wait_cycles(10);
    push_packet(3, 5);
    wait_beats_stuck(150);
    write_ctrl(32'h3);
    wait_ingress(200);
    ing_gap_percent = 80;
    push_packet(30, 7);
    push_packet(2, 9);
    while (model.open_beats < 3 || !model.open)
      @(negedge clk);
    write_ctrl(32'h2);
    wait_cycles(16);
    while (ing_queue.size() > 2)
      @(negedge clk);
    wait_beats_stuck(150);
    write_ctrl(32'h3);
    wait_ingress(300);
    ing_gap_percent = 0;

    $display("apb: RELEASE range checks");
    for (int i = 0; i < 6; i++)
      push_packet(1, 10);
    wait_ingress();
    expect_read(A_RELEASE, 0);
    release_to(model.stored + 1, 1);
    release_to(model.stored + 200, 1);
    expect_read(A_RELEASE, 0);
    release_to(3);
    expect_read(A_RELEASE, 3);
    release_to(2, 1);
    release_to(3);
    release_to(model.stored);
    expect_read(A_RELEASE, model.stored);
    release_to(model.stored + 1, 1);

    $display("apb: binds on the other table half while the writer reads a base");
    for (int i = 0; i < 8; i++)
      push_packet(1, 10);
    wait_ingress();
    wait_bindable((model.stored - 1) & 511);
    binds_beside_release(0, (model.rel_index + 3) & 511);
    binds_beside_release(1, (model.rel_index + 1) & 511);
    release_to(model.stored);

    $display("apb: release index wraps past 256 descriptors");
    for (int i = 0; i < 300; i++)
      push_packet(1, 1);
    while (ing_queue.size() > 0) begin
      wait_cycles(40);
      if (model.stored_in_use() > 0)
        release_to(model.stored);
    end
    wait_ingress();
    release_to(model.stored);
    expect_read(A_RELEASE, model.stored);
    if (model.stored < 256)
      fail("bench error: release index did not wrap");
    apb_write(A_RELEASE, 32'hfffffe00 | model.stored, error, aborted);
    if (error || aborted)
      fail("RELEASE write with the upper bits set was refused");
    expect_read(A_RELEASE, model.stored);

    $display("apb: VIOLATIONS counts, snapshots and clears");
    push_packet(2, 0);
    wait_ingress();
    bind_engines(8'hff, (model.stored - 1) & 255);
    for (int e = 0; e < ENGINES; e++) begin
      push_load(e, 128, 0);
      push_load(e, 0, 3);
      push_load(e, 10, 0);
    end
    wait_engines();
    expect_read(A_VIOLATIONS, 16);
    expect_read(A_VIOLATIONS, 16);
    expect_write(A_VIOLATIONS, 32'h0);
    model.violations = 0;
    violations_answered = 0;
    expect_read(A_VIOLATIONS, 0);
    write_ctrl(32'h1);
    wait_cycles(10);
    push_load(3, 200, 0);
    wait_engines();
    expect_read(A_VIOLATIONS, 0);
    write_ctrl(32'h3);
    wait_cycles(10);
    push_load(3, 200, 0);
    wait_engines();
    expect_read(A_VIOLATIONS, 1);

    $display("apb: CONFLICTS counts, stops with CNT_EN clear, clears");
    ing_auto = 1;
    ing_auto_min = 4;
    ing_auto_max = 4;
    auto_keep = 4;
    auto_release = 1;
    wait_cycles(30);
    bind_newest(8'hff);
    write_ctrl(32'h1);
    wait_cycles(10);
    for (int e = 0; e < ENGINES; e++)
      for (int k = 0; k < 6; k++)
        eng_queue[e].push_back(make_template(R_BUSY, 0, -1, NEED_BUSY));
    wait_engines();
    if (conflict_events == 0)
      fail("bench error: no conflict was forced");
    expect_read(A_CONFLICTS, 0);
    write_ctrl(32'h3);
    wait_cycles(10);
    conflict_events = 0;
    for (int e = 0; e < ENGINES; e++)
      for (int k = 0; k < 6; k++)
        eng_queue[e].push_back(make_template(R_BUSY, 0, -1, NEED_BUSY));
    wait_engines();
    check_counters("apb conflicts");
    apb_read(A_CONFLICTS, first, error, aborted);
    if (first == 0 || error)
      fail("CONFLICTS is zero after forced replays");
    expect_write(A_CONFLICTS, 32'h1234);
    expect_read(A_CONFLICTS, 0);
    model.clear_conflicts();
    last_conflicts = 0;
    conflict_events = 0;
    drain();
    protect_index = -1;

    $display("apb: accesses while the core is in reset");
    @(negedge clk);
    rst_n = 0;
    wait_cycles(4);

    // Give the APB side's two-flop synchronizer its two pclk edges to show the core reset
    repeat (2)
      @(posedge pclk);
    expect_read(A_STATUS, 32'h1);
    release_to(0, 1);
    expect_read(A_CONFLICTS, 0, 1);
    expect_read(A_VIOLATIONS, 0, 1);
    expect_write(A_VIOLATIONS, 0, 1);
    write_ctrl(32'h3);
    expect_read(A_CTRL, 32'h3);
    expect_read(A_RELEASE, model.release_value);
    #(min_reset_ns());
    @(negedge clk);
    rst_n = 1;
    wait_cycles(CREDIT_QUIET + 8);
    wait_credits();
    repeat (4)
      @(negedge pclk);
    expect_read(A_STATUS, 0);
    expect_read(A_RELEASE, model.release_value);
    expect_read(A_VIOLATIONS, 0);
    expect_read(A_CONFLICTS, 0);
    release_to(0);
    expect_read(A_RELEASE, 0);

    $display("apb: back-to-back transfers");
    for (int i = 0; i < 8; i++) begin
      apb_read(A_CTRL, data, error, aborted);
      if (data !== 32'h3 || error)
        fail("CTRL read in a burst failed");
    end

    $display("apb: crossings back to back with clk slowed below pclk");
    push_load(0, 0, 0);
    push_load(1, 4, 3);
    wait_engines();
    stretch_request = 8;
    clock_slowed = 1;
    wait_cycles(2);
    for (int i = 0; i < 3; i++) begin
      expect_read(A_VIOLATIONS, 2);
      expect_read(A_CONFLICTS, 0);
    end
    expect_write(A_VIOLATIONS, 0);
    expect_read(A_VIOLATIONS, 0);
    release_to(0);
    expect_read(A_VIOLATIONS, 0);
    model.violations = 0;
    violations_answered = 0;
    stretch_request = 1;
    wait_cycles(2);
    clock_slowed = 0;
  endtask

  // ------------------------------------------------------------------
  // run 8: resets

  task automatic start_traffic(input bit with_conflicts);
    ing_auto = 1;
    ing_auto_min = 2;
    ing_auto_max = 6;
    auto_keep = 4;
    auto_step = 64;
    auto_release = 1;
    bind_newest(8'hff);
    for (int e = 0; e < ENGINES; e++)
      eng_auto[e] = with_conflicts ? AUTO_MIX : AUTO_FREE;
  endtask

  task automatic stop_traffic_now();
    stop_engines();
    for (int e = 0; e < ENGINES; e++)
      eng_queue[e].delete();
    ing_auto = 0;
    auto_release = 0;
    protect_index = -1;
  endtask

  // Check that the block works after a core reset: a packet, binds and conflict-free loads
  task automatic recovery_check(input string where);
    int serial;
    wait_cycles(CREDIT_QUIET + 8);
    wait_credits();
    wait_ingress();
    wait_release_idle();
    serial = model.desc_next;
    push_packet(4, 0);
    wait_bindable(serial);
    bind_engines(8'hff, serial);
    for (int e = 0; e < ENGINES; e++)
      eng_auto[e] = AUTO_FREE;
    wait_cycles(24);
    stop_engines();
    wait_engines();
    wait_credits();
    if (errors == 0)
      $display("%s: recovered", where);
  endtask

  task automatic reset_in_traffic(input int phase, input int reference);
    longint mark;
    bit [31:0] data;
    bit error;
    bit aborted;
    start_traffic(1);
    wait_cycles(random_range(30, 60));

    // align to a load of engine 0 or to a beat
    mark = cycle;
    case (reference)
      0: while (last_load_edge[0] != cycle || cycle == mark) @(negedge clk);
      1: while (last_eop_edge != cycle || cycle == mark) @(negedge clk);
      default: while (last_beat_edge != cycle || cycle == mark) @(negedge clk);
    endcase
    wait_cycles(phase);
    if (phase % 2 == 1)
      #(period_ns * random_range(10, 40) / 100.0);
    ing_restart_on_reset = phase % 2 == 0;
    rst_n = 0;
    stop_traffic_now();
    #(min_reset_ns());
    rst_n = 1;

    // access the core side from APB in the first pclk cycle after the reset
    apb_read(A_VIOLATIONS, data, error, aborted);
    if (!error && data !== 0)
      fail($sformatf("VIOLATIONS read %0d right after core reset", data));
    expect_read(A_RELEASE, model.release_value);
    recovery_check($sformatf("core reset at phase %0d of reference %0d", phase, reference));
  endtask

  // A release write interrupted by one or both resets at a pclk cycle of the transfer
  task automatic reset_in_transfer(input int which, input int at_cycle);
    bit error;
    bit aborted;
    bit [31:0] data;
    fork
      release_to(model.stored);
      begin
        repeat (at_cycle)
          @(negedge pclk);
        #(1.0);
        clear_of_edges();
        if (which != 1)
          rst_n = 0;
        if (which != 0)
          presetn = 0;
        #(min_reset_ns());
        clear_of_edges();
        rst_n = 1;
        presetn = 1;
      end
    join

    // access in the first cycle after the resets end
    apb_read(A_RELEASE, data, error, aborted);
    if (aborted || error || data[8:0] !== model.release_value)
      fail($sformatf("RELEASE reads %0d (pslverr %0d) after reset %0d at transfer cycle %0d, expected %0d",
                     data, error, which, at_cycle, model.release_value));
    // a crossing within 3 pclk cycles after rst_n rises may fail, so wait past that
    wait_cycles(CREDIT_QUIET + 8);
    repeat (4)
      @(negedge pclk);
    release_to(model.stored);
    expect_read(A_RELEASE, model.stored);
  endtask

  // Core reset with engines that leave reset after the block, at the given rising edge after rst_n rises
  task automatic late_engine_reset(input int wake_edges [ENGINES]);
    for (int e = 0; e < ENGINES; e++)
      engine_wake[e] = wake_edges[e];
    core_reset_pulse(min_reset_ns());
    while (core_in_reset)
      @(negedge clk);
    while (cycle < release_edge + CREDIT_LAST + 8)
      @(negedge clk);
  endtask

  // Check that every engine that woke in time holds all four initial credits, and each late one what it saw
  task automatic check_engine_credits(input string where);
    for (int e = 0; e < ENGINES; e++) begin
      if (pulses_since_reset[e] != FIFO_DEPTH)
        fail($sformatf("%s: engine %0d was sent %0d credit pulses after the reset, expected %0d",
                       where, e, pulses_since_reset[e], FIFO_DEPTH));
      if (engine_wake[e] <= ENGINE_WAKE_LIMIT && (credits[e] != FIFO_DEPTH || missed_credits[e] != 0))
        fail($sformatf("%s: engine %0d left reset at edge %0d and holds %0d credits, expected %0d",
                       where, e, engine_wake[e], credits[e], FIFO_DEPTH));
      if (credits[e] + missed_credits[e] != FIFO_DEPTH)
        fail($sformatf("%s: engine %0d holds %0d credits and missed %0d", where, e, credits[e], missed_credits[e]));
    end
    $display("%s: first credit pulse at edge %0d after rst_n rose, credits held %0d %0d %0d %0d %0d %0d %0d %0d", where,
             first_pulse[0], credits[0], credits[1], credits[2], credits[3], credits[4], credits[5], credits[6], credits[7]);
  endtask

  task automatic test_late_engines();
    int wake [ENGINES];
    int serial;
    int held [ENGINES];
    $display("resets: every engine leaves reset at edge %0d after rst_n rises", ENGINE_WAKE_LIMIT);
    for (int e = 0; e < ENGINES; e++)
      wake[e] = ENGINE_WAKE_LIMIT;
    late_engine_reset(wake);
    check_engine_credits("engines at the wake limit");
    recovery_check("engines at the wake limit");

    $display("resets: engines leave reset one by one up to edge %0d", ENGINE_WAKE_LIMIT);
    for (int e = 0; e < ENGINES; e++)
      wake[e] = 2 * e + 2;
    late_engine_reset(wake);
    check_engine_credits("engines staggered");
    recovery_check("engines staggered");

    // An engine that wakes inside the credit window keeps only the pulses that it saw, and one that
    // wakes after it has none, which is the case that the wake limit rules out
    $display("resets: engines 6 and 7 leave reset after the initial credits began");
    for (int e = 0; e < ENGINES; e++)
      wake[e] = e == 6 ? CREDIT_FIRST + 2 : (e == 7 ? CREDIT_LAST + 1 : 0);
    late_engine_reset(wake);
    check_engine_credits("engines 6 and 7 late");
    if (missed_credits[6] == 0 || credits[6] == 0 || credits[7] != 0)
      fail($sformatf("engines 6 and 7 late: engine 6 holds %0d credits and missed %0d, engine 7 holds %0d",
                     credits[6], missed_credits[6], credits[7]));
    for (int e = 0; e < ENGINES; e++)
      held[e] = credits[e];
    serial = model.desc_next;
    push_packet(4, 0);
    wait_bindable(serial);
    bind_engines(8'h7f, serial);
    for (int e = 0; e < 7; e++)
      eng_auto[e] = AUTO_FREE;
    wait_cycles(120);
    stop_engines();
    wait_engines();
    wait_cycles(8);
    for (int e = 0; e < ENGINES; e++)
      if (credits[e] != held[e])
        fail($sformatf("engines 6 and 7 late: engine %0d holds %0d credits after its loads, expected %0d", e, credits[e], held[e]));
    if (pulses_since_reset[7] != FIFO_DEPTH)
      fail($sformatf("engines 6 and 7 late: engine 7 was sent %0d credit pulses without a request", pulses_since_reset[7]));
    $display("resets: engine 6 ran with %0d credits, engine 7 never sent a request", held[6]);

    for (int e = 0; e < ENGINES; e++)
      engine_wake[e] = 0;
    core_reset_pulse(min_reset_ns());
    recovery_check("engines back in step with the block");
  endtask

  // Every engine sends a request with its first initial credit. Its FIFO entry frees while the
  // initial pulses still run, so the entry's pulse falls on the last initial one and is owed.
  task automatic first_credit_requests();
    int pulse_edges [ENGINES][$];
    int seen [ENGINES];
    int request_edge [ENGINES];
    int leave;
    $display("resets: every engine sends a request with its first initial credit");
    @(negedge clk);
    rst_n = 0;
    stop_traffic_now();
    wait_cycles(2);

    // queue a bind on each table half and unbound loads, to go out as soon as a credit comes
    push_bind(0, 8'h10);
    push_bind(1, 8'h21);
    for (int e = 2; e < ENGINES; e++)
      push_load(e, 8 * e + 3, e % 3);
    #(min_reset_ns());
    rst_n = 1;
    while (core_in_reset)
      @(negedge clk);

    // record the edges of each engine's pulses and request, counted from the rise of rst_n
    for (int e = 0; e < ENGINES; e++) begin
      seen[e] = 0;
      request_edge[e] = 0;
    end
    while (edges_since_release(cycle) < CREDIT_LAST + 16) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (eng_req_valid[e] && request_edge[e] == 0)
          request_edge[e] = int'(edges_since_release(cycle));
        while (seen[e] < pulses_since_reset[e]) begin
          pulse_edges[e].push_back(int'(edges_since_release(cycle)));
          seen[e]++;
        end
      end
      @(negedge clk);
    end
    wait_engines();
    wait_cycles(8);

    // Expect the four initial pulses at R + 17 to R + 20 and the entry's pulse at R + 21
    for (int e = 0; e < ENGINES; e++) begin
      string edges;
      bit exact;
      edges = "";
      for (int i = 0; i < pulse_edges[e].size(); i++)
        edges = {edges, $sformatf(" %0d", pulse_edges[e][i])};
      leave = pulse_edges[e].size() > 0 ? pulse_edges[e][0] - 17 : 0;
      if (request_edge[e] != leave + 18)
        fail($sformatf("bench error: engine %0d sent its request at edge %0d, not with its first credit at %0d",
                       e, request_edge[e], leave + 18));
      exact = pulse_edges[e].size() == FIFO_DEPTH + 1;
      for (int i = 0; exact && i <= FIFO_DEPTH; i++)
        if (pulse_edges[e][i] != leave + 17 + i)
          exact = 0;
      if (!exact)
        fail($sformatf("engine %0d was sent credit pulses at edges%s after rst_n rose, expected %0d to %0d",
                       e, edges, leave + 17, leave + 17 + FIFO_DEPTH));
      if (credits[e] != FIFO_DEPTH)
        fail($sformatf("engine %0d holds %0d credits after its request at the first credit was answered, expected %0d",
                       e, credits[e], FIFO_DEPTH));
      if (e == 0)
        $display("resets: engine 0 request at edge %0d, credit pulses at edges%s, %0d credits held", request_edge[e], edges, credits[e]);
    end

    // Start again from a reset, so that a lost credit does not carry into the later checks
    core_reset_pulse(min_reset_ns());
    recovery_check("requests with the first credit");
  endtask

  task automatic test_resets();
    int word;
    bit [31:0] data;
    bit error;
    bit aborted;
    int serial;
    init_bench();
    push_packet(3, 0);
    wait_ingress();

    $display("resets: core reset at every phase of a load and of a packet end");
    for (int phase = 0; phase <= 10; phase++)
      reset_in_traffic(phase, 0);
    for (int phase = 0; phase <= 6; phase++)
      reset_in_traffic(phase, 1);
    for (int phase = 0; phase <= 3; phase++)
      reset_in_traffic(phase, 2);

    $display("resets: core reset while every bank holds queued loads");
    ing_auto = 1;
    ing_auto_min = 8;
    ing_auto_max = 8;
    auto_keep = 4;
    auto_step = 64;
    auto_release = 1;
    bind_newest(8'hff);
    for (int e = 0; e < ENGINES; e++)
      for (int i = 0; i < BANKS; i++) begin
        word = word_in_bank(e, (i + 2 * e) % BANKS);
        if (word >= 0)
          push_word(e, 8 * word + (i + e) % 8, 0, NEED_BUSY);
      end
    wait_cycles(random_range(14, 22));
    rst_n = 0;
    stop_traffic_now();
    #(min_reset_ns());
    rst_n = 1;
    recovery_check("core reset with queued loads");

    // Refill every queue after the reset, where no entry may keep a load from before it
    $display("resets: replays in every bank after the reset");
    start_traffic(1);
    wait_cycles(300);
    drain();
    protect_index = -1;
    check_counters("replays after reset");

    $display("resets: core reset while a start of packet waits for ING_EN");
    write_ctrl(32'h2);
    wait_cycles(10);
    push_packet(2, 0);
    wait_cycles(20);
    core_reset_pulse(min_reset_ns());
    wait_cycles(CREDIT_QUIET + 8);
    expect_read(A_CTRL, 32'h2);
    wait_beats_stuck(60);
    write_ctrl(32'h3);
    recovery_check("core reset with ING_EN clear");

    $display("resets: core reset keeps APB registers and ignores requests during reset");
    write_ctrl(32'h1);
    push_packet(2, 0);
    wait_ingress();
    release_to(model.stored);
    @(negedge clk);
    rst_n = 0;
    rogue_requests = 1;
    wait_cycles(24);
    rogue_requests = 0;
    #(min_reset_ns());
    rst_n = 1;
    wait_cycles(CREDIT_QUIET + 8);
    expect_read(A_CTRL, 32'h1);
    expect_read(A_RELEASE, model.release_value);
    write_ctrl(32'h3);
    recovery_check("core reset with registers set");

    test_late_engines();
    first_credit_requests();

    $display("resets: APB reset alone keeps the ring, the release index and the counters");
    bind_engines(8'hff, (model.desc_next + 100) & 255);
    ing_auto = 1;
    ing_auto_min = 8;
    ing_auto_max = 8;
    auto_keep = 2;
    auto_release = 1;
    while (model.write_slot < 980)
      @(negedge clk);
    auto_release = 0;
    wait_release_idle();
    serial = newest_bindable(cycle + 1);
    protect_index = serial;
    bind_engines(8'hff, serial);
    for (int e = 0; e < ENGINES; e++)
      push_load(e, 0, 3);
    wait_engines();
    for (int e = 0; e < ENGINES; e++)
      eng_auto[e] = AUTO_MIX;
    while (model.write_slot >= 900 || model.write_slot < 40)
      @(negedge clk);
    $display("resets: ring wrapped, write slot %0d, oldest packet at slot %0d",
             model.write_slot, model.table_entry[model.rel_index & 255].base);
    for (int k = 0; k < 8; k++) begin
      int target;
      target = (model.rel_index + 1) & 511;
      if (((target - model.rel_index) & 511) > ((serial - model.rel_index) & 511))
        target = model.rel_index;
      fork
        release_to(target);
        begin
          repeat (k)
            @(negedge pclk);
          #(1.0);
          presetn = 0;
          #(min_reset_ns());
          presetn = 1;
        end
      join
      expect_read(A_CTRL, 32'h3);
      expect_read(A_RELEASE, 0);
      release_to(target);
      expect_read(A_RELEASE, target);
      wait_cycles(random_range(20, 80));
    end
    check_counters("after APB resets");

    $display("resets: an access held open during APB reset is not completed");
    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1;
    @(negedge pclk);
    presetn = 0;
    @(negedge pclk);
    apb_psel = 1;
    apb_pwrite = 0;
    apb_paddr = A_CTRL;
    @(negedge pclk);
    apb_penable = 1;
    repeat (3)
      @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    #(min_reset_ns());
    presetn = 1;
    apb_lock = 0;
    expect_read(A_CTRL, 32'h3);
    ing_auto = 0;
    wait_cycles(300);
    stop_engines();
    wait_engines();
    if (model.used_slots != RING_SLOTS)
      $display("resets: ring holds %0d slots", model.used_slots);
    release_to(model.stored);
    wait_ingress();
    release_to(model.stored);
    drain();
    protect_index = -1;

    $display("resets: core, APB and both resets in each cycle of a release write");
    for (int which = 0; which < 3; which++)
      for (int at_cycle = 0; at_cycle < 11; at_cycle++) begin
        push_packet(random_range(1, 3), 0);
        wait_ingress();
        reset_in_transfer(which, at_cycle);
        wait_cycles(CREDIT_QUIET + 8);
        wait_credits();
      end

    $display("resets: both resets at minimum length from a random state");
    for (int round = 0; round < 6; round++) begin
      start_traffic(1);
      wait_cycles(random_range(40, 160));
      #(period_ns * random_range(5, 95) / 100.0);
      clear_of_edges();
      case (round % 3)
        0: begin
          rst_n = 0;
          presetn = 0;
          stop_traffic_now();
          #(min_reset_ns());
          clear_of_edges();
          rst_n = 1;
          presetn = 1;
        end
        1: begin
          presetn = 0;
          #(random_range(0, 30) * 1.0);
          clear_of_edges();
          rst_n = 0;
          stop_traffic_now();
          #(min_reset_ns());
          clear_of_edges();
          presetn = 1;
          #(random_range(0, 20) * 1.0);
          clear_of_edges();
          rst_n = 1;
        end
        default: begin
          rst_n = 0;
          stop_traffic_now();
          #(random_range(0, 30) * 1.0);
          clear_of_edges();
          presetn = 0;
          #(min_reset_ns());
          clear_of_edges();
          rst_n = 1;
          presetn = 1;
        end
      endcase
      expect_read(A_CTRL, 32'h3);
      apb_read(A_CONFLICTS, data, error, aborted);
      if (!error && !aborted && data !== 0)
        fail($sformatf("CONFLICTS %0d right after both resets", data));
      recovery_check($sformatf("both resets, round %0d", round));
      expect_read(A_VIOLATIONS, 0);
    end
    drain();
  endtask

  // ------------------------------------------------------------------
  // replay turns and stacked queue entries

  // Pick a word of an engine's bound packet in a bank, or -1 when the packet does not reach the bank
  function automatic int word_in_bank(int e, int bank);
    int first;
    int count;
    first = (bank - 8 * (model.bound_base[e] & 1)) & 15;
    if (first * 8 + 8 > model.bound_length[e])
      return -1;
    count = (model.bound_length[e] - 8 - first * 8) / 128 + 1;
    return first + 16 * random_range(0, count - 1);
  endfunction

  // Bind every engine to a new packet of 16 full beats and protect it, as the beats fed since fill the ring
  task automatic bind_long_packet();
    int serial;
    serial = model.desc_next;
    push_packet(16, 0);
    wait_bindable(serial);
    protect_index = serial;
    bind_engines(8'hff, serial);
  endtask

  // Wait until the engines of the mask have sent their programs, feeding beats when asked so that a
  // busy bank comes up. It returns at the negedge after the edge that sampled the last request.
  task automatic wait_sent(input bit [7:0] mask, input bit feed, input int limit = 600);
    int waited;
    bit busy;
    waited = 0;
    forever begin
      busy = 0;
      for (int e = 0; e < ENGINES; e++)
        if (mask[e] && eng_queue[e].size() != 0)
          busy = 1;
      if (!busy)
        break;
      if (feed && ing_queue.size() == 0)
        push_packet(3, 0);
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail("bench error: engine programs were not sent");
        break;
      end
    end
  endtask

  // Six engines load one word at one edge while a beat writes the bank, so the group enters the queue.
  // Engines e and e + 4 share every replay turn, so their loads must be answered at one edge. With a
  // partner streaming new loads to the word, every queued load is served beside one of them.
  task automatic turn_round(input int bank, input int partner, input int shuffle);
    int word;
    int excluded;
    int spare;
    int size;
    bit [7:0] group;
    longint sent_edge;
    bit queued;
    word = word_in_bank(0, bank);
    if (word < 0)
      return;
    excluded = (partner >= 0 ? partner : bank) % 4;

    // Move the group to other queue entries by first queueing loads of a spare engine, which drain
    spare = partner >= 0 ? partner ^ 4 : excluded;
    for (int k = 0; k < shuffle; k++)
      push_word(spare, 8 * word_in_bank(0, bank) + k % 8, 0, NEED_BUSY);
    if (shuffle > 0) begin
      wait_sent(8'(1 << spare), 1);
      wait_engines();
    end

    group = 0;
    for (int e = 0; e < ENGINES; e++) begin
      answer_edge[e] = 0;
      answer_latency[e] = 0;
      if (e % 4 == excluded)
        continue;
      group[e] = 1;
      size = random_range(0, 2);
      push_word(e, 8 * word + random_range(0, 8 - (1 << size)), size, NEED_BUSY);
    end
    wait_sent(group, 1);
    sent_edge = cycle;
    if (partner >= 0)
      for (int k = 0; k < 24; k++)
        push_word(partner, 8 * word + (3 * k) % 8, 0, NEED_ANY);
    wait_engines();
    wait_credits();

    // check only rounds in which the whole group met the write at one edge
    queued = 1;
    for (int e = 0; e < ENGINES; e++)
      if (group[e] && (last_load_edge[e] != sent_edge || answer_latency[e] <= LATENCY))
        queued = 0;
    if (!queued)
      return;
    turn_checked++;
    for (int e = 0; e < 4; e++)
      if (group[e] && group[e + 4] && answer_edge[e] != answer_edge[e + 4])
        fail($sformatf("bank %0d: queued loads of engines %0d and %0d to one word sampled at %0d were answered at %0d and %0d, though the engines share every replay turn",
                       bank, e, e + 4, sent_edge, answer_edge[e], answer_edge[e + 4]));
    if (partner >= 0)
      for (int e = 0; e < ENGINES; e++)
        if (group[e] && answer_edge[e] > answer_edge[partner])
          fail($sformatf("bank %0d: queued load of engine %0d sampled at %0d was answered at %0d, after the last of engine %0d's new loads to its word (%0d)",
                         bank, e, sent_edge, answer_edge[e], partner, answer_edge[partner]));
  endtask

  // One engine stacks loads to one word in separate entries, kept ineligible by loads to another bank
  // of the slice in between. They drain by the replay turns, or beside a partner's new loads while
  // the ingress streams, one per read and oldest first. Alone they take at most one turn each, as a
  // beat writes the bank in only one cycle of each turn.
  task automatic stack_round(input int engine, input int bank, input int depth, input int partner);
    int word;
    int filler;
    longint last;
    word = word_in_bank(engine, bank);
    filler = word_in_bank(engine, bank ^ 4);
    if (word < 0 || filler < 0)
      return;
    ordered_samples.delete();
    ordered_answers.delete();
    for (int k = 0; k < depth; k++) begin
      push_word(engine, 8 * word + (k + bank) % 8, 0, NEED_BUSY, OPT_ORDER);
      if (k < depth - 1)
        push_word(engine, 8 * filler + k % 8, 0, NEED_FREE);
    end
    wait_sent(8'(1 << engine), 0);
    if (partner >= 0)
      for (int k = 0; k < 24; k++)
        push_word(partner, 8 * word + (5 * k) % 8, 0, NEED_ANY);
    wait_engines();

    last = 0;
    foreach (ordered_answers[i])
      if (ordered_answers[i] > last)
        last = ordered_answers[i];
    if (partner < 0 && last > last_load_edge[engine] + 8 * depth + 24)
      fail($sformatf("bank %0d: %0d stacked loads of engine %0d were answered up to edge %0d, more than one replay turn each after its last load at %0d",
                     bank, depth, engine, last, last_load_edge[engine]));
    for (int i = 0; i < ordered_samples.size(); i++)
      for (int j = 0; j < ordered_samples.size(); j++)
        if (ordered_samples[i] < ordered_samples[j] && ordered_answers[i] >= ordered_answers[j])
          fail($sformatf("bank %0d: stacked load of engine %0d sampled at %0d answered at %0d, not before the one sampled at %0d (answered at %0d)",
                         bank, engine, ordered_samples[i], ordered_answers[i], ordered_samples[j], ordered_answers[j]));
    if (ordered_samples.size() >= 3)
      stack_checked++;
  endtask

  // A small stack as above, then the ingress stops and a partner streams new loads to the word. Each
  // stacked load is served beside one of them in its engine's turns, so all are answered before the
  // partner's last load.
  task automatic stack_partner_round(input int engine, input int bank, input int depth, input int partner);
    int word;
    int filler;
    int waited;
    longint last;
    word = word_in_bank(engine, bank);
    filler = word_in_bank(engine, bank ^ 4);
    if (word < 0 || filler < 0)
      return;
    ordered_samples.delete();
    ordered_answers.delete();
    for (int k = 0; k < depth; k++) begin
      push_word(engine, 8 * word + (k + bank) % 8, 0, NEED_BUSY, OPT_ORDER);
      push_word(engine, 8 * filler + k % 8, 0, NEED_FREE);
    end
    for (int k = 0; k < 24; k++)
      push_word(engine, 8 * filler + k % 8, 0, NEED_FREE);

    // stop the ingress once the stack is sent, while the engine keeps loading elsewhere in the slice
    waited = 0;
    while (eng_queue[engine].size() > 24 && waited < 600) begin
      @(negedge clk);
      waited++;
    end
    ing_auto = 0;
    while (ing_queue.size() > 0 && waited < 1200) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(4);
    if (eng_queue[engine].size() == 0)
      fail("bench error: stacking engine ran out of loads before the partner started");
    eng_queue[engine].delete();
    for (int k = 0; k < 32; k++)
      push_word(partner, 8 * word + (5 * k) % 8, 0, NEED_ANY);
    wait_engines();
    ing_auto = 1;

    last = 0;
    foreach (ordered_answers[i])
      if (ordered_answers[i] > last)
        last = ordered_answers[i];
    if (ordered_samples.size() >= 2) begin
      stack_checked++;
      if (last > answer_edge[partner])
        fail($sformatf("bank %0d: stacked loads of engine %0d were answered up to edge %0d, after the last of engine %0d's new loads to their word (%0d)",
                       bank, engine, last, partner, answer_edge[partner]));
    end
    for (int i = 0; i < ordered_samples.size(); i++)
      for (int j = 0; j < ordered_samples.size(); j++)
        if (ordered_samples[i] < ordered_samples[j] && ordered_answers[i] >= ordered_answers[j])
          fail($sformatf("bank %0d: stacked load of engine %0d sampled at %0d answered at %0d, not before the one sampled at %0d (answered at %0d)",
                         bank, engine, ordered_samples[i], ordered_answers[i], ordered_samples[j], ordered_answers[j]));
  endtask

  // ------------------------------------------------------------------
  // run 9: a late load held while due completions stream

  task automatic late_round(input int engine, input int slice);
    int base;
    int word;
    longint start;
    probe_done = 0;
    base = model.bound_base[engine];
    word = ((slice + 4 * random_range(0, 3) - 8 * (base & 1)) & 15) + 16 * random_range(0, 3);
    push_word(engine, 8 * word + 2, 1, NEED_BUSY, OPT_PROBE);
    auto_slices = 4'hf & ~(1 << slice);
    eng_auto[engine] = AUTO_SLICES;
    start = cycle;
    while (!probe_done && cycle < start + 1200)
      @(negedge clk);
    stop_engines();
    wait_engines();
    $display("late: engine %0d load in slice %0d returned after %0d cycles", engine, slice, probe_latency);
    if (!probe_done)
      fail($sformatf("late load of engine %0d never returned while its loads streamed", engine));
    else if (probe_latency > LATE_BOUND)
      fail($sformatf("late load of engine %0d took %0d cycles, bound %0d", engine, probe_latency, LATE_BOUND));
    if (probe_latency > phase_max_latency)
      phase_max_latency = probe_latency;
  endtask

  task automatic test_late();
    int late_cycles;
    init_bench();
    ing_auto = 1;
    ing_auto_min = 8;
    ing_auto_max = 8;
    auto_keep = 4;
    auto_release = 1;
    wait_cycles(40);
    bind_newest(8'hff);
    phase_max_latency = 0;
    for (int round = 0; round < 6; round++)
      late_round(round % ENGINES, round % 4);

    $display("late: all engines stream while one load is late");
    probe_done = 0;
    push_word(3, 8 * ((2 - 8 * (model.bound_base[3] & 1)) & 15), 2, NEED_BUSY, OPT_PROBE);
    auto_slices = 4'b1011;
    for (int e = 0; e < ENGINES; e++)
      eng_auto[e] = AUTO_SLICES;
    wait_cycles(400);
    stop_engines();
    wait_engines();
    if (!probe_done || probe_latency > LATE_BOUND)
      fail($sformatf("late load with eight engines streaming took %0d cycles", probe_latency));
    late_cycles = phase_max_latency;

    $display("late: stacked loads of one engine on one word");
    for (int round = 0; round < 32; round++) begin
      int engine;
      engine = (3 * round + 1) % ENGINES;
      bind_newest(8'hff);
      stack_round(engine, round < 24 ? 4 * (round % 4) : random_range(0, BANKS - 1), round % 2 == 1 ? 4 : 5,
                  round % 2 == 1 ? (engine + 1 + round % 7) % ENGINES : -1);
    end

    $display("late: stacked loads beside a partner's new loads, every partner in every bank of slice 0");
    for (int slice_bank = 0; slice_bank < 4; slice_bank++)
      for (int partner = 0; partner < ENGINES; partner++) begin
        bind_newest(8'hff);
        stack_partner_round((partner + 1 + slice_bank) % ENGINES, 4 * slice_bank, 2 + (partner + slice_bank) % 2, partner);
      end
    drain();

    $display("late: queued groups served by the replay turns, alone and beside new loads");
    auto_keep = 4;
    auto_release = 1;
    for (int pass = 0; pass < 2; pass++)
      for (int slice_bank = 0; slice_bank < 4; slice_bank++) begin
        bind_long_packet();
        for (int partner = -1; partner < ENGINES; partner++)
          turn_round(4 * slice_bank, partner, random_range(2 * pass, 2 * pass + 2));
      end
    bind_long_packet();
    for (int bank = 0; bank < BANKS; bank++)
      if (bank % 4 != 0) begin
        turn_round(bank, -1, random_range(0, 2));
        turn_round(bank, random_range(0, ENGINES - 1), random_range(0, 2));
      end
    $display("late: %0d queued groups and %0d stacks checked", turn_checked, stack_checked);
    if (turn_checked == 0)
      fail("bench error: no queued group was checked for its replay turns");
    if (stack_checked == 0)
      fail("bench error: no stack of three queued loads was checked");
    drain();
    protect_index = -1;
    $display("FIGURE late_load_cycles %0d", late_cycles);
    check_counters("late");
  endtask

  // ------------------------------------------------------------------
  // run 10: random traffic

  task automatic test_random();
    bit [31:0] data;
    bit error;
    bit aborted;
    init_bench();
    ing_auto = 1;
    ing_auto_min = 1;
    ing_auto_max = 12;
    ing_gap_percent = 10;
    auto_keep = random_range(3, 16);
    auto_release = 1;
    push_packet(150, random_range(0, 63));
    wait_cycles(20);
    for (int e = 0; e < ENGINES; e++)
      eng_auto[e] = AUTO_RANDOM;
    for (int round = 0; round < 12; round++) begin
      wait_cycles(random_range(150, 350));
      ing_gap_percent = random_range(0, 30);
      ing_auto_max = random_range(1, 20);
      auto_keep = random_range(2, 40);
      check_counters($sformatf("random round %0d", round));
      apb_read(A_STATUS, data, error, aborted);
      if (error || data[0] !== 1'b0)
        fail("STATUS reports the core in reset during traffic");
    end
    drain();
    check_counters("random");
    $display("random: %0d loads, %0d responses, %0d conflict-free checked, %0d conflict events",
             loads_total, responses_total, clean_checked, conflict_events);
  endtask

  // ------------------------------------------------------------------
  // run 11: packet framing

  task automatic test_framing();
    int first;
    init_bench();

    $display("framing: beats outside a packet are dropped");
    push_packet(3, 0, -1, -1, 0, 1);
    push_packet(2, 5, -1, -1, 0, 0);
    wait_ingress();
    if (model.desc_next != 0)
      fail("bench error: descriptor from dropped beats");

    $display("framing: a start inside a packet closes it");
    first = model.desc_next;
    push_packet(3, 0, -1, -1, 1, 0);
    push_packet(2, 20);
    push_packet(1, 0, -1, -1, 1, 0);
    push_packet(1, 33);

    $display("framing: lengths at and beyond the limit");
    push_packet(144, 5);
    push_packet(145, 0);
    push_packet(200, 63);
    push_packet(1, 0);
    push_packet(1, 1);
    push_packet(143, 0);
    wait_ingress();
    wait_bindable((first + 9) & 511);
    protect_index = first;
    for (int e = 0; e < ENGINES; e++)
      push_bind(e, first + e);
    wait_engines();

    for (int e = 0; e < ENGINES; e++) begin
      push_load(e, 0, 2);
      push_load(e, model.bound_length[e] - 1, 0);
      push_load(e, model.bound_length[e] - 4, 2);
      push_load(e, model.bound_length[e] - 3, 2);
      push_load(e, model.bound_length[e], 0);
      push_load(e, model.bound_length[e] / 2 + 7, 1);
    end
    wait_engines();
    push_bind(0, first + 8);
    push_bind(1, first + 9);
    push_load(0, 0, 2);
    push_load(0, 0, 1);
    push_load(1, 9148, 2);
    push_load(1, 9149, 2);
    wait_engines();

    $display("framing: ING_EN cleared inside a slow packet");
    ing_gap_percent = 75;
    push_packet(30, 3);
    push_packet(2, 0);
    while (!model.open || model.open_beats < 3)
      @(negedge clk);
    write_ctrl(32'h2);
    while (ing_queue.size() > 2)
      @(negedge clk);
    wait_beats_stuck(150);
    write_ctrl(32'h3);
    wait_ingress(400);
    ing_gap_percent = 0;

    $display("framing: random gaps, sizes and stray beats");
    ing_gap_percent = 30;
    for (int i = 0; i < 40; i++) begin
      int kind;
      kind = random_range(0, 9);
      if (kind == 0)
        push_packet(random_range(1, 3), random_range(0, 63), -1, -1, 0, random_range(0, 1));
      else if (kind == 1)
        push_packet(random_range(1, 5), random_range(0, 63), -1, -1, 1, 0);
      else
        push_packet(random_range(1, 8), random_range(0, 63));
    end
    auto_keep = 8;
    auto_release = 1;
    protect_index = -1;
    wait_ingress(3000);
    for (int e = 0; e < ENGINES; e++)
      eng_auto[e] = AUTO_RANDOM;
    wait_cycles(300);
    drain();
    ing_gap_percent = 0;
    check_counters("framing");
  endtask

  // ------------------------------------------------------------------
  // run 12: one bank under load

  task automatic test_hotspot();
    int base;
    int first;
    init_bench();
    push_packet(16, 0);
    push_packet(16, 0);
    wait_bindable(1);
    protect_index = 0;
    bind_engines(8'hff, 0);
    base = model.bound_base[0];

    $display("hotspot: one engine streams different words of one bank");
    first = (5 - 8 * (base & 1)) & 15;
    for (int k = 0; k < 40; k++)
      push_load(2, 8 * (first + 16 * (k % 8)) + k % 5, k % 3, cycle + 4);
    wait_engines();

    $display("hotspot: each engine streams to its own bank");
    for (int k = 0; k < 40; k++)
      for (int e = 0; e < ENGINES; e++)
        push_load(e, 8 * (((2 * e - 8 * (base & 1)) & 15) + 16 * (k % 8)) + 1, 2, cycle + 4);
    wait_engines();

    $display("hotspot: eight engines on different words of one bank every cycle");
    first = (9 - 8 * (base & 1)) & 15;
    for (int k = 0; k < 60; k++)
      for (int e = 0; e < ENGINES; e++)
        push_load(e, 8 * (first + 16 * ((e + k) % 8)) + e % 4, e % 3);
    wait_engines();
    if (conflict_events == 0)
      fail("bench error: no conflict was forced");

    $display("hotspot: two banks shared by all engines with ingress");
    ing_auto = 1;
    ing_auto_min = 4;
    ing_auto_max = 4;
    auto_keep = 2;
    auto_release = 1;
    for (int k = 0; k < 60; k++)
      for (int e = 0; e < ENGINES; e++)
        push_load(e, 8 * ((((k % 2) * 3 - 8 * (base & 1)) & 15) + 16 * (e % 8)) + 2, 1);
    wait_engines();

    // Straddles of engine 1 put their upper halves in bank 15 while the other engines keep its credits short.
    // The ring holds packet 0 for the whole run, so a fixed number of beats brings the writes.
    $display("hotspot: straddles into a bank short of credits");
    ing_auto = 0;
    for (int i = 0; i < 4; i++)
      push_packet(64, 0);
    first = (14 - 8 * (base & 1)) & 15;
    for (int k = 0; k < 80; k++) begin
      push_load(1, 8 * (first + 16 * (k % 7)) + 7, 1 + k % 2);
      if (k % 3 == 0)
        push_idle(1, 1);
    end
    first = (15 - 8 * (base & 1)) & 15;
    for (int e = 0; e < ENGINES; e++)
      if (e != 1)
        for (int k = 0; k < 30; k++) begin
          push_load(e, 8 * (first + 16 * ((e + k) % 7)) + k % 5, k % 3);
          push_idle(e, random_range(0, 4));
        end
    wait_engines();

    $display("hotspot: conflict-free loads afterwards");
    for (int e = 0; e < ENGINES; e++)
      eng_auto[e] = AUTO_FREE;
    wait_cycles(120);
    drain();
    protect_index = -1;
    check_counters("hotspot");
  endtask

  // ------------------------------------------------------------------
  // main serial

  initial begin
    real limit_ns;
    // Clear every table, as a gate-level run fills uninitialised variables
    model = new();
    clear_engines();
    for (int e = 0; e < ENGINES; e++) begin
      eng_auto[e] = AUTO_OFF;
      engine_wake[e] = 0;
      last_load_edge[e] = 0;
      answer_edge[e] = 0;
      answer_latency[e] = 0;
      sent_tag[e] = 0;
      sent_bind[e] = 0;
      sent_offset[e] = 0;
      sent_size[e] = 0;
      sent_probe[e] = 0;
      sent_ordered[e] = 0;
    end
    foreach (notice_edge[i])
      notice_edge[i] = 0;
    foreach (violation_history[i]) begin
      violation_history[i] = 0;
      conflict_low_history[i] = 0;
      conflict_high_history[i] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("gxb_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // watchdog
    limit_ns = 60000.0 * period_ns;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run did not finish in %0.0f ns", limit_ns));
        finish_bench();
      end
      begin
        forever begin
          @(negedge clk);
          if (errors >= 30)
            finish_bench();
        end
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "straddle": test_straddle();
      "coalesce": test_coalesce();
      "conflicts": test_conflicts();
      "errors": test_errors();
      "ring_full": test_ring_full();
      "apb": test_apb();
      "resets": test_resets();
      "late": test_late();
      "random": test_random();
      "framing": test_framing();
      "hotspot": test_hotspot();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (outstanding() != 0)
      fail($sformatf("%0d requests outstanding at the end", outstanding()));
    finish_bench();
  end

  task automatic finish_bench();
    finishing = 1;
    $display("gxb_tb: %0d cycles, %0d loads, %0d responses, %0d conflict-free requests checked at %0d cycles, longest latency %0d, %0d beats",
             cycle, loads_total, responses_total, clean_checked, LATENCY, max_latency, beats_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

endmodule
