// Front end unit testbench

`timescale 1ns/1ps

module gxb_frontend_tb;

  localparam integer QUEUE = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   eng_req_valid = 8'd0;
  logic [7:0]   eng_req_bind = 8'd0;
  logic [31:0]  eng_req_tag = 32'd0;
  logic [127:0] eng_req_offset = 128'd0;
  logic [15:0]  eng_req_size = 16'd0;
  wire  [7:0]   eng_req_credit;
  wire  [1:0]   bind_rd_en;
  wire  [6:0]   bind_rd_row0;
  wire  [6:0]   bind_rd_row1;
  logic [63:0]  rd_data0 = 64'd0;
  logic [63:0]  rd_data1 = 64'd0;
  logic [1:0]   base_rd_busy = 2'd0;
  logic [8:0]   desc_next = 9'd0;
  logic [8:0]   rel_index = 9'd0;
  wire  [7:0]   req_valid;
  wire  [103:0] req_word;
  wire  [23:0]  req_byte;
  wire  [15:0]  req_size;
  wire  [31:0]  req_tag;
  logic [15:0]  crd_count0 = 16'd0;
  logic [15:0]  crd_count1 = 16'd0;
  logic [15:0]  crd_count2 = 16'd0;
  logic [15:0]  crd_count3 = 16'd0;
  wire  [7:0]   issue_valid;
  wire  [31:0]  issue_tag;
  wire  [15:0]  issue_halves;
  wire  [7:0]   issue_error;
  wire  [255:0] issue_data;
  logic [7:0]   merge_hold = 8'd0;
  wire  [3:0]   viol_count;

  always #0.588 clk = ~clk;

  gxb_frontend dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .eng_req_valid  (eng_req_valid),
    .eng_req_bind   (eng_req_bind),
    .eng_req_tag    (eng_req_tag),
    .eng_req_offset (eng_req_offset),
    .eng_req_size   (eng_req_size),
    .eng_req_credit (eng_req_credit),
    .bind_rd_en     (bind_rd_en),
    .bind_rd_row0   (bind_rd_row0),
    .bind_rd_row1   (bind_rd_row1),
    .rd_data0       (rd_data0),
    .rd_data1       (rd_data1),
    .base_rd_busy   (base_rd_busy),
    .desc_next      (desc_next),
    .rel_index      (rel_index),
    .req_valid      (req_valid),
    .req_word       (req_word),
    .req_byte       (req_byte),
    .req_size       (req_size),
    .req_tag        (req_tag),
    .crd_count0     (crd_count0),
    .crd_count1     (crd_count1),
    .crd_count2     (crd_count2),
    .crd_count3     (crd_count3),
    .issue_valid    (issue_valid),
    .issue_tag      (issue_tag),
    .issue_halves   (issue_halves),
    .issue_error    (issue_error),
    .issue_data     (issue_data),
    .merge_hold     (merge_hold),
    .viol_count     (viol_count)
  );

  // Descriptor table with one cycle of read latency
  logic [63:0] table0 [0:127];
  logic [63:0] table1 [0:127];

  always @(posedge clk) begin
    if (bind_rd_en[0]) rd_data0 <= table0[bind_rd_row0];
    if (bind_rd_en[1]) rd_data1 <= table1[bind_rd_row1];
  end

  function automatic int desc_base(input int d);
    if (d == 9) return 1023;
    if (d == 0) return 0;
    return (d * 70 + 3) % 1024;
  endfunction

  function automatic int desc_length(input int d);
    return 100 + d * 20;
  endfunction

  // Bench state
  int cycle = 0;
  int errors = 0;
  int credits [0:7];
  int next_tag [0:7];
  int bound_valid [0:7];
  int bound_base [0:7];
  int bound_length [0:7];
  int budget [0:15];
  int held [0:15];
  int schedule [0:63][0:15];
  int slice_q = 4;
  int return_delay_min = 2;
  int return_delay_max = 2;
  int returns_held = 0;
  int initial_cycle = -1;
  int issued_count = 0;

  // Expected issues, one queue per engine
  int exp_head [0:7];
  int exp_tail [0:7];
  int exp_bind [0:7][0:QUEUE-1];
  int exp_tag [0:7][0:QUEUE-1];
  int exp_error [0:7][0:QUEUE-1];
  int exp_halves [0:7][0:QUEUE-1];
  int exp_data [0:7][0:QUEUE-1];
  int exp_word [0:7][0:QUEUE-1];
  int exp_byte [0:7][0:QUEUE-1];
  int exp_size [0:7][0:QUEUE-1];
  int exp_sample [0:7][0:QUEUE-1];
  int exp_latency [0:7][0:QUEUE-1];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  function automatic int pending_total();
    int total;
    total = 0;
    for (int e = 0; e < 8; e++) total += exp_tail[e] - exp_head[e];
    return total;
  endfunction

  // Per-cycle monitor: slice credit model, issue checks, engine credits
  always @(negedge clk) begin
    int returned [0:15];
    int groups [0:15];
    int half_bank [0:15];
    int half_word [0:15];
    int halves;
    int violations;
    int slot;
    int word;
    int delay;
    int duplicate;

    // Return slice credits
    for (int b = 0; b < 16; b++) begin
      returned[b] = schedule[cycle % 64][b];
      schedule[cycle % 64][b] = 0;
      if (cycle == initial_cycle) returned[b] += slice_q;
      if (returns_held != 0) begin
        held[b] += returned[b];
        returned[b] = 0;
      end else begin
        returned[b] += held[b];
        held[b] = 0;
      end
      if (returned[b] > 15) fail("credit return overflow");
      budget[b] += returned[b];
    end
    for (int k = 0; k < 4; k++) begin
      crd_count0[k*4 +: 4] = returned[4*k+0];
      crd_count1[k*4 +: 4] = returned[4*k+1];
      crd_count2[k*4 +: 4] = returned[4*k+2];
      crd_count3[k*4 +: 4] = returned[4*k+3];
    end

    // Check issues against the expected queues
    violations = 0;
    halves = 0;
    for (int e = 0; e < 8; e++) begin
      if (req_valid[e] && !issue_valid[e]) fail($sformatf("engine %0d req_valid without issue_valid", e));
      if (issue_valid[e]) begin
        if (exp_head[e] == exp_tail[e]) begin
          fail($sformatf("engine %0d unexpected issue", e));
        end else begin
          slot = exp_head[e] % QUEUE;
          exp_head[e]++;
          issued_count++;
          if (exp_bind[e][slot] == 0 && exp_error[e][slot] != 0) violations++;
          if (issue_tag[e*4 +: 4] != exp_tag[e][slot][3:0]) fail($sformatf("engine %0d tag %0d, expected %0d", e, issue_tag[e*4 +: 4], exp_tag[e][slot]));
          if (issue_error[e] != exp_error[e][slot][0]) fail($sformatf("engine %0d tag %0d error %0d, expected %0d", e, exp_tag[e][slot], issue_error[e], exp_error[e][slot]));
          if (issue_halves[e*2 +: 2] != exp_halves[e][slot][1:0]) fail($sformatf("engine %0d tag %0d halves %0d, expected %0d", e, exp_tag[e][slot], issue_halves[e*2 +: 2], exp_halves[e][slot]));
          if (issue_data[e*32 +: 32] != exp_data[e][slot]) fail($sformatf("engine %0d tag %0d data %0h, expected %0h", e, exp_tag[e][slot], issue_data[e*32 +: 32], exp_data[e][slot]));
          if (req_valid[e] != (exp_halves[e][slot] != 0)) fail($sformatf("engine %0d tag %0d req_valid %0d", e, exp_tag[e][slot], req_valid[e]));
          if (exp_latency[e][slot] != 0 && cycle != exp_sample[e][slot] + 2) fail($sformatf("engine %0d tag %0d issued at edge %0d, sampled at %0d", e, exp_tag[e][slot], cycle, exp_sample[e][slot]));
          if (exp_halves[e][slot] != 0) begin
            if (req_word[e*13 +: 13] != exp_word[e][slot][12:0]) fail($sformatf("engine %0d tag %0d word %0d, expected %0d", e, exp_tag[e][slot], req_word[e*13 +: 13], exp_word[e][slot]));
            if (req_byte[e*3 +: 3] != exp_byte[e][slot][2:0]) fail($sformatf("engine %0d tag %0d byte %0d, expected %0d", e, exp_tag[e][slot], req_byte[e*3 +: 3], exp_byte[e][slot]));
            if (req_size[e*2 +: 2] != exp_size[e][slot][1:0]) fail($sformatf("engine %0d tag %0d size mismatch", e, exp_tag[e][slot]));
          end
        end
      end

      // Collect the halves that the slices receive
      if (req_valid[e]) begin
        word = req_word[e*13 +: 13];
        half_bank[halves] = word % 16;
        half_word[halves] = word;
        halves++;
        if (req_byte[e*3 +: 3] + (1 << req_size[e*2 +: 2]) > 8) begin
          word = (word + 1) % 8192;
          half_bank[halves] = word % 16;
          half_word[halves] = word;
          halves++;
        end
      end
    end
    if (viol_count != violations) fail($sformatf("viol_count %0d, expected %0d", viol_count, violations));

    // Count groups as the slices form them and schedule their credits
    for (int b = 0; b < 16; b++) groups[b] = 0;
    for (int h = 0; h < halves; h++) begin
      duplicate = 0;
      for (int g = 0; g < h; g++) begin
        if (half_word[g] == half_word[h]) duplicate = 1;
      end
      if (duplicate == 0) begin
        groups[half_bank[h]]++;
        delay = $urandom_range(return_delay_max, return_delay_min);
        schedule[(cycle + delay) % 64][half_bank[h]]++;
      end
    end
    for (int b = 0; b < 16; b++) begin
      budget[b] -= groups[b];
      if (budget[b] < 0) fail($sformatf("bank %0d issued more groups than its credits", b));
    end

    // Engine credits
    for (int e = 0; e < 8; e++) begin
      if (!rst_n && eng_req_credit[e]) fail($sformatf("engine %0d credit during reset", e));
      credits[e] += eng_req_credit[e];
      if (credits[e] > 4) fail($sformatf("engine %0d holds %0d credits", e, credits[e]));
    end

    // Table reads never collide with the writer's base read
    if ((bind_rd_en & base_rd_busy) != 2'd0) fail("bind read on a busy regfile");
  end

  // Step to the next cycle and clear the request ports
  task automatic next_cycle();
    @(negedge clk);
    #0.01;
    eng_req_valid = 8'd0;
    eng_req_bind = 8'd0;
  endtask

  task automatic wait_cycles(input int count);
    for (int k = 0; k < count; k++) next_cycle();
  endtask

  // Present one request of an engine in this cycle and queue its outcome
  task automatic send(input int e, input int is_bind, input int offset, input int size, input int check_latency);
    int slot;
    int tag;
    int bytes;
    int address;
    int in_use;
    int error;
    int d;
    if (credits[e] == 0) fail($sformatf("engine %0d sends without a credit", e));
    credits[e]--;
    tag = next_tag[e];
    next_tag[e] = (tag + 1) % 16;
    eng_req_valid[e] = 1'b1;
    eng_req_bind[e] = is_bind[0];
    eng_req_tag[e*4 +: 4] = tag[3:0];
    eng_req_offset[e*16 +: 16] = offset[15:0];
    eng_req_size[e*2 +: 2] = size[1:0];
    slot = exp_tail[e] % QUEUE;
    if (exp_tail[e] - exp_head[e] >= QUEUE) fail("expected queue overflow");
    exp_tail[e]++;
    exp_tag[e][slot] = tag;
    exp_bind[e][slot] = is_bind;
    exp_sample[e][slot] = cycle + 1;
    exp_latency[e][slot] = check_latency;
    exp_size[e][slot] = size;
    exp_data[e][slot] = 0;
    exp_word[e][slot] = 0;
    exp_byte[e][slot] = 0;
    exp_halves[e][slot] = 0;
    if (is_bind != 0) begin
      d = offset % 256;
      in_use = ((d - rel_index) & 255) < ((desc_next - rel_index) & 511);
      exp_error[e][slot] = !in_use;
      bound_valid[e] = in_use;
      bound_base[e] = desc_base(d);
      bound_length[e] = desc_length(d);
      if (in_use) exp_data[e][slot] = desc_length(d);
    end else begin
      bytes = 1 << size;
      error = (size == 3) || (bound_valid[e] == 0) || (offset + bytes > bound_length[e]);
      exp_error[e][slot] = error;
      address = (bound_base[e] * 64 + offset) % 65536;
      exp_word[e][slot] = address / 8;
      exp_byte[e][slot] = address % 8;
      if (!error) exp_halves[e][slot] = (address % 8 + bytes > 8) ? 2 : 1;
    end
  endtask

  // Wait until an engine has a credit
  task automatic wait_credit(input int e);
    int guard;
    guard = 0;
    while (credits[e] == 0) begin
      next_cycle();
      guard++;
      if (guard > 200) begin
        fail($sformatf("engine %0d gets no credit", e));
        return;
      end
    end
  endtask

  // Wait until every engine holds all four credits again
  task automatic wait_idle();
    int guard;
    int busy;
    guard = 0;
    busy = 1;
    while (busy != 0) begin
      busy = pending_total();
      for (int e = 0; e < 8; e++) if (credits[e] != 4) busy = 1;
      if (busy != 0) next_cycle();
      guard++;
      if (guard > 400) begin
        fail($sformatf("front end does not drain, %0d issues missing", pending_total()));
        return;
      end
    end
  endtask

  // Reset the block and check the initial credit timing
  task automatic reset_phase(input int queue_depth);
    int pattern_ok;
    rst_n = 1'b0;
    slice_q = queue_depth;
    returns_held = 0;
    wait_cycles(32);
    for (int e = 0; e < 8; e++) begin
      credits[e] = 0;
      exp_head[e] = 0;
      exp_tail[e] = 0;
      bound_valid[e] = 0;
    end
    for (int b = 0; b < 16; b++) begin
      budget[b] = 0;
      held[b] = 0;
      for (int k = 0; k < 64; k++) schedule[k][b] = 0;
    end
    rst_n = 1'b1;
    initial_cycle = cycle + 2;
    pattern_ok = 1;
    for (int k = 0; k < 24; k++) begin
      if (eng_req_credit != ((k >= 16 && k <= 19) ? 8'hff : 8'h00)) pattern_ok = 0;
      next_cycle();
    end
    if (pattern_ok == 0) fail("initial credits not in cycles 16 to 19 after reset");
    else $display("check: initial credits in cycles 16 to 19 after reset");
  endtask

  // Bind every engine to one descriptor
  task automatic bind_all(input int d);
    for (int e = 0; e < 8; e++) begin
      wait_credit(e);
      send(e, 1, d, 0, 0);
    end
    next_cycle();
    wait_idle();
  endtask

  // Two engines on distinct words of every bank in one cycle
  task automatic leak_check(input int d, input int width);
    int offset;
    for (int b = 0; b < 16; b++) begin
      for (int e = 0; e < width; e++) wait_credit(e);
      offset = ((b - (desc_base(d) * 8) % 16 + 16) % 16) * 8;
      for (int e = 0; e < width; e++) send(e, 0, offset + 128 * e, 0, 1);
      next_cycle();
    end
    wait_idle();
  endtask

  int start_count;
  int hold_ok;
  int pulses;
  int field_length;
  int field_base;

  initial begin
    for (int d = 0; d < 256; d++) begin
      field_length = desc_length(d);
      field_base = desc_base(d);
      if (d % 2 == 0) table0[d / 2] = {38'd0, field_length[15:0], field_base[9:0]};
      else table1[d / 2] = {38'd0, field_length[15:0], field_base[9:0]};
    end
    for (int e = 0; e < 8; e++) next_tag[e] = 0;
    desc_next = 9'd100;
    rel_index = 9'd0;

    $display("phase 1: four credits per bank");
    reset_phase(4);

    $display("test: bind, load by bypass, bounds");
    wait_credit(0);
    send(0, 1, 5, 0, 1);
    next_cycle();
    send(0, 0, 8, 2, 1);
    next_cycle();
    send(0, 0, 196, 2, 1);
    next_cycle();
    send(0, 0, 197, 2, 1);
    next_cycle();
    wait_credit(0);
    send(0, 0, 199, 0, 1);
    next_cycle();
    wait_credit(0);
    send(0, 0, 200, 0, 1);
    next_cycle();
    wait_credit(0);
    send(0, 0, 0, 3, 1);
    next_cycle();
    wait_credit(1);
    send(1, 0, 0, 0, 1);
    next_cycle();
    wait_idle();

    $display("test: straddle split");
    send(1, 1, 5, 0, 1);
    next_cycle();
    send(1, 0, 6, 2, 1);
    next_cycle();
    send(1, 0, 7, 1, 1);
    next_cycle();
    send(1, 0, 5, 2, 1);
    next_cycle();
    wait_credit(1);
    send(1, 0, 4, 2, 1);
    next_cycle();
    wait_credit(1);
    send(1, 0, 7, 0, 1);
    next_cycle();
    wait_idle();

    $display("test: straddle across the ring end meets a load of word 0");
    send(2, 1, 9, 0, 1);
    send(3, 1, 0, 0, 1);
    next_cycle();
    wait_idle();
    send(2, 0, 62, 2, 1);
    send(3, 0, 2, 0, 1);
    next_cycle();
    wait_idle();

    $display("test: eight engines on one word in consecutive cycles");
    bind_all(5);
    for (int k = 0; k < 8; k++) begin
      for (int e = 0; e < 8; e++) send(e, 0, 16, 2, 1);
      next_cycle();
    end
    wait_idle();

    $display("test: binds contending for one regfile");
    for (int e = 0; e < 4; e++) send(e, 1, 2 + 2 * e, 0, 0);
    next_cycle();
    for (int e = 0; e < 4; e++) send(e, 0, 20, 1, 0);
    next_cycle();
    wait_idle();

    $display("test: bind waits while the writer reads its regfile");
    base_rd_busy = 2'b10;
    send(4, 1, 7, 0, 0);
    send(5, 1, 6, 0, 1);
    next_cycle();
    send(4, 0, 40, 2, 0);
    send(5, 0, 40, 2, 1);
    next_cycle();
    wait_cycles(5);
    if (exp_head[4] != exp_tail[4] - 2) fail("bind issued while its regfile was busy");
    base_rd_busy = 2'b00;
    wait_idle();
    base_rd_busy = 2'b01;
    send(4, 1, 8, 0, 0);
    send(5, 1, 7, 0, 1);
    next_cycle();
    wait_cycles(5);
    if (exp_head[4] != exp_tail[4] - 1) fail("bind issued while its regfile was busy");
    base_rd_busy = 2'b00;
    wait_idle();

    $display("test: binds to descriptors not in use, with the index wrapped");
    send(6, 1, 120, 0, 1);
    next_cycle();
    send(6, 0, 0, 0, 1);
    next_cycle();
    wait_idle();
    rel_index = 9'd500;
    desc_next = 9'd10;
    send(6, 1, 250, 0, 1);
    next_cycle();
    send(6, 0, 5000, 2, 1);
    next_cycle();
    send(6, 1, 100, 0, 1);
    next_cycle();
    send(6, 0, 4, 0, 1);
    next_cycle();
    wait_idle();
    rel_index = 9'd0;
    desc_next = 9'd100;

    $display("test: merge hold withholds credits and pays them back");
    merge_hold[6] = 1'b1;
    send(6, 1, 5, 0, 1);
    next_cycle();
    for (int k = 0; k < 3; k++) begin
      send(6, 0, 8 * k, 0, 1);
      next_cycle();
    end
    wait_cycles(12);
    if (credits[6] != 0) fail("credits returned during merge hold");
    merge_hold[6] = 1'b0;
    hold_ok = 1;
    for (int k = 0; k < 7; k++) begin
      next_cycle();
      if (eng_req_credit[6] != (k < 4)) hold_ok = 0;
    end
    if (hold_ok == 0) fail("owed credits not paid back one per cycle");
    else $display("check: owed credits paid back one per cycle");
    wait_idle();
    bind_all(61);
    leak_check(61, 4);

    $display("test: reset closes the credit port at once");
    send(0, 0, 0, 0, 0);
    next_cycle();
    next_cycle();
    if (eng_req_credit[0] != 1'b1) fail("credit pulse missing before the reset test");
    rst_n = 1'b0;
    #0.01;
    if (eng_req_credit != 8'd0) fail("credit while in reset");

    $display("phase 2: two credits per bank");
    reset_phase(2);
    bind_all(61);

    $display("test: eight engines on one word take one credit");
    returns_held = 1;
    for (int e = 0; e < 8; e++) send(e, 0, 24, 0, 1);
    next_cycle();
    start_count = issued_count;
    for (int e = 0; e < 8; e++) send(e, 0, 24 + 128 * (e + 1), 0, 0);
    next_cycle();
    wait_cycles(10);
    if (issued_count - start_count != 9) fail($sformatf("%0d issues with one credit left, expected 9", issued_count - start_count));
    else $display("check: one group issued with the last credit");
    returns_held = 0;
    wait_idle();

    $display("test: straddle losing on its other bank");
    for (int k = 0; k < 16; k++) begin
      for (int e = 0; e < 3; e++) wait_credit(e);
      send(0, 0, 6, 2, 0);
      send(1, 0, 136, 0, 0);
      send(2, 0, 264, 0, 0);
      next_cycle();
    end
    wait_idle();
    leak_check(61, 2);

    $display("phase 3: random traffic");
    reset_phase(4);
    desc_next = 9'd200;
    rel_index = 9'd0;
    return_delay_min = 2;
    return_delay_max = 7;
    for (int k = 0; k < 800; k++) begin
      for (int e = 0; e < 8; e++) begin
        if (credits[e] > 0 && $urandom_range(9, 0) < 7) begin
          if (bound_valid[e] == 0 || $urandom_range(15, 0) == 0) send(e, 1, $urandom_range(3, 0) * 3 + (($urandom_range(7, 0) == 0) ? 200 : 0), 0, 0);
          else send(e, 0, $urandom_range(bound_length[e] + 6, 0), $urandom_range(3, 0) == 3 ? $urandom_range(3, 0) : 2, 0);
        end
      end
      if ($urandom_range(31, 0) == 0) merge_hold = merge_hold ^ (8'd1 << $urandom_range(7, 0));
      next_cycle();
    end
    merge_hold = 8'd0;
    return_delay_max = 2;
    wait_idle();
    bind_all(61);
    leak_check(61, 4);

    if (issued_count < 1000) fail($sformatf("only %0d issues checked", issued_count));
    $display("checked %0d issues", issued_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
