// Bank slice testbench

`timescale 1ps/1ps

module gxb_slice_tb;

  // Steps from driving a load to reading its response when it is served on arrival
  localparam integer LATENCY = 4;
  localparam integer WAIT_LIMIT = 4000;
  localparam integer STEP_LIMIT = 400000;
  localparam integer RESET_STEPS = 32;

  // Replay age of the ECO level, counted in edges from the edge E at which an entry enters its
  // queue, and the wait bounds as the latest edge after E from which a half is on rsp_*
  localparam integer AGED_AFTER = 17;
  localparam integer ALONE_BOUND = 20;
  localparam integer QUEUE_BOUND = 27;
  localparam integer PICK_PERIOD = 9;
  localparam integer QUEUE_LIMIT = 18;
  localparam integer RECORDS = 4096;
  localparam integer RECORD_KEEP = 100;

  // Clock and reset
  real    period_ns;
  integer half_period_ps;
  logic   clk;
  logic   rst_n;

  // Slice ports
  logic [1:0]   slice_id;
  logic [7:0]   req_valid;
  logic [103:0] req_word;
  logic [23:0]  req_byte;
  logic [15:0]  req_size;
  logic [31:0]  req_tag;
  logic [1:0]   wr_valid;
  logic         wr_odd;
  logic [8:0]   wr_row;
  logic [127:0] wr_data;
  wire  [7:0]   rsp_valid;
  wire  [31:0]  rsp_tag;
  wire  [255:0] rsp_data;
  wire  [15:0]  crd_count;
  wire  [3:0]   stat_replay;
  logic         scan_en;
  logic [3:0]   scan_in;
  wire  [3:0]   scan_out;

  gxb_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_id    (slice_id),
    .req_valid   (req_valid),
    .req_word    (req_word),
    .req_byte    (req_byte),
    .req_size    (req_size),
    .req_tag     (req_tag),
    .wr_valid    (wr_valid),
    .wr_odd      (wr_odd),
    .wr_row      (wr_row),
    .wr_data     (wr_data),
    .rsp_valid   (rsp_valid),
    .rsp_tag     (rsp_tag),
    .rsp_data    (rsp_data),
    .crd_count   (crd_count),
    .stat_replay (stat_replay),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Reference buffer, one generation number for each word
  logic [7:0]  generation [0:8191];
  integer      readers [0:8191];

  // Load halves waiting for this slice, by engine and tag
  logic        pending [0:7][0:15];
  integer      pending_step [0:7][0:15];
  logic [1:0]  pending_bank [0:7][0:15];
  logic [12:0] pending_word [0:7][0:15];
  logic [31:0] pending_data [0:7][0:15];
  logic        pending_on_arrival [0:7][0:15];
  logic        pending_free [0:7][0:15];
  integer      returned_step [0:7][0:15];
  logic [3:0]  issued_tag [0:7];
  logic        tag_busy [0:7][0:15];

  // Bank credits, and credits read but not yet usable as in the front end
  integer      credits [0:3];
  integer      capacity [0:3];
  integer      credit_delay;
  logic [15:0] credit_history [0:15];
  integer      credit_check_from;
  integer      credit_line [0:3][0:3];
  logic        issued_since_reset;

  // History of the slice's cycle counter and of the engines with a half here
  integer      step;
  integer      cycle_count;
  integer      count_history [0:15];
  logic [7:0]  owned_history [0:15];

  // Plan for the next step, filled by the tests
  logic        plan_valid [0:7];
  logic [15:0] plan_address [0:7];
  logic [1:0]  plan_size [0:7];
  logic        plan_issued [0:7];
  logic        plan_write;
  logic        plan_write_odd;
  logic [8:0]  plan_write_row;
  logic        plan_write_fresh;

  // Figures
  integer      errors;
  integer      loads_issued;
  integer      halves_here;
  integer      halves_returned;
  integer      halves_late;
  integer      stat_total;
  integer      writes_fresh;
  integer      writes_total;
  integer      last_write_step;
  integer      rotate;
  logic [63:0] random_state;
  string       test_name;

  // Rules of the ECO level (+level=eco, and in every starvation case), and the case file
  logic        age_rules;
  logic        finished = 1'b0;
  string       case_title;
  integer      case_cycles;
  integer      hold_count;
  integer      hold_engine [0:15];
  integer      hold_bank [0:15];
  integer      hold_row [0:15];
  integer      hold_byte [0:15];
  integer      hold_size [0:15];
  integer      hold_at [0:15];
  logic [3:0]  hold_tag [0:15];
  integer      hold_step [0:15];
  logic        hold_issued [0:15];
  integer      stream_count;
  integer      stream_bank [0:7];
  integer      stream_row [0:7];
  integer      stream_rows [0:7];
  integer      stream_byte [0:7];
  integer      stream_from [0:7];
  integer      stream_to [0:7];
  integer      stream_width [0:7];
  integer      stream_turn [0:7];
  logic        stream_free [0:7];
  logic [7:0]  stream_engines [0:7];
  integer      stream_pointer [0:7];
  integer      stream_index [0:7];
  integer      ingress_count;
  string       ingress_beats [0:7];
  integer      ingress_from [0:7];
  integer      ingress_to [0:7];
  logic        ingress_odd_next;
  integer      last_beat_cycle;
  logic        last_beat_odd;
  integer      reset_count;
  integer      reset_at [0:7];
  integer      probe_count;
  integer      probe_engine [0:7];
  integer      probe_bank [0:7];
  integer      probe_row [0:7];
  integer      probe_byte [0:7];
  integer      probe_size [0:7];
  integer      probe_at [0:7];
  string       probe_outcome [0:7];
  logic [3:0]  probe_tag [0:7];
  integer      probe_step [0:7];
  logic        probe_issued [0:7];
  logic        probe_judged [0:7];

  // Groups that arrived in the slice, kept to judge each arbitration by the rules of the ECO level
  integer      record_total;
  integer      record_oldest;
  integer      record_bank [0:RECORDS-1];
  logic [12:0] record_word [0:RECORDS-1];
  integer      record_edge [0:RECORDS-1];
  logic [7:0]  record_engines [0:RECORDS-1];
  logic        record_predicted [0:RECORDS-1];
  logic        record_free [0:RECORDS-1];
  integer      record_state [0:RECORDS-1];
  integer      record_served [0:RECORDS-1][0:7];
  integer      pending_record [0:7][0:15];
  integer      write_history [0:255];
  integer      picked_record [0:31];
  logic        aged_edge [0:STEP_LIMIT];
  integer      longest_wait;
  integer      bound_breaks;
  integer      bound_exempt;
  integer      expectations_left;
  integer      rule_errors;

  // Situations that a case must show, by name: seen so far and the least that the case expects
  localparam integer SITUATIONS = 13;
  string       situation_name [0:SITUATIONS-1];
  integer      situation_seen [0:SITUATIONS-1];
  integer      situation_expected [0:SITUATIONS-1];

  // Draw a pseudo-random number with xorshift, the same in every simulator
  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic integer below(input integer limit);
    return draw() % limit;
  endfunction

  // Content of a buffer word for a generation
  function automatic logic [63:0] word_value(input logic [12:0] word, input logic [7:0] version);
    logic [63:0] value;
    value = {51'd0, word} * 64'h9E37_79B9_7F4A_7C15;
    value = value ^ ({56'd0, version} * 64'hC2B2_AE3D_27D4_EB4F);
    value = value ^ {word, 3'd5, version, word, 3'd2, version, 16'hA55A};
    return value;
  endfunction

  function automatic logic [63:0] buffer_word(input logic [12:0] word);
    return word_value(word, generation[word]);
  endfunction

  // Report an error, and stop after a few
  task automatic fail(input string message);
    errors = errors + 1;
    if (finished) begin
      return;
    end
    $display("ERROR step %0d: %s", step, message);
    if (errors >= 20) begin
      finish_bench();
    end
  endtask

  // Print the verdict once, because a task that calls this runs on to its end
  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (age_rules) begin
      $display("ECO rules: longest wait %0d cycles from queue to rsp_*, %0d halves over their bound, %0d left out, %0d pick rule errors, %0d%s",
               longest_wait, bound_breaks, bound_exempt, rule_errors, expectations_left, " directed expectations left to the pick model");
    end
    $display("SUMMARY test=%s loads=%0d halves=%0d returned=%0d late=%0d replay_stat=%0d fresh_writes=%0d writes=%0d errors=%0d",
             test_name, loads_issued, halves_here, halves_returned, halves_late, stat_total, writes_fresh, writes_total, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Find the half of a load that this slice owns
  task automatic half_here(input logic [15:0] address, input logic [1:0] size,
                           output logic owned, output logic [12:0] word, output logic upper);
    logic [12:0] first;
    logic [12:0] next;
    integer      length;
    logic        straddle;
    length = (size == 2'd0) ? 1 : ((size == 2'd1) ? 2 : 4);
    first = address[15:3];
    next = first + 13'd1;
    straddle = (address[2:0] + length) > 8;
    owned = 1'b0;
    word = first;
    upper = 1'b0;
    if (first[1:0] == slice_id) begin
      owned = 1'b1;
    end
    else if (straddle && next[1:0] == slice_id) begin
      owned = 1'b1;
      word = next;
      upper = 1'b1;
    end
  endtask

  // Place the bytes of one half as the slice must return them
  function automatic logic [31:0] placed_bytes(input logic [15:0] address, input logic [1:0] size, input logic [12:0] word);
    logic [31:0] data;
    logic [15:0] byte_address;
    logic [63:0] content;
    integer      length;
    length = (size == 2'd0) ? 1 : ((size == 2'd1) ? 2 : 4);
    data = 32'd0;
    content = buffer_word(word);
    for (int i = 0; i < length; i++) begin
      byte_address = address + i[15:0];
      if (byte_address[15:3] == word) begin
        data[8*(length-1-i) +: 8] = content[8*byte_address[2:0] +: 8];
      end
    end
    return data;
  endfunction

  // Check the outputs registered at the last edge
  task automatic observe();
    integer      engine;
    integer      tag;
    integer      latency;
    integer      turn_count;
    logic [1:0]  turn_bank;
    logic [31:0] data;

    if (!rst_n) begin
      if (rsp_valid != 8'd0) begin
        fail("response during reset");
      end
      if (crd_count != 16'd0) begin
        fail("credit during reset");
      end
    end

    // Take credits, the first ones after reset being the capacity
    for (int bank = 0; bank < 4; bank++) begin
      integer returned;
      returned = crd_count[4*bank +: 4];
      if (rst_n && returned != 0) begin
        if (!issued_since_reset) begin
          capacity[bank] = capacity[bank] + returned;
          credits[bank] = credits[bank] + returned;
        end
        else begin
          credit_line[bank][credit_delay] = credit_line[bank][credit_delay] + returned;
        end
      end
      credits[bank] = credits[bank] + credit_line[bank][0];
      for (int d = 0; d < 3; d++) begin
        credit_line[bank][d] = credit_line[bank][d + 1];
      end
      credit_line[bank][3] = 0;
      if (credits[bank] + credit_line[bank][0] + credit_line[bank][1] + credit_line[bank][2] > capacity[bank]) begin
        fail($sformatf("bank %0d returned more credits than it holds", bank));
      end
    end

    credit_history[step % 16] = crd_count;

    // Check that the control outputs are known once reset has acted
    if (step > 2 && (^{rsp_valid, crd_count, stat_replay, scan_out} === 1'bx)) begin
      fail("unknown control output");
    end
    if (rst_n) begin
      stat_total = stat_total + stat_replay;
    end

    // Match each response with its waiting half
    for (engine = 0; engine < 8; engine++) begin
      if (rsp_valid[engine]) begin
        tag = rsp_tag[4*engine +: 4];
        data = rsp_data[32*engine +: 32];
        if (!pending[engine][tag]) begin
          fail($sformatf("engine %0d returned tag %0d that is not waiting", engine, tag));
        end
        else begin
          latency = step - pending_step[engine][tag];
          if (data !== pending_data[engine][tag]) begin
            fail($sformatf("engine %0d tag %0d data %h, expected %h", engine, tag, data, pending_data[engine][tag]));
          end
          if (latency < LATENCY) begin
            fail($sformatf("engine %0d tag %0d returned after %0d steps", engine, tag, latency));
          end
          else if (latency == LATENCY) begin
            if (!pending_on_arrival[engine][tag] && !pending_free[engine][tag]) begin
              fail($sformatf("engine %0d tag %0d served on arrival although its word lost", engine, tag));
            end
          end
          else begin
            turn_count = count_history[(step - 3) % 16];
            turn_bank = turn_count[2:1] + engine[1:0];
            halves_late = halves_late + 1;

            // Aged halves are judged by the pick model instead
            if (!(age_rules && latency - LATENCY >= AGED_AFTER)) begin
              if (turn_bank != pending_bank[engine][tag]) begin
                fail($sformatf("engine %0d tag %0d replayed in bank %0d outside its turn", engine, tag, pending_bank[engine][tag]));
              end
              if (owned_history[(step - 4) % 16][engine]) begin
                fail($sformatf("engine %0d tag %0d replayed beside a new load of the engine", engine, tag));
              end
            end
          end
          pending[engine][tag] = 1'b0;
          tag_busy[engine][tag] = 1'b0;
          readers[pending_word[engine][tag]] = readers[pending_word[engine][tag]] - 1;
          returned_step[engine][tag] = step;
          if (age_rules) begin
            record_served[pending_record[engine][tag] % RECORDS][engine] = step - 3;
          end
          halves_returned = halves_returned + 1;
        end
      end
    end

    // Check the halves that had to come back on arrival, and the waiting time
    for (engine = 0; engine < 8; engine++) begin
      for (tag = 0; tag < 16; tag++) begin
        if (pending[engine][tag]) begin
          latency = step - pending_step[engine][tag];
          if (pending_on_arrival[engine][tag] && !pending_free[engine][tag] && latency >= LATENCY) begin
            fail($sformatf("engine %0d tag %0d won its bank but was not served on arrival", engine, tag));
            pending_on_arrival[engine][tag] = 1'b0;
          end
          if (latency > WAIT_LIMIT) begin
            fail($sformatf("engine %0d tag %0d waited over %0d steps", engine, tag, WAIT_LIMIT));
            pending[engine][tag] = 1'b0;
          end
        end
      end
    end
  endtask

  // Issue the planned loads that have credits, and drive the ports for the next edge
  task automatic drive();
    logic        owned;
    logic [12:0] word;
    logic        upper;
    logic [1:0]  bank;
    logic [3:0]  tag;
    logic        found;
    logic [7:0]  owned_now;
    logic [12:0] group_word [0:3][0:7];
    integer      groups [0:3];
    logic        here [0:7];
    logic [12:0] here_word [0:7];
    logic [1:0]  here_bank [0:7];
    integer      next_count;
    integer      winner [0:3];
    integer      engine;
    logic        unpredicted;

    req_valid = 8'd0;
    req_word = 104'd0;
    req_byte = 24'd0;
    req_size = 16'd0;
    req_tag = 32'd0;
    wr_valid = 2'b00;
    wr_odd = 1'b0;
    wr_row = 9'd0;
    wr_data = 128'd0;
    owned_now = 8'd0;
    unpredicted = 1'b0;
    for (int e = 0; e < 8; e++) begin
      for (int t = 0; t < 16; t++) begin
        if (age_rules && pending[e][t] && step - pending_step[e][t] >= AGED_AFTER) begin
          unpredicted = 1'b1;
        end
      end
    end
    for (int bank_index = 0; bank_index < 4; bank_index++) begin
      groups[bank_index] = 0;
      winner[bank_index] = -1;
    end

    // Admit loads in rotating engine order while the banks hold credits
    rotate = (rotate + 1) % 8;
    for (int turn = 0; turn < 8; turn++) begin
      engine = (rotate + turn) % 8;
      plan_issued[engine] = 1'b0;
      here[engine] = 1'b0;
      if (plan_valid[engine] && rst_n) begin
        found = 1'b0;
        tag = 4'd0;
        for (int candidate = 0; candidate < 16; candidate++) begin
          if (!found && !tag_busy[engine][candidate]) begin
            found = 1'b1;
            tag = candidate[3:0];
          end
        end
        half_here(plan_address[engine], plan_size[engine], owned, word, upper);
        bank = word[3:2];
        if (found && owned) begin
          logic shared;
          shared = 1'b0;
          for (int g = 0; g < groups[bank]; g++) begin
            if (group_word[bank][g] == word) begin
              shared = 1'b1;
            end
          end
          if (!shared && credits[bank] > 0) begin
            credits[bank] = credits[bank] - 1;
            group_word[bank][groups[bank]] = word;
            groups[bank] = groups[bank] + 1;
            shared = 1'b1;
          end
          if (shared) begin
            plan_issued[engine] = 1'b1;
            here[engine] = 1'b1;
            here_word[engine] = word;
            here_bank[engine] = bank;
          end
        end
        else if (found) begin
          plan_issued[engine] = 1'b1;
        end
        if (plan_issued[engine]) begin
          req_valid[engine] = 1'b1;
          req_word[13*engine +: 13] = plan_address[engine][15:3];
          req_byte[3*engine +: 3] = plan_address[engine][2:0];
          req_size[2*engine +: 2] = plan_size[engine];
          req_tag[4*engine +: 4] = tag;
          issued_tag[engine] = tag;
          loads_issued = loads_issued + 1;
          issued_since_reset = 1'b1;
          if (here[engine]) begin
            owned_now[engine] = 1'b1;
            tag_busy[engine][tag] = 1'b1;
            pending[engine][tag] = 1'b1;
            pending_step[engine][tag] = step;
            pending_bank[engine][tag] = bank;
            pending_word[engine][tag] = word;
            pending_data[engine][tag] = placed_bytes(plan_address[engine], plan_size[engine], word);
            pending_on_arrival[engine][tag] = 1'b0;
            pending_free[engine][tag] = unpredicted;
            readers[word] = readers[word] + 1;
            halves_here = halves_here + 1;
          end
        end
      end
    end

    // Drive the ingress write, updating the reference for a fresh one
    if (plan_write && rst_n) begin
      logic [12:0] low_word;
      logic [12:0] high_word;
      low_word = {plan_write_row, plan_write_odd, 1'b0, slice_id};
      high_word = {plan_write_row, plan_write_odd, 1'b1, slice_id};
      if (plan_write_fresh && readers[low_word] == 0 && readers[high_word] == 0) begin
        generation[low_word] = generation[low_word] + 8'd1;
        generation[high_word] = generation[high_word] + 8'd1;
        writes_fresh = writes_fresh + 1;
      end
      wr_valid = 2'b11;
      wr_odd = plan_write_odd;
      wr_row = plan_write_row;
      wr_data = {buffer_word(high_word), buffer_word(low_word)};
      writes_total = writes_total + 1;
      last_write_step = step;
    end

    // Predict the winning word of each bank by the rotating priority
    next_count = (cycle_count + 1) % 8;
    for (int distance = 0; distance < 8; distance++) begin
      engine = (next_count + distance) % 8;
      if (here[engine] && winner[here_bank[engine]] < 0) begin
        winner[here_bank[engine]] = engine;
      end
    end
    for (engine = 0; engine < 8; engine++) begin
      if (here[engine]) begin
        integer chosen;
        logic   written;
        chosen = winner[here_bank[engine]];
        written = (wr_valid != 2'b00) && (here_bank[engine][1] == wr_odd);
        if (!written && here_word[engine] == here_word[chosen]) begin
          pending_on_arrival[engine][req_tag[4*engine +: 4]] = 1'b1;
        end
      end
    end

    owned_history[step % 16] = owned_now;
    write_history[step % 256] = (wr_valid != 2'b00) ? (wr_odd ? 1 : 0) : -1;

    // Record the groups that arrive, one per word of each bank, for the pick model
    if (age_rules) begin
      integer first;
      integer found_record;
      integer index;
      logic [3:0] tag_now;
      first = record_total;
      for (engine = 0; engine < 8; engine++) begin
        if (here[engine]) begin
          tag_now = req_tag[4*engine +: 4];
          found_record = -1;
          for (int r = first; r < record_total; r++) begin
            if (record_bank[r % RECORDS] == here_bank[engine] && record_word[r % RECORDS] == here_word[engine]) begin
              found_record = r;
            end
          end
          if (found_record < 0) begin
            if (record_total - record_oldest >= RECORDS) begin
              fail("bench error: group records full");
              finish_bench();
            end
            found_record = record_total;
            index = found_record % RECORDS;
            record_total = record_total + 1;
            record_bank[index] = here_bank[engine];
            record_word[index] = here_word[engine];
            record_edge[index] = step + 1;
            record_engines[index] = 8'd0;
            record_predicted[index] = pending_on_arrival[engine][tag_now];
            record_free[index] = unpredicted;
            record_state[index] = 0;
            for (int e = 0; e < 8; e++) begin
              record_served[index][e] = -1;
            end
          end
          index = found_record % RECORDS;
          record_engines[index][engine] = 1'b1;
          pending_record[engine][tag_now] = found_record;
        end
      end
    end
  endtask

  // Observe the last edge and drive the next one, at every falling edge
  always @(negedge clk) begin
    step = step + 1;
    if (!rst_n) begin
      cycle_count = 0;
    end
    else begin
      cycle_count = (cycle_count + 1) % 8;
    end
    count_history[step % 16] = cycle_count;
    observe();
    if (age_rules) begin
      judge_edge();
    end
    drive();
    for (int e = 0; e < 8; e++) begin
      plan_valid[e] = 1'b0;
    end
    plan_write = 1'b0;
    plan_write_fresh = 1'b0;
    if (step > STEP_LIMIT) begin
      fail("watchdog: step limit reached");
      finish_bench();
    end
  end

  // Wait until the step above has taken the plan
  task automatic advance();
    @(negedge clk);
    #1;
  endtask

  // Count the halves still waiting
  function automatic integer waiting();
    integer total;
    total = 0;
    for (int e = 0; e < 8; e++) begin
      for (int t = 0; t < 16; t++) begin
        total = total + (pending[e][t] ? 1 : 0);
      end
    end
    return total;
  endfunction

  // Let every waiting half return, then check that all credits are back
  task automatic settle(input string phase);
    integer limit;
    limit = step + WAIT_LIMIT + 100;
    while (waiting() != 0 && step < limit) begin
      advance();
    end
    for (int i = 0; i < 8; i++) begin
      advance();
    end
    if (waiting() != 0) begin
      fail($sformatf("%s: %0d halves never returned", phase, waiting()));
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (credits[bank] != capacity[bank]) begin
        fail($sformatf("%s: bank %0d holds %0d of %0d credits after draining", phase, bank, credits[bank], capacity[bank]));
      end
    end
  endtask

  task automatic drain(input string phase);
    settle(phase);
    $display("step %0d: %s drained, %0d halves here, %0d late, replay statistic %0d", step, phase, halves_here, halves_late, stat_total);
  endtask

  // Clear the bench state that a reset of the slice clears
  task automatic forget_slice_state();
    for (int e = 0; e < 8; e++) begin
      for (int t = 0; t < 16; t++) begin
        if (pending[e][t]) begin
          readers[pending_word[e][t]] = readers[pending_word[e][t]] - 1;
        end
        pending[e][t] = 1'b0;
        pending_free[e][t] = 1'b0;
        tag_busy[e][t] = 1'b0;
      end
    end
    for (int r = record_oldest; r < record_total; r++) begin
      if (record_state[r % RECORDS] == 2 && step - record_edge[r % RECORDS] >= AGED_AFTER && holds_after(r % RECORDS, step - 3)) begin
        situation_seen[7] = situation_seen[7] + 1;
      end
      if (record_state[r % RECORDS] != 1) begin
        record_state[r % RECORDS] = 3;
      end
    end
    for (int i = 0; i < 32; i++) begin
      picked_record[i] = -1;
    end
    for (int bank = 0; bank < 4; bank++) begin
      credits[bank] = 0;
      capacity[bank] = 0;
      for (int d = 0; d < 4; d++) begin
        credit_line[bank][d] = 0;
      end
    end
    issued_since_reset = 1'b0;
    credit_check_from = step + RESET_STEPS + 8;
  endtask

  // Hold the slice in reset, then check its credits after release
  task automatic reset_slice();
    rst_n = 1'b0;
    forget_slice_state();
    for (int i = 0; i < RESET_STEPS; i++) begin
      advance();
    end
    rst_n = 1'b1;
    for (int i = 0; i < 4; i++) begin
      advance();
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (capacity[bank] < 2 || capacity[bank] > 8 || capacity[bank] != capacity[0]) begin
        fail($sformatf("bank %0d returned %0d credits after reset", bank, capacity[bank]));
      end
    end
    $display("step %0d: reset released, %0d credits per bank", step, capacity[0]);
  endtask

  // Write every slot once so that the reference holds the whole slice
  task automatic fill_buffer();
    for (int slot = 0; slot < 1024; slot++) begin
      plan_write = 1'b1;
      plan_write_odd = slot[0];
      plan_write_row = slot[9:1];
      advance();
    end
    $display("step %0d: buffer filled", step);
  endtask

  // Build a load address whose half in this slice lies in the given bank and row
  function automatic logic [15:0] address_in(input logic [1:0] bank, input logic [8:0] row, input logic [2:0] byte_offset);
    return {row, bank, slice_id, byte_offset};
  endfunction

  // Directed: eight engines on one word in one step, then in consecutive steps
  task automatic test_coalescing();
    logic [8:0] row;
    $display("step %0d: coalescing across engines", step);
    row = 9'd77;
    for (int e = 0; e < 8; e++) begin
      plan_valid[e] = 1'b1;
      plan_address[e] = address_in(2'd1, row, e[2:0]);
      plan_size[e] = e[1:0] % 3;
    end
    advance();
    for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
      for (int e = 0; e < 8; e++) begin
        plan_valid[e] = 1'b1;
        plan_address[e] = address_in(2'd2, row + repeat_index[8:0], 3'd7 - e[2:0]);
        plan_size[e] = 2'd2;
      end
      advance();
    end

    // Mix upper halves from the word below with lower halves of the word itself
    for (int e = 0; e < 8; e++) begin
      plan_valid[e] = 1'b1;
      if (e % 2 == 0) begin
        plan_address[e] = address_in(2'd3, 9'd200, 3'd0) - 16'd2;
        plan_size[e] = 2'd2;
      end
      else begin
        plan_address[e] = address_in(2'd3, 9'd200, e[2:0]);
        plan_size[e] = 2'd0;
      end
    end
    advance();
    drain("coalescing");
  endtask

  // Directed: queued loads of one engine to one word, lost to writes, return oldest first
  task automatic test_two_queued();
    logic [8:0] row;
    logic [3:0] tags [0:3];
    integer     issued;
    $display("step %0d: two queued loads of one engine to one word", step);
    row = 9'd300;
    issued = 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      plan_valid[0] = 1'b1;
      plan_address[0] = address_in(2'd0, row, 3'd1);
      plan_size[0] = 2'd1;
      plan_valid[3] = (attempt == 1);
      plan_address[3] = address_in(2'd0, row, 3'd4);
      plan_size[3] = 2'd2;
      plan_write = 1'b1;
      plan_write_odd = 1'b0;
      plan_write_row = 9'd5;
      advance();
      if (plan_issued[0]) begin
        tags[issued] = issued_tag[0];
        issued = issued + 1;
      end
    end
    for (int wait_step = 0; wait_step < 3; wait_step++) begin
      plan_write = 1'b1;
      plan_write_odd = 1'b0;
      plan_write_row = 9'd6;
      advance();
    end
    drain("two queued loads");
    if (issued < 2) begin
      fail("two queued loads: fewer than two loads issued");
    end
    for (int i = 1; i < issued; i++) begin
      if (returned_step[0][tags[i]] <= returned_step[0][tags[i - 1]]) begin
        fail($sformatf("two queued loads: tag %0d returned before the older tag %0d", tags[i], tags[i - 1]));
      end
    end
  endtask

  // Wait, writing the bank pair, until the next step's loads meet the turn of engines 0 and 4 in a bank
  task automatic wait_for_turn(input logic [1:0] bank, input logic odd);
    while (((cycle_count + 2) % 8) / 2 != bank) begin
      plan_write = 1'b1;
      plan_write_odd = odd;
      plan_write_row = 9'd7;
      advance();
    end
  endtask

  // Directed: queued loads to one word in two entries are served by one read, with a new load too
  task automatic test_queue_coalescing();
    logic [3:0] tag_old;
    logic [3:0] tag_young;
    logic [3:0] tag_new;
    $display("step %0d: queued loads to one word served together", step);

    // Queue engines 0 and 4 on one word of bank 2, then serve the queue alone in their turn
    plan_valid[0] = 1'b1;
    plan_address[0] = address_in(2'd2, 9'd123, 3'd0);
    plan_size[0] = 2'd2;
    plan_write = 1'b1;
    plan_write_odd = 1'b1;
    plan_write_row = 9'd7;
    advance();
    tag_old = issued_tag[0];
    plan_valid[4] = 1'b1;
    plan_address[4] = address_in(2'd2, 9'd123, 3'd3);
    plan_size[4] = 2'd1;
    plan_write = 1'b1;
    plan_write_odd = 1'b1;
    plan_write_row = 9'd7;
    advance();
    tag_young = issued_tag[4];
    plan_write = 1'b1;
    plan_write_odd = 1'b1;
    plan_write_row = 9'd7;
    advance();
    wait_for_turn(2'd2, 1'b1);
    advance();
    drain("queued loads to one word");
    if (returned_step[0][tag_old] != returned_step[4][tag_young]) begin
      fail("queued loads to one word were served by different reads");
    end

    // Queue engine 4 on a word of bank 1, then send a new load of engine 1 to it in engine 4's turn
    plan_valid[4] = 1'b1;
    plan_address[4] = address_in(2'd1, 9'd321, 3'd6);
    plan_size[4] = 2'd0;
    plan_write = 1'b1;
    plan_write_odd = 1'b0;
    plan_write_row = 9'd7;
    advance();
    tag_young = issued_tag[4];
    plan_write = 1'b1;
    plan_write_odd = 1'b0;
    plan_write_row = 9'd7;
    advance();
    wait_for_turn(2'd1, 1'b0);
    plan_valid[1] = 1'b1;
    plan_address[1] = address_in(2'd1, 9'd321, 3'd2);
    plan_size[1] = 2'd2;
    advance();
    tag_new = issued_tag[1];
    drain("queued load with a new load");
    if (returned_step[1][tag_new] != returned_step[4][tag_young]) begin
      fail("queued load was not served with the new load to its word");
    end
  endtask

  // Send one load beside a write to its bank pair, so that it enters the queue
  task automatic queue_load(input integer engine, input logic [1:0] bank, input logic [8:0] row,
                            input logic [2:0] byte_offset, input logic [1:0] size, output logic [3:0] tag);
    plan_valid[engine] = 1'b1;
    plan_address[engine] = address_in(bank, row, byte_offset);
    plan_size[engine] = size;
    plan_write = 1'b1;
    plan_write_odd = bank[1];
    plan_write_row = 9'd7;
    advance();
    if (!plan_issued[engine]) begin
      fail($sformatf("bench error: engine %0d load to bank %0d row %0d was not issued", engine, bank, row));
    end
    tag = issued_tag[engine];
  endtask

  // Write the bank pair, which holds the queue, until the next step arbitrates in the engine's turn,
  // and optionally until the bank has a credit for a new group
  task automatic hold_until_turn(input integer engine, input logic [1:0] bank, input logic need_credit = 1'b0);
    integer turn;
    turn = (((cycle_count + 2) % 8) / 2 + engine) % 4;
    while (turn != bank || (need_credit && credits[bank] == 0)) begin
      plan_write = 1'b1;
      plan_write_odd = bank[1];
      plan_write_row = 9'd7;
      advance();
      turn = (((cycle_count + 2) % 8) / 2 + engine) % 4;
    end
  endtask

  // Send a new load that wins the bank, and give the step at which it must return
  task automatic new_load(input integer engine, input logic [1:0] bank, input logic [8:0] row,
                          input logic [2:0] byte_offset, output integer due);
    plan_valid[engine] = 1'b1;
    plan_address[engine] = address_in(bank, row, byte_offset);
    plan_size[engine] = byte_offset[1:0] % 3;
    advance();
    if (!plan_issued[engine]) begin
      fail($sformatf("bench error: new load of engine %0d to bank %0d was not issued", engine, bank));
    end
    due = pending_step[engine][issued_tag[engine]] + LATENCY;
  endtask

  // At the ECO level an aged entry in the slice can hold the new load, which the pick model judges
  task automatic expect_at(input string what, input integer engine, input logic [3:0] tag, input integer due);
    if (age_rules && aged_edge[due - 3]) begin
      expectations_left = expectations_left + 1;
      return;
    end
    if (returned_step[engine][tag] != due) begin
      fail($sformatf("%s: engine %0d tag %0d returned at step %0d, expected with the new load at step %0d",
                     what, engine, tag, returned_step[engine][tag], due));
    end
  endtask

  // Directed: five queued words of two engines that share a turn, each served with a new load of another engine
  task automatic five_words_round(input integer queued, input integer newcomer, input logic [1:0] bank, input logic [8:0] row);
    logic [3:0] tag_old [0:4];
    integer     due [0:4];
    integer     owner [0:4];
    for (int g = 0; g < 5; g++) begin
      owner[g] = (g % 2 == 0) ? queued : (queued + 4) % 8;
      queue_load(owner[g], bank, row + g[8:0], g[2:0], 2'd0, tag_old[g]);
    end
    for (int g = 0; g < 5; g++) begin
      hold_until_turn(queued, bank, 1'b1);
      new_load(newcomer, bank, row + g[8:0], 3'd7 - g[2:0], due[g]);
    end
    settle("five words round");
    for (int g = 0; g < 5; g++) begin
      expect_at($sformatf("bank %0d new load on queued word %0d", bank, g), owner[g], tag_old[g], due[g]);
    end
  endtask

  // Queue a few loads of random engines on other rows and let their turns serve them, which changes the
  // order in which the bank hands out its queue entries
  task automatic stir_entries(input logic [1:0] bank, input logic [8:0] row);
    logic [3:0] tag;
    integer     count;
    count = 1 + below(6);
    for (int g = 0; g < count; g++) begin
      queue_load(below(8), bank, row + g[8:0], 3'd0, 2'd0, tag);
    end
    settle("stirred entries");
  endtask

  // Directed: queued loads of two engines that share a turn, stacked on one word, either five in turn or
  // in random order behind fillers of other engines. A new load serves the oldest of each engine, and each
  // queue read after it serves the next oldest of each engine. With no new engine (-1), six random loads
  // fill every entry and queue reads serve them all.
  task automatic stacked_word_round(input integer queued, input integer newcomer, input logic [1:0] bank, input logic [8:0] row,
                                    input logic shuffle);
    logic [3:0] tag_stack [0:5];
    integer     owner [0:5];
    integer     order [0:5];
    integer     read_due [1:6];
    integer     count [0:7];
    integer     stacked;
    integer     fillers;
    integer     reads;
    integer     filler_engine;
    logic [3:0] tag;

    if (shuffle) begin
      stir_entries(bank, row + 9'd8);
    end
    if (newcomer < 0) begin
      stacked = 6;
      fillers = 0;
    end
    else begin
      stacked = shuffle ? 2 + below(4) : 5;
      fillers = shuffle ? below(6 - stacked) : 0;
    end
    for (int e = 0; e < 8; e++) begin
      count[e] = 0;
    end
    reads = 0;
    for (int g = 0; g < stacked; g++) begin
      if (shuffle) begin
        owner[g] = below(2) == 0 ? queued : (queued + 4) % 8;
      end
      else begin
        owner[g] = (g % 2 == 0) ? queued : (queued + 4) % 8;
      end
      count[owner[g]] = count[owner[g]] + 1;
      order[g] = count[owner[g]];
      if (order[g] > reads) begin
        reads = order[g];
      end
    end

    // Fillers come from engines outside the turn, before or between the stacked loads
    filler_engine = queued;
    for (int g = 0; g < stacked; g++) begin
      while (fillers > 0 && below(2) == 0) begin
        filler_engine = (filler_engine + 1) % 8;
        if (filler_engine % 4 == queued % 4) begin
          filler_engine = (filler_engine + 1) % 8;
        end
        queue_load(filler_engine, bank, row + 9'd1 + fillers[8:0], 3'd2, 2'd0, tag);
        fillers = fillers - 1;
      end
      queue_load(owner[g], bank, row, g[2:0] % 5, g[1:0] % 3, tag_stack[g]);
    end

    if (newcomer >= 0) begin
      hold_until_turn(queued, bank, 1'b1);
      new_load(newcomer, bank, row, 3'd0, read_due[1]);
    end
    else begin
      hold_until_turn(queued, bank);
      advance();
      read_due[1] = step + LATENCY;
    end
    for (int r = 2; r <= reads; r++) begin
      hold_until_turn(queued, bank);
      advance();
      read_due[r] = step + LATENCY;
    end
    settle("stacked word round");
    for (int g = 0; g < stacked; g++) begin
      expect_at($sformatf("bank %0d stacked load %0d of %0d, read %0d", bank, g, stacked, order[g]), owner[g], tag_stack[g], read_due[order[g]]);
    end
  endtask

  // Run both rounds in every bank, for every new engine and every pair of queued engines that share a turn
  task automatic test_queue_words();
    integer round;
    $display("step %0d: queued loads matched by new and queued reads in every bank", step);
    round = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int newcomer = 0; newcomer < 8; newcomer++) begin
        for (int queued = 0; queued < 8; queued++) begin
          if (queued % 4 != newcomer % 4) begin
            five_words_round(queued, newcomer, bank[1:0], 9'd40 + round[8:0]);
            stacked_word_round(queued, newcomer, bank[1:0], 9'd300 + round[8:0] % 200, 1'b0);
            stacked_word_round(queued, newcomer, bank[1:0], 9'd300 + round[8:0] % 200, 1'b1);
            round = round + 1;
          end
        end
      end
      for (int queued = 0; queued < 8; queued++) begin
        for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
          stacked_word_round(queued, -1, bank[1:0], 9'd300 + round[8:0] % 200, 1'b1);
          round = round + 1;
        end
      end
      $display("step %0d: bank %0d done after %0d rounds", step, bank, round);
    end
    drain("queued word rounds");
  endtask

  // Directed: queue loads of every engine in one bank, then let the turns drain them
  task automatic test_turns();
    $display("step %0d: replay turns of every engine", step);
    for (int round = 0; round < 3; round++) begin
      for (int e = 0; e < 8; e++) begin
        plan_valid[e] = 1'b1;
        plan_address[e] = address_in(2'd2, 9'd40 + e[8:0] % 3, e[2:0]);
        plan_size[e] = 2'd0;
      end
      plan_write = 1'b1;
      plan_write_odd = 1'b1;
      plan_write_row = 9'd100 + round[8:0];
      advance();
    end
    drain("replay turns");
  endtask

  // Random loads, with hot words, hot banks and an optional ingress stream
  task automatic random_traffic(input string phase, input integer steps, input integer load_percent,
                                input integer hot_percent, input logic ingress, input integer fresh_percent);
    logic [15:0] hot [0:5];
    logic [1:0]  hot_bank;
    integer      slot;
    $display("step %0d: %s for %0d steps", step, phase, steps);
    hot_bank = draw();
    for (int h = 0; h < 6; h++) begin
      hot[h] = address_in((h < 4) ? hot_bank : draw(), draw(), 3'd0);
    end
    slot = below(1024);
    for (int i = 0; i < steps; i++) begin
      for (int e = 0; e < 8; e++) begin
        if (below(100) < load_percent) begin
          plan_valid[e] = 1'b1;
          if (below(100) < hot_percent) begin
            plan_address[e] = hot[below(6)] + below(8);
          end
          else if (below(2) == 0) begin
            plan_address[e] = address_in(draw(), draw(), draw());
          end
          else begin
            plan_address[e] = draw();
          end
          plan_size[e] = below(3);
        end
      end
      if (ingress) begin
        plan_write = 1'b1;
        plan_write_odd = slot[0];
        plan_write_row = slot[9:1];
        plan_write_fresh = below(100) < fresh_percent;
        slot = (slot + 1) % 1024;
      end
      else if (below(100) < fresh_percent) begin
        slot = below(1024);
        plan_write = 1'b1;
        plan_write_odd = slot[0];
        plan_write_row = slot[9:1];
        plan_write_fresh = 1'b1;
      end
      advance();
    end
    drain(phase);
  endtask

  // Check that the replay statistic counts every half that waited
  task automatic check_statistic(input string phase);
    if (stat_total != halves_late) begin
      fail($sformatf("%s: replay statistic %0d, late halves %0d", phase, stat_total, halves_late));
    end
  endtask

  // Report a breach of the pick rules, printing only the first few so that the bound breaches show
  task automatic rule_fail(input string message);
    rule_errors = rule_errors + 1;
    if (rule_errors <= 5) begin
      fail(message);
    end
  endtask

  // Tell whether a group still holds a load after the arbitration at an edge
  function automatic logic holds_after(input integer index, input integer edge_number);
    logic found;
    found = 1'b0;
    for (int e = 0; e < 8; e++) begin
      if (record_engines[index][e] && (record_served[index][e] < 0 || record_served[index][e] > edge_number)) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // Hold a queued half to the wait bound of its case, given the edge that served it or the
  // present edge for a half never served
  task automatic check_bound(input integer record, input integer engine, input integer served_edge, input logic served);
    integer index;
    integer entered;
    integer rsp_wait;
    integer bound;
    integer older;
    integer tied;
    logic   alone;
    integer other;
    string  amount;
    string  limit;
    index = record % RECORDS;
    entered = record_edge[index];
    rsp_wait = served_edge + 2 - entered;
    if (rsp_wait > longest_wait) begin
      longest_wait = rsp_wait;
    end

    // Report the holds of the case as they come back
    for (int h = 0; h < hold_count; h++) begin
      if (served && hold_issued[h] && hold_engine[h] == engine && hold_step[h] + 1 == entered) begin
        $display("step %0d: hold %0d of engine %0d in bank %0d on rsp_* %0d edges after entering its queue", step, h, engine,
                 hold_bank[h], rsp_wait);
      end
    end
    if (rsp_wait <= ALONE_BOUND) begin
      return;
    end

    // Leave out a wait in which one bank pair was written at two consecutive edges, which the top
    // never does and the bound does not cover; only the slice's own random and queue tests do it
    for (int edge_index = (entered + 1 > step - 250) ? entered + 1 : step - 250; edge_index <= served_edge; edge_index++) begin
      if (write_history[(edge_index - 1) % 256] >= 0 && write_history[(edge_index - 1) % 256] == write_history[(edge_index - 2) % 256]) begin
        bound_exempt = bound_exempt + 1;
        return;
      end
    end

    // Find the case: alone when no other entry from E + 1 or earlier is queued after E + 15
    alone = 1'b1;
    older = 0;
    tied = 0;
    for (int r = record_oldest; r < record_total; r++) begin
      other = r % RECORDS;
      if (r != record && record_state[other] == 2) begin
        if (record_edge[other] <= entered + 1 && holds_after(other, entered + 15)) begin
          alone = 1'b0;
        end
        if (record_bank[other] == record_bank[index] && record_edge[other] <= entered && holds_after(other, entered - 1)) begin
          older = older + 1;
          if (record_edge[other] == entered) begin
            tied = tied + 1;
          end
        end
      end
    end
    if (alone) begin
      bound = ALONE_BOUND;
    end
    else begin
      bound = QUEUE_BOUND + PICK_PERIOD * older;
      if (bound > QUEUE_LIMIT + PICK_PERIOD * capacity[record_bank[index]]) begin
        bound = QUEUE_LIMIT + PICK_PERIOD * capacity[record_bank[index]];
      end
    end
    if (!alone && tied > 0 && rsp_wait > QUEUE_BOUND + PICK_PERIOD * (older - tied) && rsp_wait <= bound) begin
      situation_seen[11] = situation_seen[11] + 1;
      $display("step %0d: entry of engine %0d, bank %0d on rsp_* %0d edges after entering its queue, within the bound only with its %0d tied entries",
               step, engine, record_bank[index], rsp_wait, tied);
    end
    if (rsp_wait > bound) begin
      amount = served ? $sformatf("%0d", rsp_wait) : $sformatf("at least %0d", rsp_wait);
      limit = alone ? $sformatf("%0d", bound) : $sformatf("%0d with %0d older entries", bound, older);
      bound_breaks = bound_breaks + 1;
      fail($sformatf("starvation: entry of engine %0d, bank %0d waited %s cycles from its queue to rsp_*, bound %s",
                     engine, record_bank[index], amount, limit));
    end
  endtask

  // Judge the arbitration at edge A = step - 3, whose outcome is now seen on rsp_*, against the
  // pick of the ECO level: the pick for A is made from the queues after A - 2
  task automatic judge_edge();
    integer     edge_now;
    integer     counter;
    integer     written;
    integer     index;
    integer     served_count;
    integer     total;
    integer     candidate [0:3][0:7];
    integer     candidate_count [0:3];
    integer     candidate_edge [0:3];
    integer     picked_bank;
    integer     picked;
    logic       picked_loaded;
    logic       all_served;
    logic       loaded;
    logic [7:0] picked_engines;
    logic       held [0:3];
    logic       read_known [0:3];
    logic [12:0] read_word [0:3];
    logic       read_served;
    integer     bank;
    logic [1:0] turn;
    string      outcome;
    integer     expected_credit [0:3];
    logic       pick_emptied [0:3];
    integer     previous_pick;

    edge_now = step - 3;
    if (edge_now < 2) begin
      return;
    end
    counter = count_history[edge_now % 16];
    written = write_history[(edge_now - 1) % 256];

    // Let go of old groups that are done
    while (record_oldest < record_total && record_state[record_oldest % RECORDS] != 0 &&
           record_edge[record_oldest % RECORDS] < edge_now - RECORD_KEEP &&
           !(record_state[record_oldest % RECORDS] == 2 && holds_after(record_oldest % RECORDS, edge_now - RECORD_KEEP))) begin
      record_oldest = record_oldest + 1;
    end

    // Sort the groups that arrived at A into winners and queue entries
    for (int r = record_oldest; r < record_total; r++) begin
      index = r % RECORDS;
      if (record_state[index] == 0 && record_edge[index] == edge_now) begin
        served_count = 0;
        total = 0;
        for (int e = 0; e < 8; e++) begin
          if (record_engines[index][e]) begin
            total = total + 1;
            if (record_served[index][e] == edge_now) begin
              served_count = served_count + 1;
            end
          end
        end
        record_state[index] = (served_count == total) ? 1 : 2;
        if (served_count != 0 && served_count != total) begin
          rule_fail($sformatf("bank %0d split a new group at edge %0d", record_bank[index], edge_now));
        end
      end
    end

    // Check the credits returned from A: one for each group served on arrival at A, and one for
    // each entry emptied at A - 1, the picked entry too
    if (edge_now >= credit_check_from) begin
      previous_pick = picked_record[(edge_now - 1) % 32];
      for (int b = 0; b < 4; b++) begin
        expected_credit[b] = 0;
        pick_emptied[b] = 1'b0;
      end
      for (int r = record_oldest; r < record_total; r++) begin
        index = r % RECORDS;
        if (record_edge[index] == edge_now && record_state[index] == 1) begin
          expected_credit[record_bank[index]] = expected_credit[record_bank[index]] + 1;
        end
        else if (record_state[index] == 2 && holds_after(index, edge_now - 2) && !holds_after(index, edge_now - 1)) begin
          expected_credit[record_bank[index]] = expected_credit[record_bank[index]] + 1;
          if (r == previous_pick) begin
            pick_emptied[record_bank[index]] = 1'b1;
          end
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (credit_history[(edge_now + 1) % 16][4*b +: 4] != expected_credit[b]) begin
          rule_fail($sformatf("bank %0d returned %0d credits from edge %0d, expected %0d", b,
                              credit_history[(edge_now + 1) % 16][4*b +: 4], edge_now, expected_credit[b]));
        end
        else if (pick_emptied[b]) begin
          situation_seen[12] = situation_seen[12] + 1;
        end
      end
    end

    // Find each bank's oldest aged entry after A - 2, leaving out the pick for A - 1
    for (int b = 0; b < 4; b++) begin
      candidate_count[b] = 0;
      candidate_edge[b] = edge_now;
    end
    for (int r = record_oldest; r < record_total; r++) begin
      index = r % RECORDS;
      if (record_state[index] == 2 && edge_now - record_edge[index] >= AGED_AFTER && r != picked_record[(edge_now - 1) % 32] &&
          holds_after(index, edge_now - 2)) begin
        bank = record_bank[index];
        if (record_edge[index] < candidate_edge[bank]) begin
          candidate_edge[bank] = record_edge[index];
          candidate_count[bank] = 0;
        end
        if (record_edge[index] == candidate_edge[bank] && candidate_count[bank] < 8) begin
          candidate[bank][candidate_count[bank]] = r;
          candidate_count[bank] = candidate_count[bank] + 1;
        end
      end
    end

    // Pass over the written bank pair and take the first bank in the turn counter's order
    picked_bank = -1;
    for (int d = 0; d < 4; d++) begin
      bank = (counter / 2 + d) % 4;
      if (picked_bank < 0 && candidate_count[bank] > 0 && !(written >= 0 && bank / 2 == written)) begin
        picked_bank = bank;
      end
    end
    total = 0;
    for (int b = 0; b < 4; b++) begin
      if (candidate_count[b] > 0) begin
        total = total + candidate_count[b];
        if (written >= 0 && b / 2 == written) begin
          situation_seen[1] = situation_seen[1] + 1;
        end
      end
    end
    if (total > 1) begin
      situation_seen[2] = situation_seen[2] + 1;
    end

    // Match the pick with a candidate whose remaining loads were all served at A, which the
    // bench must do when entries of equal age leave the order free
    picked = -1;
    picked_loaded = 1'b0;
    if (picked_bank >= 0) begin
      for (int i = 0; i < candidate_count[picked_bank]; i++) begin
        index = candidate[picked_bank][i] % RECORDS;
        all_served = 1'b1;
        loaded = 1'b0;
        for (int e = 0; e < 8; e++) begin
          if (record_engines[index][e] && (record_served[index][e] < 0 || record_served[index][e] >= edge_now)) begin
            loaded = 1'b1;
            if (record_served[index][e] != edge_now) begin
              all_served = 1'b0;
            end
          end
        end
        if (all_served && (picked < 0 || (loaded && !picked_loaded))) begin
          picked = candidate[picked_bank][i];
          picked_loaded = loaded;
        end
      end
      if (picked < 0) begin
        picked = candidate[picked_bank][0];
        rule_fail($sformatf("aged entry of bank %0d from edge %0d was picked for edge %0d but its loads were not served",
                            picked_bank, record_edge[picked % RECORDS], edge_now));
      end
    end
    picked_record[edge_now % 32] = picked;
    for (int b = 0; b < 4; b++) begin
      if (candidate_count[b] > 0) begin
        aged_edge[edge_now] = 1'b1;
      end
    end

    // Take the picked entry's engines after A - 2 and find the banks that hold their new groups
    picked_engines = 8'd0;
    if (picked >= 0) begin
      index = picked % RECORDS;
      for (int e = 0; e < 8; e++) begin
        if (record_engines[index][e] && (record_served[index][e] < 0 || record_served[index][e] >= edge_now - 1)) begin
          picked_engines[e] = 1'b1;
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      held[b] = b == picked_bank || candidate_count[b] > 0;
    end
    for (int r = record_oldest; r < record_total; r++) begin
      index = r % RECORDS;
      if (record_edge[index] == edge_now && record_state[index] != 3 && (record_engines[index] & picked_engines) != 8'd0) begin
        if (!held[record_bank[index]]) begin
          situation_seen[6] = situation_seen[6] + 1;
        end
        held[record_bank[index]] = 1'b1;
      end
    end

    // Find the word that each held bank reads: the picked entry's, or that of the queued loads
    // that rule 3 serves in a held bank that no beat writes
    for (int b = 0; b < 4; b++) begin
      read_known[b] = 1'b0;
      read_word[b] = 13'd0;
    end
    if (picked >= 0 && (picked_loaded || candidate_count[picked_bank] == 1)) begin
      read_known[picked_bank] = 1'b1;
      read_word[picked_bank] = record_word[picked % RECORDS];
    end
    for (int r = record_oldest; r < record_total; r++) begin
      index = r % RECORDS;
      bank = record_bank[index];
      if (record_state[index] == 2 && record_edge[index] < edge_now && held[bank] && (bank != picked_bank || !read_known[bank])) begin
        for (int e = 0; e < 8; e++) begin
          if (record_engines[index][e] && record_served[index][e] == edge_now) begin
            read_known[bank] = 1'b1;
            read_word[bank] = record_word[index];
          end
        end
      end
    end

    // Note a pick that serves loads, and new or queued groups on its word
    if (picked >= 0 && picked_loaded) begin
      situation_seen[0] = situation_seen[0] + 1;
      for (int r = record_oldest; r < record_total; r++) begin
        index = r % RECORDS;
        if (r != picked && record_bank[index] == picked_bank && record_word[index] == record_word[picked % RECORDS]) begin
          if (record_edge[index] == edge_now && record_state[index] != 3) begin
            situation_seen[3] = situation_seen[3] + 1;
          end
          else if (record_state[index] == 2 && record_edge[index] < edge_now && holds_after(index, edge_now - 1)) begin
            situation_seen[4] = situation_seen[4] + 1;
          end
        end
      end
    end

    // Check the new groups of A and every queued load that A served
    for (int r = record_oldest; r < record_total; r++) begin
      index = r % RECORDS;
      bank = record_bank[index];
      if (record_edge[index] == edge_now && record_state[index] != 3) begin
        read_served = held[bank] && read_known[bank] && record_word[index] == read_word[bank] &&
                      (record_engines[index] & picked_engines) == 8'd0 && !(written >= 0 && bank / 2 == written);
        if (held[bank] && record_state[index] == 1 && !read_served) begin
          rule_fail($sformatf("bank %0d served a new group at edge %0d although it held its new groups", bank, edge_now));
        end
        else if (held[bank] && record_state[index] == 2 && read_served) begin
          rule_fail($sformatf("bank %0d queued a new group at edge %0d on the word that it read", bank, edge_now));
        end
        else if (held[bank] && record_state[index] == 1) begin
          situation_seen[bank == picked_bank ? 8 : 9] = situation_seen[bank == picked_bank ? 8 : 9] + 1;
        end
        else if (!held[bank] && record_free[index] && (record_state[index] == 1) != record_predicted[index]) begin
          outcome = record_predicted[index] ? "lost" : "won";
          rule_fail($sformatf("bank %0d new group at edge %0d %s, unlike rules 1 and 2", bank, edge_now, outcome));
        end
      end
      else if (record_state[index] == 2) begin
        for (int e = 0; e < 8; e++) begin
          if (record_engines[index][e] && record_served[index][e] == edge_now) begin
            turn = counter[2:1] + e[1:0];
            if (r == picked && (turn != bank || owned_history[(edge_now - 1) % 16][e])) begin
              situation_seen[5] = situation_seen[5] + 1;
            end
            if (r != picked && bank == picked_bank && !(read_known[bank] && record_word[index] == read_word[bank] &&
                                                        turn == bank && !owned_history[(edge_now - 1) % 16][e])) begin
              rule_fail($sformatf("bank %0d served a queued load of engine %0d beside the picked entry at edge %0d", bank, e, edge_now));
            end
            else if (r != picked && bank == picked_bank && !picked_engines[e]) begin
              situation_seen[10] = situation_seen[10] + 1;
            end
            else if (r != picked && picked_engines[e]) begin
              rule_fail($sformatf("bank %0d served a queued load of engine %0d of the picked entry at edge %0d", bank, e, edge_now));
            end
            else if (r != picked && edge_now - record_edge[index] >= AGED_AFTER && (turn != bank || owned_history[(edge_now - 1) % 16][e])) begin
              rule_fail($sformatf("bank %0d served an aged load of engine %0d at edge %0d without the pick and outside its turn",
                                  bank, e, edge_now));
            end
            check_bound(r, e, edge_now, 1'b1);
          end
        end
      end
    end

    // Judge each probe load of the case at the edge at which it arbitrates
    for (int p = 0; p < probe_count; p++) begin
      if (probe_issued[p] && !probe_judged[p] && record_edge[pending_record[probe_engine[p]][probe_tag[p]] % RECORDS] == edge_now) begin
        index = pending_record[probe_engine[p]][probe_tag[p]] % RECORDS;
        probe_judged[p] = 1'b1;
        outcome = record_state[index] == 1 ? "served on arrival" : "queued";
        $display("step %0d: probe %0d of engine %0d in bank %0d %s at edge %0d, %s, picked bank %0d", step, p, probe_engine[p],
                 probe_bank[p], outcome, edge_now, held[probe_bank[p]] ? "bank held" : "bank not held", picked_bank);
        if (probe_outcome[p] == "held" && !(record_state[index] == 2 && held[probe_bank[p]])) begin
          fail($sformatf("probe %0d of engine %0d was not held at edge %0d", p, probe_engine[p], edge_now));
        end
        if (probe_outcome[p] == "arrival" && record_state[index] != 1) begin
          fail($sformatf("probe %0d of engine %0d was not served on arrival at edge %0d", p, probe_engine[p], edge_now));
        end
        if (probe_outcome[p] == "pick" && !(record_state[index] == 1 && picked_bank == probe_bank[p] && picked_loaded)) begin
          fail($sformatf("probe %0d of engine %0d was not served by the read of a picked entry at edge %0d", p, probe_engine[p],
                         edge_now));
        end
      end
    end
  endtask

  // Case file words of the current line, and which of them a directive took
  string       case_words [0:31];
  logic        case_taken [0:31];
  integer      case_word_count;
  integer      case_line;
  string       case_path;

  task automatic case_error(input string message);
    if (case_line > 0) begin
      fail($sformatf("case file %s line %0d: %s", case_path, case_line, message));
    end
    else begin
      fail($sformatf("case file %s: %s", case_path, message));
    end
    finish_bench();
  endtask

  // Split a line into words, dropping a comment after #
  task automatic split_line(input string line);
    string current;
    byte   character;
    case_word_count = 0;
    current = "";
    for (int i = 0; i < line.len(); i++) begin
      character = line.getc(i);
      if (character == "#") begin
        break;
      end
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (current.len() > 0 && case_word_count < 32) begin
          case_words[case_word_count] = current;
          case_taken[case_word_count] = 1'b0;
          case_word_count = case_word_count + 1;
        end
        current = "";
      end
      else begin
        current = {current, string'(character)};
      end
    end
    if (current.len() > 0 && case_word_count < 32) begin
      case_words[case_word_count] = current;
      case_taken[case_word_count] = 1'b0;
      case_word_count = case_word_count + 1;
    end
  endtask

  // Find the text of a key=value field, or the fallback when it is absent
  function automatic string field_text(input string key, input string fallback);
    string word;
    for (int w = 1; w < case_word_count; w++) begin
      word = case_words[w];
      if (word.len() > key.len() && word.substr(0, key.len() - 1) == key && word.getc(key.len()) == "=") begin
        case_taken[w] = 1'b1;
        return word.substr(key.len() + 1, word.len() - 1);
      end
    end
    return fallback;
  endfunction

  // Read a decimal field, which must be present when it has no fallback (-1)
  task automatic field_number(input string key, input integer fallback, output integer value);
    string text;
    text = field_text(key, "");
    if (text.len() == 0) begin
      if (fallback < 0) begin
        case_error($sformatf("%s needs %s=", case_words[0], key));
      end
      value = fallback;
      return;
    end
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) < "0" || text.getc(i) > "9") begin
        case_error($sformatf("%s=%s is not a number", key, text));
      end
    end
    value = text.atoi();
  endtask

  // Read an engine list such as 0,1,2,4
  task automatic field_engines(input string key, output logic [7:0] mask);
    string text;
    text = field_text(key, "");
    mask = 8'd0;
    if (text.len() == 0) begin
      case_error($sformatf("%s needs %s=", case_words[0], key));
    end
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) >= "0" && text.getc(i) <= "7") begin
        mask[text.getc(i) - "0"] = 1'b1;
      end
      else if (text.getc(i) != ",") begin
        case_error($sformatf("%s=%s is not a list of engines", key, text));
      end
    end
  endtask

  // Check that every field of the line was taken
  task automatic fields_done();
    for (int w = 1; w < case_word_count; w++) begin
      if (!case_taken[w]) begin
        case_error($sformatf("unknown field %s", case_words[w]));
      end
    end
  endtask

  // Read the case file named by +case
  task automatic read_case(output integer slice_number);
    integer     file;
    string      line;
    string      text;
    integer     value;
    slice_number = -1;
    case_title = "";
    case_cycles = -1;
    hold_count = 0;
    stream_count = 0;
    ingress_count = 0;
    reset_count = 0;
    probe_count = 0;
    case_line = 0;
    if (!$value$plusargs("case=%s", case_path)) begin
      fail("starvation needs +case=FILE");
      finish_bench();
    end
    file = $fopen(case_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read case file %s", case_path));
      finish_bench();
    end
    while ($fgets(line, file) > 0) begin
      case_line = case_line + 1;

      // Take the title from the first line
      if (case_line == 1) begin
        if (line.len() < 7 || line.substr(0, 5) != "title ") begin
          case_error("the first line must be the title");
        end
        case_title = line.substr(6, line.len() - 1);
        while (case_title.len() > 0 && (case_title.getc(case_title.len() - 1) == "\n" || case_title.getc(case_title.len() - 1) == "\r")) begin
          case_title = case_title.substr(0, case_title.len() - 2);
        end
        continue;
      end
      split_line(line);
      if (case_word_count == 0) begin
        continue;
      end

      if (case_words[0] == "slice") begin
        field_number("id", -1, slice_number);
      end
      else if (case_words[0] == "cycles") begin
        field_number("count", -1, case_cycles);
      end
      else if (case_words[0] == "hold") begin
        if (hold_count == 16) begin
          case_error("more than 16 holds");
        end
        field_number("engine", -1, hold_engine[hold_count]);
        field_number("bank", -1, hold_bank[hold_count]);
        field_number("row", -1, hold_row[hold_count]);
        field_number("byte", 0, hold_byte[hold_count]);
        field_number("size", 0, hold_size[hold_count]);
        field_number("at", -1, hold_at[hold_count]);
        if (hold_engine[hold_count] > 7 || hold_bank[hold_count] > 3 || hold_row[hold_count] > 511 ||
            hold_byte[hold_count] > 7 || hold_size[hold_count] > 2) begin
          case_error("hold out of range");
        end
        hold_issued[hold_count] = 1'b0;
        hold_count = hold_count + 1;
      end
      else if (case_words[0] == "probe") begin
        if (probe_count == 8) begin
          case_error("more than 8 probes");
        end
        field_number("engine", -1, probe_engine[probe_count]);
        field_number("bank", -1, probe_bank[probe_count]);
        field_number("row", -1, probe_row[probe_count]);
        field_number("byte", 0, probe_byte[probe_count]);
        field_number("size", 0, probe_size[probe_count]);
        field_number("at", -1, probe_at[probe_count]);
        probe_outcome[probe_count] = field_text("outcome", "");
        if (probe_engine[probe_count] > 7 || probe_bank[probe_count] > 3 || probe_row[probe_count] > 511 ||
            probe_byte[probe_count] > 7 || probe_size[probe_count] > 2) begin
          case_error("probe out of range");
        end
        if (probe_outcome[probe_count] != "held" && probe_outcome[probe_count] != "arrival" && probe_outcome[probe_count] != "pick") begin
          case_error($sformatf("outcome=%s is none of held, arrival and pick", probe_outcome[probe_count]));
        end
        probe_issued[probe_count] = 1'b0;
        probe_judged[probe_count] = 1'b0;
        probe_count = probe_count + 1;
      end
      else if (case_words[0] == "stream") begin
        if (stream_count == 8) begin
          case_error("more than 8 streams");
        end
        field_number("bank", -1, stream_bank[stream_count]);
        field_number("row", -1, stream_row[stream_count]);
        field_number("rows", 1, stream_rows[stream_count]);
        field_number("byte", 0, stream_byte[stream_count]);
        field_number("from", -1, stream_from[stream_count]);
        field_number("to", -1, stream_to[stream_count]);
        field_number("width", 1, stream_width[stream_count]);
        field_engines("engines", stream_engines[stream_count]);
        text = field_text("turn", "any");
        if (text == "any") begin
          stream_turn[stream_count] = -1;
        end
        else if (text.len() == 1 && text.getc(0) >= "0" && text.getc(0) <= "7") begin
          stream_turn[stream_count] = text.atoi();
        end
        else begin
          case_error($sformatf("turn=%s is neither an engine nor any", text));
        end
        text = field_text("cycles", "all");
        if (text != "all" && text != "free") begin
          case_error($sformatf("cycles=%s is neither all nor free", text));
        end
        stream_free[stream_count] = text == "free";
        if (stream_bank[stream_count] > 3 || stream_rows[stream_count] < 1 || stream_byte[stream_count] > 7 ||
            stream_width[stream_count] < 1 || stream_width[stream_count] > 8) begin
          case_error("stream out of range");
        end
        stream_pointer[stream_count] = 0;
        stream_index[stream_count] = 0;
        stream_count = stream_count + 1;
      end
      else if (case_words[0] == "ingress") begin
        if (ingress_count == 8) begin
          case_error("more than 8 ingress windows");
        end
        text = field_text("beats", "1");
        for (int i = 0; i < text.len(); i++) begin
          if (text.getc(i) != "0" && text.getc(i) != "1") begin
            case_error($sformatf("beats=%s is not a pattern of 0 and 1", text));
          end
        end
        ingress_beats[ingress_count] = text;
        text = field_text("first", "even");
        if (text != "even" && text != "odd") begin
          case_error($sformatf("first=%s is neither even nor odd", text));
        end
        ingress_odd_next = text == "odd";
        field_number("from", -1, ingress_from[ingress_count]);
        field_number("to", -1, ingress_to[ingress_count]);
        ingress_count = ingress_count + 1;
      end
      else if (case_words[0] == "expect") begin
        for (int i = 0; i < SITUATIONS; i++) begin
          field_number(situation_name[i], 0, value);
          if (value > situation_expected[i]) begin
            situation_expected[i] = value;
          end
        end
      end
      else if (case_words[0] == "reset") begin
        if (reset_count == 8) begin
          case_error("more than 8 resets");
        end
        field_number("at", -1, reset_at[reset_count]);
        reset_count = reset_count + 1;
      end
      else begin
        case_error($sformatf("unknown directive %s", case_words[0]));
      end
      fields_done();
    end
    $fclose(file);
    if (case_line == 0) begin
      case_error("empty file");
    end
    case_line = 0;
    if (slice_number < 0 || slice_number > 3 || case_cycles < 1 || hold_count == 0) begin
      case_error("a case needs a slice, a cycle count and at least one hold");
    end
  endtask

  // Plan one cycle of the case: beats first, then the holds and their beats, then the streams
  task automatic plan_case_cycle(input integer cycle);
    integer engine;
    integer bank;
    integer placed;
    integer tries;
    integer turn;

    // Write alternate bank pairs, one slot after the other as the ring does
    for (int i = 0; i < ingress_count; i++) begin
      if (cycle >= ingress_from[i] && cycle < ingress_to[i] &&
          ingress_beats[i].getc((cycle - ingress_from[i]) % ingress_beats[i].len()) == "1") begin
        plan_write = 1'b1;
        plan_write_row = 9'd7;
        plan_write_odd = ingress_odd_next;
      end
    end

    // Send each hold beside a beat on its bank pair, so that it loses and enters the queue
    for (int h = 0; h < hold_count; h++) begin
      if (hold_at[h] == cycle) begin
        engine = hold_engine[h];
        plan_valid[engine] = 1'b1;
        plan_address[engine] = address_in(hold_bank[h][1:0], hold_row[h][8:0], hold_byte[h][2:0]);
        plan_size[engine] = hold_size[h][1:0];
        plan_write = 1'b1;
        plan_write_odd = hold_bank[h][1];
        plan_write_row = 9'd7;
      end
    end

    // Send each probe alone, with no beat of its own
    for (int p = 0; p < probe_count; p++) begin
      if (probe_at[p] == cycle) begin
        engine = probe_engine[p];
        if (plan_valid[engine]) begin
          case_error($sformatf("probe %0d meets a hold of engine %0d in cycle %0d", p, engine, cycle));
        end
        plan_valid[engine] = 1'b1;
        plan_address[engine] = address_in(probe_bank[p][1:0], probe_row[p][8:0], probe_byte[p][2:0]);
        plan_size[engine] = probe_size[p][1:0];
      end
    end

    // Keep consecutive beats on alternate pairs as the ring does, which the wait bound assumes
    if (plan_write) begin
      if (last_beat_cycle >= 0 && last_beat_odd == plan_write_odd) begin
        case_error($sformatf("the beats of cycles %0d and %0d write one bank pair", last_beat_cycle, cycle));
      end
      last_beat_cycle = cycle;
      last_beat_odd = plan_write_odd;
      ingress_odd_next = !plan_write_odd;
    end

    for (int s = 0; s < stream_count; s++) begin
      bank = stream_bank[s];
      turn = (((cycle_count + 2) % 8) / 2 + stream_turn[s]) % 4;
      if (cycle >= stream_from[s] && cycle < stream_to[s] &&
          !(stream_free[s] && plan_write && plan_write_odd == bank[1]) &&
          !(stream_turn[s] >= 0 && turn != bank)) begin
        placed = 0;
        tries = 0;
        while (placed < stream_width[s] && tries < 8) begin
          engine = stream_pointer[s];
          stream_pointer[s] = (stream_pointer[s] + 1) % 8;
          tries = tries + 1;
          if (stream_engines[s][engine] && !plan_valid[engine]) begin
            plan_valid[engine] = 1'b1;
            plan_address[engine] = address_in(bank[1:0], stream_row[s][8:0] + stream_index[s][8:0] % stream_rows[s][8:0],
                                              stream_byte[s][2:0]);
            plan_size[engine] = 2'd0;
            stream_index[s] = stream_index[s] + 1;
            placed = placed + 1;
          end
        end
      end
    end
  endtask

  // Directed: run a starvation case and hold every queued half to the wait bound
  task automatic test_starvation();
    string text;
    $display("step %0d: starvation case %s: %s", step, case_path, case_title);
    last_beat_cycle = -2;
    last_beat_odd = 1'b0;
    for (int cycle = 0; cycle < case_cycles; cycle++) begin
      for (int r = 0; r < reset_count; r++) begin
        if (reset_at[r] == cycle) begin
          $display("step %0d: core reset at cycle %0d", step, cycle);
          reset_slice();
          halves_late = 0;
          stat_total = 0;
          last_beat_cycle = -2;
        end
      end
      plan_case_cycle(cycle);
      advance();

      // Note each hold that issued, which must lose to its beat
      for (int h = 0; h < hold_count; h++) begin
        if (hold_at[h] == cycle) begin
          if (!plan_issued[hold_engine[h]]) begin
            fail($sformatf("bench error: hold %0d of engine %0d found no credit or tag", h, hold_engine[h]));
          end
          else begin
            hold_issued[h] = 1'b1;
            hold_tag[h] = issued_tag[hold_engine[h]];
            hold_step[h] = step;
          end
        end
      end
      for (int p = 0; p < probe_count; p++) begin
        if (probe_at[p] == cycle) begin
          if (!plan_issued[probe_engine[p]]) begin
            fail($sformatf("bench error: probe %0d of engine %0d found no credit or tag", p, probe_engine[p]));
          end
          else begin
            probe_issued[p] = 1'b1;
            probe_tag[p] = issued_tag[probe_engine[p]];
            probe_step[p] = step;
          end
        end
      end
    end

    // Drain, and hold the halves that never came back to the bound too
    drain("starvation case");
    for (int e = 0; e < 8; e++) begin
      for (int t = 0; t < 16; t++) begin
        if (pending[e][t]) begin
          check_bound(pending_record[e][t], e, step - 3, 1'b0);
        end
      end
    end
    check_statistic("starvation");
    for (int p = 0; p < probe_count; p++) begin
      if (probe_issued[p] && !probe_judged[p]) begin
        fail($sformatf("probe %0d of engine %0d was never judged", p, probe_engine[p]));
      end
      else if (probe_issued[p]) begin
        $display("starvation: probe %0d of engine %0d on rsp_* %0d steps after it was driven, %0d when served on arrival", p,
                 probe_engine[p], returned_step[probe_engine[p]][probe_tag[p]] - probe_step[p], LATENCY);
      end
    end

    // Check that the case showed what it is for
    text = "starvation: seen";
    for (int i = 0; i < SITUATIONS; i++) begin
      text = {text, $sformatf(" %s=%0d", situation_name[i], situation_seen[i])};
    end
    $display("%s", text);
    for (int i = 0; i < SITUATIONS; i++) begin
      if (situation_seen[i] < situation_expected[i]) begin
        fail($sformatf("case %s showed %s %0d times, expected at least %0d", case_path, situation_name[i], situation_seen[i],
                       situation_expected[i]));
      end
    end
    $display("starvation: case %s done", case_path);
  endtask

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    half_period_ps = $rtoi(period_ns * 500.0);
    clk = 1'b0;
    forever begin
      #(half_period_ps) clk = ~clk;
    end
  end

  // Tests
  initial begin
    integer seed;
    integer slice_number;
    string  level_name;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("slice=%d", slice_number)) begin
      slice_number = seed % 4;
    end
    age_rules = test_name == "starvation" || $test$plusargs("level=eco");
    hold_count = 0;
    record_total = 0;
    record_oldest = 0;
    rule_errors = 0;
    longest_wait = 0;
    bound_breaks = 0;
    bound_exempt = 0;
    expectations_left = 0;
    for (int i = 0; i < 256; i++) begin
      write_history[i] = -1;
    end
    for (int i = 0; i < 32; i++) begin
      picked_record[i] = -1;
    end
    for (int i = 0; i <= STEP_LIMIT; i++) begin
      aged_edge[i] = 1'b0;
    end
    situation_name = '{"picks", "passed_over", "ties", "same_word", "queued_same_word", "outside_turn", "engine_held", "reset_aged",
                       "pick_new", "held_new", "pick_queued", "tie_wait", "pick_credit"};
    for (int i = 0; i < SITUATIONS; i++) begin
      situation_seen[i] = 0;
      situation_expected[i] = 0;
    end
    if (test_name == "starvation") begin
      read_case(slice_number);
      wait (!finished);
    end
    random_state = 64'h2545_F491_4F6C_DD1D ^ {32'd0, seed};
    for (int i = 0; i < 8; i++) begin
      void'(draw());
    end

    slice_id = slice_number[1:0];
    scan_en = 1'b0;
    scan_in = 4'd0;
    rst_n = 1'b0;
    req_valid = 8'd0;
    req_word = 104'd0;
    req_byte = 24'd0;
    req_size = 16'd0;
    req_tag = 32'd0;
    wr_valid = 2'b00;
    wr_odd = 1'b0;
    wr_row = 9'd0;
    wr_data = 128'd0;
    errors = 0;
    loads_issued = 0;
    halves_here = 0;
    halves_returned = 0;
    halves_late = 0;
    stat_total = 0;
    writes_fresh = 0;
    writes_total = 0;
    last_write_step = 0;
    rotate = 0;
    step = 0;
    cycle_count = 0;
    credit_delay = 2;
    for (int w = 0; w < 8192; w++) begin
      generation[w] = 8'd0;
      readers[w] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      count_history[i] = 0;
      owned_history[i] = 8'd0;
    end
    for (int e = 0; e < 8; e++) begin
      plan_valid[e] = 1'b0;
      plan_address[e] = 16'd0;
      plan_size[e] = 2'd0;
      plan_issued[e] = 1'b0;
    end
    plan_write = 1'b0;
    plan_write_odd = 1'b0;
    plan_write_row = 9'd0;
    plan_write_fresh = 1'b0;
    forget_slice_state();
    level_name = age_rules ? "ECO" : "frozen";
    $display("slice bench: test %s, seed %0d, slice %0d, period %0.3f ns, rules of the %s level", test_name, seed, slice_number,
             period_ns, level_name);

    reset_slice();
    fill_buffer();

    if (test_name == "directed" || test_name == "all") begin
      test_coalescing();
      test_two_queued();
      test_turns();
      test_queue_coalescing();
      check_statistic("directed");
    end
    if (test_name == "queue" || test_name == "all") begin
      test_queue_words();
      check_statistic("queue");
    end
    if (test_name == "ingress" || test_name == "all") begin
      random_traffic("ingress at full rate", 6000, 60, 40, 1'b1, 20);
      credit_delay = 0;
      random_traffic("ingress with fast credits", 4000, 90, 60, 1'b1, 10);
      credit_delay = 2;
      check_statistic("ingress");
    end
    if (test_name == "random" || test_name == "all") begin
      random_traffic("random loads", 6000, 50, 20, 1'b0, 5);
      random_traffic("hot bank", 4000, 100, 90, 1'b0, 2);
      credit_delay = 1;
      random_traffic("sparse loads", 3000, 10, 30, 1'b0, 10);
      credit_delay = 2;
      check_statistic("random");
    end
    if (test_name == "starvation") begin
      test_starvation();
    end
    if (test_name == "reset" || test_name == "all") begin
      $display("step %0d: reset in mid traffic", step);
      for (int i = 0; i < 200; i++) begin
        for (int e = 0; e < 8; e++) begin
          plan_valid[e] = 1'b1;
          plan_address[e] = address_in(draw(), draw() % 4, draw());
          plan_size[e] = below(3);
        end
        plan_write = 1'b1;
        plan_write_odd = i[0];
        plan_write_row = 9'd20;
        advance();
      end
      reset_slice();
      halves_late = 0;
      stat_total = 0;
      for (int e = 0; e < 8; e++) begin
        plan_valid[e] = 1'b1;
        plan_address[e] = address_in(2'd1, 9'd3, e[2:0]);
        plan_size[e] = 2'd0;
      end
      advance();
      drain("first loads after reset");
      random_traffic("loads after reset", 2000, 70, 50, 1'b1, 10);
      check_statistic("after reset");
    end

    finish_bench();
  end

endmodule
