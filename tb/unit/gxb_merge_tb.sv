// Return merge unit testbench

`timescale 1ns/1ps

module gxb_merge_tb;

  localparam integer SLOTS = 256;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   issue_valid = 8'd0;
  logic [31:0]  issue_tag = 32'd0;
  logic [15:0]  issue_halves = 16'd0;
  logic [7:0]   issue_error = 8'd0;
  logic [255:0] issue_data = 256'd0;
  logic [7:0]   rsp_valid [0:3];
  logic [31:0]  rsp_tag [0:3];
  logic [255:0] rsp_data [0:3];
  wire  [7:0]   eng_rsp_valid;
  wire  [31:0]  eng_rsp_tag;
  wire  [255:0] eng_rsp_data;
  wire  [7:0]   eng_rsp_error;
  wire  [7:0]   merge_hold;

  always #0.588 clk = ~clk;

  gxb_merge dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue_valid   (issue_valid),
    .issue_tag     (issue_tag),
    .issue_halves  (issue_halves),
    .issue_error   (issue_error),
    .issue_data    (issue_data),
    .rsp_valid0    (rsp_valid[0]),
    .rsp_tag0      (rsp_tag[0]),
    .rsp_data0     (rsp_data[0]),
    .rsp_valid1    (rsp_valid[1]),
    .rsp_tag1      (rsp_tag[1]),
    .rsp_data1     (rsp_data[1]),
    .rsp_valid2    (rsp_valid[2]),
    .rsp_tag2      (rsp_tag[2]),
    .rsp_data2     (rsp_data[2]),
    .rsp_valid3    (rsp_valid[3]),
    .rsp_tag3      (rsp_tag[3]),
    .rsp_data3     (rsp_data[3]),
    .eng_rsp_valid (eng_rsp_valid),
    .eng_rsp_tag   (eng_rsp_tag),
    .eng_rsp_data  (eng_rsp_data),
    .eng_rsp_error (eng_rsp_error),
    .merge_hold    (merge_hold)
  );

  // Bench state
  int cycle = 0;
  int errors = 0;
  int returned_count = 0;
  int due_count = 0;
  int late_count = 0;

  // Outstanding requests by engine and tag
  int out_open [0:7][0:15];
  int out_data [0:7][0:15];
  int out_error [0:7][0:15];
  int out_issue [0:7][0:15];
  int out_last [0:7][0:15];
  int out_due [0:7][0:15];

  // Slice lanes scheduled by cycle
  int lane_busy [0:SLOTS-1][0:3][0:7];
  int lane_tag [0:SLOTS-1][0:3][0:7];
  int lane_data [0:SLOTS-1][0:3][0:7];

  // Issues presented in this cycle
  logic [7:0]   next_valid;
  logic [31:0]  next_tag;
  logic [15:0]  next_halves;
  logic [7:0]   next_error;
  logic [255:0] next_data;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // Check the responses of this cycle
  task automatic check_outputs();
    int t;
    for (int e = 0; e < 8; e++) begin
      if (!rst_n && eng_rsp_valid[e]) fail("response during reset");
      if (eng_rsp_valid[e]) begin
        t = eng_rsp_tag[e*4 +: 4];
        if (out_open[e][t] == 0) begin
          fail($sformatf("engine %0d tag %0d returned but not outstanding", e, t));
        end else begin
          returned_count++;
          if (eng_rsp_data[e*32 +: 32] != out_data[e][t]) fail($sformatf("engine %0d tag %0d data %0h, expected %0h", e, t, eng_rsp_data[e*32 +: 32], out_data[e][t]));
          if (eng_rsp_error[e] != out_error[e][t][0]) fail($sformatf("engine %0d tag %0d error %0d", e, t, eng_rsp_error[e]));
          if (out_due[e][t] != 0) begin
            due_count++;
            if (cycle != out_issue[e][t] + 6) fail($sformatf("engine %0d tag %0d due in cycle %0d, returned in %0d", e, t, out_issue[e][t] + 6, cycle));
          end else begin
            late_count++;
            if (cycle < out_last[e][t] + 3) fail($sformatf("engine %0d tag %0d returned before its last half", e, t));
          end
          out_open[e][t] = 0;
        end
      end
    end
  endtask

  // Drive issues and slice lanes for this cycle, then move on
  task automatic step();
    int slot;
    slot = cycle % SLOTS;
    issue_valid = next_valid;
    issue_tag = next_tag;
    issue_halves = next_halves;
    issue_error = next_error;
    issue_data = next_data;
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < 8; e++) begin
        rsp_valid[s][e] = lane_busy[slot][s][e] != 0;
        rsp_tag[s][e*4 +: 4] = lane_busy[slot][s][e] != 0 ? lane_tag[slot][s][e][3:0] : 4'd0;
        rsp_data[s][e*32 +: 32] = lane_busy[slot][s][e] != 0 ? lane_data[slot][s][e] : 0;
        lane_busy[slot][s][e] = 0;
      end
    end
    next_valid = 8'd0;
    next_halves = 16'd0;
    next_error = 8'd0;
    next_data = 256'd0;
    @(negedge clk);
    cycle++;
    check_outputs();
  endtask

  // Place a half on a slice lane at the first free cycle from a delay on
  function automatic int place_half(input int e, input int t, input int slice, input int delay, input int data);
    int at;
    at = cycle + 4 + delay;
    while (lane_busy[at % SLOTS][slice][e] != 0) at++;
    lane_busy[at % SLOTS][slice][e] = 1;
    lane_tag[at % SLOTS][slice][e] = t;
    lane_data[at % SLOTS][slice][e] = data;
    return at;
  endfunction

  // Issue a load or bind of an engine in this cycle
  task automatic issue(input int e, input int t, input int halves, input int error, input int length, input int slice, input int delay_low, input int delay_high);
    int data_low;
    int data_high;
    int at_low;
    int at_high;
    if (out_open[e][t] != 0) fail($sformatf("bench reuses engine %0d tag %0d", e, t));
    next_valid[e] = 1'b1;
    next_tag[e*4 +: 4] = t[3:0];
    next_halves[e*2 +: 2] = halves[1:0];
    next_error[e] = error[0];
    next_data[e*32 +: 32] = {16'd0, length[15:0]};
    out_open[e][t] = 1;
    out_issue[e][t] = cycle;
    out_error[e][t] = error;
    if (halves == 0) begin
      out_data[e][t] = length;
      out_last[e][t] = cycle;
      out_due[e][t] = 1;
    end else if (halves == 1) begin
      data_low = $urandom;
      at_low = place_half(e, t, slice, delay_low, data_low);
      out_data[e][t] = data_low;
      out_last[e][t] = at_low;
      out_due[e][t] = at_low == cycle + 4;
    end else begin
      data_low = $urandom & 32'hffff0000;
      data_high = $urandom & 32'h0000ffff;
      at_low = place_half(e, t, slice, delay_low, data_low);
      at_high = place_half(e, t, (slice + 1) % 4, delay_high, data_high);
      out_data[e][t] = data_low | data_high;
      out_last[e][t] = at_low > at_high ? at_low : at_high;
      out_due[e][t] = at_low == cycle + 4 && at_high == cycle + 4;
    end
  endtask

  function automatic int open_total();
    int total;
    total = 0;
    for (int e = 0; e < 8; e++) for (int t = 0; t < 16; t++) total += out_open[e][t];
    return total;
  endfunction

  task automatic drain();
    int guard;
    guard = 0;
    while (open_total() != 0) begin
      step();
      guard++;
      if (guard > 300) begin
        fail($sformatf("%0d responses never returned", open_total()));
        return;
      end
    end
    for (int k = 0; k < 4; k++) step();
  endtask

  int hold_rise;
  int hold_fall;
  int late_return;
  int count_before;
  int tag;
  int free_tag;
  int order [0:2];
  int order_count;

  initial begin
    next_valid = 8'd0;
    next_tag = 32'd0;
    next_halves = 16'd0;
    next_error = 8'd0;
    next_data = 256'd0;
    for (int e = 0; e < 8; e++) for (int t = 0; t < 16; t++) out_open[e][t] = 0;
    for (int k = 0; k < SLOTS; k++) for (int s = 0; s < 4; s++) for (int e = 0; e < 8; e++) lane_busy[k][s][e] = 0;
    @(negedge clk);
    for (int k = 0; k < 32; k++) step();
    rst_n = 1'b1;
    step();

    $display("test: single halves from every slice lane in the due cycle");
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < 8; e++) issue(e, s, 1, 0, 0, s, 0, 0);
      step();
    end
    drain();

    $display("test: straddle halves joined in the due cycle");
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < 8; e++) issue(e, 4 + s, 2, 0, 0, (s + e) % 4, 0, 0);
      step();
    end
    drain();

    $display("test: binds and errors complete in their due cycle");
    for (int e = 0; e < 8; e++) issue(e, 8, 0, 0, 100 + e, 0, 0, 0);
    step();
    for (int e = 0; e < 8; e++) issue(e, 9, 0, 1, 0, 0, 0, 0);
    step();
    drain();

    $display("test: late half returned in the first free cycle");
    count_before = late_count;
    issue(3, 10, 1, 0, 0, 2, 5, 0);
    for (int k = 0; k < 12; k++) begin
      step();
      if (k == 11 && eng_rsp_valid[3] == 1'b0) fail("late entry not returned in the first free cycle");
    end
    issue(3, 11, 2, 0, 0, 1, 0, 7);
    for (int k = 0; k < 14; k++) step();
    if (late_count - count_before != 2) fail("late entries not returned");
    drain();

    $display("test: four lanes of one engine in one cycle");
    issue(5, 0, 1, 0, 0, 2, 2, 0);
    step();
    issue(5, 1, 1, 0, 0, 3, 1, 0);
    step();
    issue(5, 2, 2, 0, 0, 0, 0, 0);
    step();
    drain();
    if (late_count - count_before != 4) fail("lane collision entries not returned");

    $display("test: late entries served in rotating order");
    issue(6, 3, 1, 0, 0, 0, 10, 0);
    issue(7, 0, 1, 0, 0, 0, 0, 0);
    step();
    issue(6, 9, 1, 0, 0, 1, 9, 0);
    step();
    issue(6, 2, 1, 0, 0, 2, 9, 0);
    step();
    order_count = 0;
    for (int k = 0; k < 20; k++) begin
      step();
      if (eng_rsp_valid[6] && order_count < 3) begin
        order[order_count] = eng_rsp_tag[27:24];
        order_count++;
      end
    end
    if (order_count != 3 || order[0] != 3 || order[1] != 9 || order[2] != 2) fail("late entries not served in rotating order");
    else $display("check: late tags returned in order 3, 9, 2");
    drain();

    $display("test: due stream holds a late entry, merge hold rises and falls");
    issue(0, 15, 1, 0, 0, 1, 3, 0);
    step();
    hold_rise = -1;
    hold_fall = -1;
    late_return = -1;
    for (int k = 0; k < 60; k++) begin
      tag = k % 8;
      if (k < 48) issue(0, tag, 1, 0, 0, k % 4, 0, 0);
      step();
      if (merge_hold[0] && hold_rise < 0) hold_rise = cycle;
      if (!merge_hold[0] && hold_rise >= 0 && hold_fall < 0) hold_fall = cycle;
      if (eng_rsp_valid[0] && eng_rsp_tag[3:0] == 4'd15) late_return = cycle;
    end
    // The half lands in cycle issue + 7 and the entry is ready from issue + 9.
    // Dues complete up to issue + 53, so the 32nd blocked cycle is issue + 40.
    if (hold_rise != out_issue[0][15] + 41) fail($sformatf("merge hold rose in cycle %0d, expected %0d", hold_rise, out_issue[0][15] + 41));
    if (late_return != out_issue[0][15] + 55) fail($sformatf("held entry returned in cycle %0d, expected %0d", late_return, out_issue[0][15] + 55));
    if (late_return < 0) fail("held entry never returned");
    if (hold_fall != late_return) fail($sformatf("merge hold fell in cycle %0d, entry returned in %0d", hold_fall, late_return));
    $display("check: merge hold rose in cycle %0d, entry returned and hold fell in cycle %0d", hold_rise, late_return);
    drain();

    $display("test: random traffic");
    for (int k = 0; k < 1500; k++) begin
      for (int e = 0; e < 8; e++) begin
        if ($urandom_range(9, 0) < 6) begin
          free_tag = -1;
          for (int t = 0; t < 16; t++) if (out_open[e][t] == 0 && free_tag < 0 && $urandom_range(3, 0) != 0) free_tag = t;
          if (free_tag >= 0) begin
            case ($urandom_range(9, 0))
              0: issue(e, free_tag, 0, $urandom_range(1, 0), $urandom_range(9216, 0), 0, 0, 0);
              1, 2, 3: issue(e, free_tag, 2, 0, 0, $urandom_range(3, 0), $urandom_range(1, 0) * $urandom_range(20, 0), $urandom_range(1, 0) * $urandom_range(20, 0));
              default: issue(e, free_tag, 1, 0, 0, $urandom_range(3, 0), $urandom_range(2, 0) == 0 ? $urandom_range(30, 0) : 0, 0);
            endcase
          end
        end
      end
      step();
    end
    drain();
    if (merge_hold != 8'd0) fail("merge hold still high after the drain");

    $display("test: reset closes the response port at once");
    issue(2, 0, 1, 0, 0, 3, 0, 0);
    for (int k = 0; k < 6; k++) step();
    if (eng_rsp_valid[2] != 1'b1) fail("response missing before the reset test");
    rst_n = 1'b0;
    #0.01;
    if (eng_rsp_valid != 8'd0) fail("response valid while in reset");
    for (int k = 0; k < 4; k++) step();
    rst_n = 1'b1;
    step();

    $display("checked %0d responses, %0d due and %0d late", returned_count, due_count, late_count);
    if (late_count < 500 || due_count < 2000) fail("random traffic too thin");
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
