// APB slave and crossing unit testbench

`timescale 1ns/1ps

// Cells that tell each side of the crossing that the other side is in reset
// run_apb.sh reads them from gxb_top and defines these, so the bench is wired as the RTL that
// it is built on. Both cells take their ports in the order clock, input, output.
`ifndef APB_RESET_CORE_CELL
`define APB_RESET_CORE_CELL gxb_sync
`endif
`ifndef CORE_RESET_APB_CELL
`define CORE_RESET_APB_CELL gxb_sync
`endif

module gxb_apb_tb;

  reg          clk;
  reg          pclk;
  reg          rst_n;
  reg          presetn;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;
  reg  [3:0]   stat_replay0;
  reg  [3:0]   stat_replay1;
  reg  [3:0]   stat_replay2;
  reg  [3:0]   stat_replay3;
  reg  [3:0]   viol_count;
  reg  [8:0]   stub_next;

  // Early reset falls of a split case, one bit per copy
  reg  [1:0]   core_fall;
  reg  [1:0]   apb_fall;

  // Copy that the checks follow, 0 for copy A and 1 for copy B
  integer      base;

  // Two copies of the crossing
  // The copies see the same inputs except in a split case, where copy A sees the foreign reset
  // fall just before an edge and copy B just after it.
  genvar copy;
  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : copies
      wire         rst_n_in = rst_n & ~core_fall[copy];
      wire         presetn_in = presetn & ~apb_fall[copy];
      wire         core_rst_n;
      wire         apb_rst_n;
      wire         apb_rst_n_core;
      wire         core_rst_n_apb;
      wire         ctrl_ing_en;
      wire         ctrl_cnt_en;
      wire         ing_enable;
      wire         cnt_enable;
      wire [31:0]  apb_prdata;
      wire         apb_pready;
      wire         apb_pslverr;
      wire         xreq;
      wire [2:0]   xop;
      wire [8:0]   xdata;
      wire         xack;
      wire [31:0]  xrdata;
      wire         xerr;
      wire         rel_wr_valid;
      wire [8:0]   rel_wr_index;
      wire         rel_wr_error;
      reg  [8:0]   stub_rel;

      // Resets, control bits and crossing, a copy of gxb_top's wiring
      gxb_reset_sync u_core_reset (.clk(clk), .arst_n(rst_n_in), .rst_n_out(core_rst_n));
      gxb_reset_sync u_apb_reset (.clk(pclk), .arst_n(presetn_in), .rst_n_out(apb_rst_n));
      `APB_RESET_CORE_CELL u_apb_reset_core (clk, presetn_in, apb_rst_n_core);
      `CORE_RESET_APB_CELL u_core_reset_apb (pclk, rst_n_in, core_rst_n_apb);
      gxb_sync u_ing_en_sync (.clk(clk), .d(ctrl_ing_en), .q(ing_enable));
      gxb_sync u_cnt_en_sync (.clk(clk), .d(ctrl_cnt_en), .q(cnt_enable));

      gxb_apb u_apb (
        .pclk        (pclk),
        .rst_n       (apb_rst_n),
        .core_rst_n  (core_rst_n_apb),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .ctrl_ing_en (ctrl_ing_en),
        .ctrl_cnt_en (ctrl_cnt_en),
        .xreq        (xreq),
        .xop         (xop),
        .xdata       (xdata),
        .xack        (xack),
        .xrdata      (xrdata),
        .xerr        (xerr)
      );

      gxb_apb_core u_apb_core (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .apb_rst_n    (apb_rst_n_core),
        .xreq         (xreq),
        .xop          (xop),
        .xdata        (xdata),
        .xack         (xack),
        .xrdata       (xrdata),
        .xerr         (xerr),
        .stat_replay0 (stat_replay0),
        .stat_replay1 (stat_replay1),
        .stat_replay2 (stat_replay2),
        .stat_replay3 (stat_replay3),
        .viol_count   (viol_count),
        .cnt_en       (cnt_enable),
        .rel_wr_valid (rel_wr_valid),
        .rel_wr_index (rel_wr_index),
        .rel_wr_error (rel_wr_error)
      );

      // Answer releases as the ingress writer does
      assign rel_wr_error = ((rel_wr_index - stub_rel) & 9'h1FF) > ((stub_next - stub_rel) & 9'h1FF);

      always @(posedge clk) begin
        if (!core_rst_n) begin
          stub_rel <= 9'd0;
        end else if (rel_wr_valid && !rel_wr_error) begin
          stub_rel <= rel_wr_index;
        end
      end
    end
  endgenerate

  // Signals of the followed copy
  wire         presetn_seen = base ? copies[1].presetn_in : copies[0].presetn_in;
  wire         core_rst_n = base ? copies[1].core_rst_n : copies[0].core_rst_n;
  wire         apb_rst_n = base ? copies[1].apb_rst_n : copies[0].apb_rst_n;
  wire         ing_enable = base ? copies[1].ing_enable : copies[0].ing_enable;
  wire         cnt_enable = base ? copies[1].cnt_enable : copies[0].cnt_enable;
  wire [31:0]  apb_prdata = base ? copies[1].apb_prdata : copies[0].apb_prdata;
  wire         apb_pready = base ? copies[1].apb_pready : copies[0].apb_pready;
  wire         apb_pslverr = base ? copies[1].apb_pslverr : copies[0].apb_pslverr;
  wire         rel_wr_valid = base ? copies[1].rel_wr_valid : copies[0].rel_wr_valid;
  wire [8:0]   rel_wr_index = base ? copies[1].rel_wr_index : copies[0].rel_wr_index;
  wire [8:0]   stub_rel = base ? copies[1].stub_rel : copies[0].stub_rel;

  integer      errors;
  integer      shown;
  integer      case_errors;
  string       case_label;

  // Count the releases, and check them in a split case
  integer      release_pulses;
  integer      stale_pulses;
  reg          stale_window;
  reg          watch_index;
  reg  [8:0]   expected_index;

  always @(posedge clk) begin
    if (rel_wr_valid) begin
      release_pulses = release_pulses + 1;
      if (stale_window) begin
        stale_pulses = stale_pulses + 1;
      end
      if (watch_index && rel_wr_index !== expected_index) begin
        fail($sformatf("the core released to index 0x%03h, expected 0x%03h or no release", rel_wr_index, expected_index));
      end
    end
  end

  // Closed APB response during an APB reset
  always @(negedge presetn_seen) begin
    #0.01;
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
      fail("APB response open after presetn fell");
    end
  end

  always @(posedge pclk) begin
    if (!apb_rst_n && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
      fail("APB response open while the APB side is in reset");
    end
  end

  // Report a mismatch, only the first one of a split case
  task fail(input string what);
    begin
      errors = errors + 1;
      if (shown < 30 && (case_label == "" || errors == case_errors + 1)) begin
        $display("ERROR at %0t: %0s%0s", $time, case_label, what);
        shown = shown + 1;
      end
    end
  endtask

  // Clocks, asynchronous to each other
  real clk_half;
  real clk_rise;
  reg  slowed;

  initial begin
    clk = 1'b0;
    clk_half = 0.588;
    clk_rise = -0.588;
    slowed = 1'b0;
    forever #(clk_half) clk = ~clk;
  end

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  initial begin
    pclk = 1'b0;
    #0.37;
    forever #5 pclk = ~pclk;
  end

  // Counted events and their running sums per clk cycle
  localparam CYCLES = 1 << 18;
  integer ccount;
  integer conflicts_sum [0:CYCLES-1];
  integer violations_sum [0:CYCLES-1];
  integer event_rate;

  // The sums cover the tests that check counts, which all run in the first CYCLES cycles
  always @(posedge clk) begin
    ccount = ccount + 1;
    if (ccount < CYCLES) begin
      if (!core_rst_n) begin
        conflicts_sum[ccount] = 0;
        violations_sum[ccount] = 0;
      end else begin
        conflicts_sum[ccount] = conflicts_sum[ccount - 1] + (cnt_enable ? (stat_replay0 + stat_replay1 + stat_replay2 + stat_replay3) : 0);
        violations_sum[ccount] = violations_sum[ccount - 1] + (cnt_enable ? viol_count : 0);
      end
    end
  end

  always @(negedge clk) begin
    stat_replay0 <= (($urandom % 100) < event_rate) ? ($urandom % 16) : 4'd0;
    stat_replay1 <= (($urandom % 100) < event_rate) ? ($urandom % 16) : 4'd0;
    stat_replay2 <= (($urandom % 100) < event_rate) ? ($urandom % 16) : 4'd0;
    stat_replay3 <= (($urandom % 100) < event_rate) ? ($urandom % 16) : 4'd0;
    viol_count <= (($urandom % 100) < event_rate) ? ($urandom % 9) : 4'd0;
  end

  // One APB access. Returns done = 0 when an APB reset abandons it.
  reg  [31:0] rdata;
  reg         rerr;
  integer     waits;
  reg         done;
  integer     start_cycle;
  integer     end_cycle;
  real        done_time;

  task apb_access(input write, input [11:0] addr, input [31:0] wdata);
    begin
      @(posedge pclk);
      #1;
      apb_access_now(write, addr, wdata);
    end
  endtask

  // Start the setup phase at once
  task apb_access_now(input write, input [11:0] addr, input [31:0] wdata);
    integer guard;
    begin
      done = 1'b0;
      rdata = 32'd0;
      rerr = 1'b0;
      waits = 0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = wdata;
      start_cycle = ccount;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      guard = 0;
      while (!done && guard < 200 && presetn) begin
        @(posedge pclk);
        if (apb_pready) begin
          done = 1'b1;
          done_time = $realtime;
          rdata = apb_prdata;
          rerr = apb_pslverr;
        end else begin
          waits = waits + 1;
        end
        guard = guard + 1;
      end
      if (guard >= 200) begin
        fail("APB access never completed");
      end
      end_cycle = ccount;
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task apb_write(input [11:0] addr, input [31:0] wdata);
    begin
      apb_access(1'b1, addr, wdata);
    end
  endtask

  task apb_read(input [11:0] addr);
    begin
      apb_access(1'b0, addr, 32'd0);
    end
  endtask

  // Expect a completed access with the given error and read data
  task expect_done(input expected_error, input [31:0] expected_data, input string what);
    begin
      if (!done) begin
        fail({what, ": not completed"});
      end else if (rerr !== expected_error) begin
        fail($sformatf("%0s: pslverr %0d, expected %0d", what, rerr, expected_error));
      end else if (rdata !== expected_data) begin
        fail($sformatf("%0s: read 0x%08h, expected 0x%08h", what, rdata, expected_data));
      end
    end
  endtask

  // Expect a local access with no wait state
  task expect_no_wait(input string what);
    begin
      if (waits != 0) begin
        fail({what, ": wait states on a local register"});
      end
    end
  endtask

  // Expect a crossing access within its bound
  integer max_waits;

  task expect_crossing_waits(input string what);
    begin
      if (waits > max_waits && !slowed) begin
        max_waits = waits;
      end
      if (waits > 8 && !slowed) begin
        fail($sformatf("%0s: %0d wait states, more than 8", what, waits));
      end
    end
  endtask

  // Check a counter read against the events around it
  integer clear_start;
  integer clear_end;

  task check_count(input integer value, input integer is_conflicts, input string what);
    integer low;
    integer high;
    begin
      if (is_conflicts) begin
        low = conflicts_sum[start_cycle - 3] - conflicts_sum[clear_end];
        high = conflicts_sum[end_cycle] - conflicts_sum[clear_start - 3];
      end else begin
        low = violations_sum[start_cycle - 3] - violations_sum[clear_end];
        high = violations_sum[end_cycle] - violations_sum[clear_start - 3];
      end
      if (low < 0) begin
        low = 0;
      end
      if (value < low || value > high) begin
        fail($sformatf("%0s: count %0d outside %0d to %0d", what, value, low, high));
      end
    end
  endtask

  // Hold a reset for the minimum length and more
  task pulse_core_reset(input real length);
    begin
      rst_n = 1'b0;
      #(length);
      rst_n = 1'b1;
    end
  endtask

  // Split captures
  // A zero-delay simulation takes every flop from one side of a reset edge. A split case
  // deposits into both copies, right after the edge, each receiving register bit from copy A or
  // copy B, and then follows one copy. The synchronizer stages are left as each copy took them.
  localparam APB_SIDE = 46;
  localparam CORE_SIDE = 108;
  localparam real MIN_RESET_NS = 40.0;
  localparam real SKEW_NS = 0.001;
  localparam real SLOW_HALF = 4.704;
  localparam [31:0] CONFLICTS_START = 32'hC3A5_5A3C;
  localparam [31:0] VIOLATIONS_START = 32'h6DB6_9249;

  reg  [APB_SIDE-1:0]  apb_mix [0:31];
  string               apb_mix_name [0:31];
  integer              apb_mixes;
  reg  [CORE_SIDE-1:0] core_mix [0:63];
  string               core_mix_name [0:63];
  integer              core_mixes;
  integer              split_cases;
  integer              split_failed;
  integer              split_differs;

  // Receiving registers of the APB side
  function [APB_SIDE-1:0] apb_side(input integer which);
    begin
      if (which == 0) begin
        apb_side = {copies[0].u_apb.state_q, copies[0].u_apb.xreq_q, copies[0].u_apb.pready_q,
                    copies[0].u_apb.pslverr_q, copies[0].u_apb.prdata_q, copies[0].u_apb.release_q};
      end else begin
        apb_side = {copies[1].u_apb.state_q, copies[1].u_apb.xreq_q, copies[1].u_apb.pready_q,
                    copies[1].u_apb.pslverr_q, copies[1].u_apb.prdata_q, copies[1].u_apb.release_q};
      end
    end
  endfunction

  // Receiving registers of the core side
  function [CORE_SIDE-1:0] core_side(input integer which);
    begin
      if (which == 0) begin
        core_side = {copies[0].u_apb_core.rel_valid_q, copies[0].u_apb_core.rel_index_q, copies[0].u_apb_core.ack_q,
                     copies[0].u_apb_core.err_q, copies[0].u_apb_core.rdata_q, copies[0].u_apb_core.conflicts_q,
                     copies[0].u_apb_core.violations_q};
      end else begin
        core_side = {copies[1].u_apb_core.rel_valid_q, copies[1].u_apb_core.rel_index_q, copies[1].u_apb_core.ack_q,
                     copies[1].u_apb_core.err_q, copies[1].u_apb_core.rdata_q, copies[1].u_apb_core.conflicts_q,
                     copies[1].u_apb_core.violations_q};
      end
    end
  endfunction

  // Deposit a mix of the APB side into both copies, a set bit taking copy B's value
  task mix_apb_side(input [APB_SIDE-1:0] take_b);
    reg [APB_SIDE-1:0] from_a;
    reg [APB_SIDE-1:0] from_b;
    reg [APB_SIDE-1:0] mixed;
    begin
      from_a = apb_side(0);
      from_b = apb_side(1);
      if (from_a !== from_b) begin
        split_differs = split_differs + 1;
      end
      mixed = (from_a & ~take_b) | (from_b & take_b);
      {copies[0].u_apb.state_q, copies[0].u_apb.xreq_q, copies[0].u_apb.pready_q,
       copies[0].u_apb.pslverr_q, copies[0].u_apb.prdata_q, copies[0].u_apb.release_q} = mixed;
      {copies[1].u_apb.state_q, copies[1].u_apb.xreq_q, copies[1].u_apb.pready_q,
       copies[1].u_apb.pslverr_q, copies[1].u_apb.prdata_q, copies[1].u_apb.release_q} = mixed;
    end
  endtask

  // Deposit a mix of the core side into both copies
  task mix_core_side(input [CORE_SIDE-1:0] take_b);
    reg [CORE_SIDE-1:0] from_a;
    reg [CORE_SIDE-1:0] from_b;
    reg [CORE_SIDE-1:0] mixed;
    begin
      from_a = core_side(0);
      from_b = core_side(1);
      if (from_a !== from_b) begin
        split_differs = split_differs + 1;
      end
      mixed = (from_a & ~take_b) | (from_b & take_b);
      {copies[0].u_apb_core.rel_valid_q, copies[0].u_apb_core.rel_index_q, copies[0].u_apb_core.ack_q,
       copies[0].u_apb_core.err_q, copies[0].u_apb_core.rdata_q, copies[0].u_apb_core.conflicts_q,
       copies[0].u_apb_core.violations_q} = mixed;
      {copies[1].u_apb_core.rel_valid_q, copies[1].u_apb_core.rel_index_q, copies[1].u_apb_core.ack_q,
       copies[1].u_apb_core.err_q, copies[1].u_apb_core.rdata_q, copies[1].u_apb_core.conflicts_q,
       copies[1].u_apb_core.violations_q} = mixed;
    end
  endtask

  // List the mixes
  task add_apb_mix(input [APB_SIDE-1:0] take_b, input string name);
    begin
      apb_mix[apb_mixes] = take_b;
      apb_mix_name[apb_mixes] = name;
      apb_mixes = apb_mixes + 1;
    end
  endtask

  task add_apb_field(input [APB_SIDE-1:0] field, input string name);
    begin
      add_apb_mix(field, {name, " from B, rest from A"});
      add_apb_mix(~field, {name, " from A, rest from B"});
    end
  endtask

  task add_core_mix(input [CORE_SIDE-1:0] take_b, input string name);
    begin
      core_mix[core_mixes] = take_b;
      core_mix_name[core_mixes] = name;
      core_mixes = core_mixes + 1;
    end
  endtask

  task add_core_field(input [CORE_SIDE-1:0] field, input string name);
    begin
      add_core_mix(field, {name, " from B, rest from A"});
      add_core_mix(~field, {name, " from A, rest from B"});
    end
  endtask

  task build_mixes;
    integer bit_index;
    begin
      apb_mixes = 0;
      add_apb_mix({APB_SIDE{1'b0}}, "all from A");
      add_apb_mix({APB_SIDE{1'b1}}, "all from B");
      add_apb_field(46'h3 << 44, "state_q");
      add_apb_field(46'h2 << 44, "state_q[1]");
      add_apb_field(46'h1 << 44, "state_q[0]");
      add_apb_field(46'h1 << 43, "xreq_q");
      add_apb_field(46'h1 << 42, "pready_q");
      add_apb_field(46'h1 << 41, "pslverr_q");
      add_apb_field(46'hFFFF_FFFF << 9, "prdata_q");
      add_apb_field(46'h1FF, "release_q");
      add_apb_mix({23{2'b01}}, "even bits from B");
      add_apb_mix({23{2'b10}}, "odd bits from B");

      core_mixes = 0;
      add_core_mix({CORE_SIDE{1'b0}}, "all from A");
      add_core_mix({CORE_SIDE{1'b1}}, "all from B");
      add_core_field(108'h1 << 107, "rel_valid_q");
      add_core_field(108'h1FF << 98, "rel_index_q");
      add_core_field(108'h7 << 104, "rel_index_q[8:6]");
      for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin
        add_core_field(108'h1 << (98 + bit_index), $sformatf("rel_index_q[%0d]", bit_index));
      end
      add_core_mix(~(108'h3 << 105), "rel_index_q[8:7] from A, rest from B");
      add_core_mix(~(108'h3 << 104), "rel_index_q[7:6] from A, rest from B");
      add_core_mix(~(108'h5 << 104), "rel_index_q[8] and rel_index_q[6] from A, rest from B");
      add_core_mix((108'h1 << 107) | (108'h3F << 98), "rel_valid_q and rel_index_q[5:0] from B, rest from A");
      add_core_field(108'h1 << 97, "ack_q");
      add_core_field(108'h1 << 96, "err_q");
      add_core_field(108'hFFFF_FFFF << 64, "rdata_q");
      add_core_field(108'hFFFF_FFFF << 32, "conflicts_q");
      add_core_field(108'hFFFF_FFFF, "violations_q");
      add_core_field((108'hFFFF << 32) | 108'hFFFF, "conflicts_q[15:0] and violations_q[15:0]");
      add_core_mix({54{2'b01}}, "even bits from B");
      add_core_mix({54{2'b10}}, "odd bits from B");
    end
  endtask

  // Distance from a time to the nearest rising edge of clk or of pclk, in ns
  function real clk_distance(input real at);
    real period;
    real phase;
    begin
      period = 2.0 * clk_half;
      phase = at - clk_rise - period * $floor((at - clk_rise) / period);
      clk_distance = phase < period - phase ? phase : period - phase;
    end
  endfunction

  // First clk rising edge after a time
  function real next_clk_rise(input real at);
    real period;
    begin
      period = 2.0 * clk_half;
      next_clk_rise = clk_rise + period * ($floor((at - clk_rise) / period) + 1.0);
    end
  endfunction

  function real pclk_distance(input real at);
    integer phase;
    begin
      phase = $rtoi(at * 1000.0 + 0.5) - 5370;
      phase = ((phase % 10000) + 10000) % 10000;
      pclk_distance = (phase < 10000 - phase ? phase : 10000 - phase) / 1000.0;
    end
  endfunction

  // Minimum reset length, 32 clk cycles and 4 pclk cycles
  function real reset_length();
    begin
      reset_length = 64.0 * clk_half > MIN_RESET_NS ? 64.0 * clk_half : MIN_RESET_NS;
    end
  endfunction

  // Move a reset change off the clock edges, where both copies would race the same edge
  task step_off_edges;
    begin
      while (clk_distance($realtime) < 0.01 || pclk_distance($realtime) < 0.01) begin
        #0.013;
      end
    end
  endtask

  // Bring both copies to one state by both resets, then release to an index
  task realign_copies(input [8:0] next_index, input [8:0] release_index);
    begin
      @(posedge pclk);
      #1;
      step_off_edges();
      rst_n = 1'b0;
      presetn = 1'b0;
      stub_next = next_index;
      #(reset_length());
      step_off_edges();
      rst_n = 1'b1;
      presetn = 1'b1;
      repeat (5) @(posedge pclk);
      apb_write(12'h004, {23'd0, release_index});
      expect_done(1'b0, 32'h0, "release before the split");
      if (stub_rel !== release_index) begin
        fail("bench error: release before the split not taken");
      end
    end
  endtask

  // Check that the copies agree before the split
  task check_aligned;
    begin
      if (apb_side(0) !== apb_side(1) || core_side(0) !== core_side(1) ||
          copies[0].stub_rel !== copies[1].stub_rel) begin
        fail("bench error: the copies differ before the split");
      end
    end
  endtask

  // Start at a pclk edge from which the next edges all keep clear of clk edges
  task start_clear_of_clk(input integer count);
    integer k;
    reg     clear;
    begin
      clear = 1'b0;
      while (!clear) begin
        @(posedge pclk);
        #1;
        clear = 1'b1;
        for (k = 1; k <= count; k = k + 1) begin
          if (clk_distance($realtime - 1.0 + 10.0 * k) < 0.01) begin
            clear = 1'b0;
          end
        end
      end
    end
  endtask

  // Close a split case
  task end_case(input integer errors_before);
    begin
      split_cases = split_cases + 1;
      if (errors != errors_before) begin
        split_failed = split_failed + 1;
      end
      case_label = "";
    end
  endtask

  // Core reset split at one pclk edge of a RELEASE write
  task core_reset_split(input integer edge_number, input integer mix, input integer follow);
    integer errors_before;
    integer pulses_before;
    reg     normal;
    begin
      errors_before = errors;
      case_errors = errors;
      case_label = $sformatf("core reset at edge %0d of a RELEASE write, %0s, following copy %s: ",
                             edge_number, apb_mix_name[mix], follow ? "B" : "A");
      realign_copies(9'd200, 9'd10);
      base = follow;
      start_clear_of_clk(edge_number + 4);
      check_aligned();
      pulses_before = release_pulses;
      stale_pulses = 0;

      // Split rst_n at the edge, and hold it for the minimum length
      fork
        apb_access_now(1'b1, 12'h004, 32'd50);
        begin
          #(10.0 * edge_number - 1.0 - SKEW_NS);
          core_fall = 2'b01;
          #(2 * SKEW_NS);
          core_fall = 2'b11;
          #(SKEW_NS);
          mix_apb_side(apb_mix[mix]);
          rst_n = 1'b0;
          core_fall = 2'b00;
          #(reset_length());
          step_off_edges();
          rst_n = 1'b1;
          stale_window = 1'b1;
        end
      join

      // Go past the cycles after the reset in which a crossing access may still fail
      repeat (5) @(posedge pclk);
      stale_window = 1'b0;
      normal = done && !rerr;
      if (done && rerr && rdata !== 32'd0) begin
        fail("failed access returned data");
      end
      if (stale_pulses != 0) begin
        fail("the core acted on the request after it left reset");
      end
      if (normal && release_pulses - pulses_before != 1) begin
        fail("access completed normally, but the core did not act on it once before its reset");
      end
      if (stub_rel !== 9'd0) begin
        fail("the core's release index is not 0 after the core reset");
      end

      // Access the registers and the core again
      apb_read(12'h008);
      expect_done(1'b0, 32'h0, "STATUS after the core reset");
      apb_read(12'h004);
      expect_done(1'b0, normal ? 32'd50 : 32'd10, "RELEASE after the split access");
      apb_read(12'h00C);
      expect_done(1'b0, rdata, "CONFLICTS read after the core reset");
      expect_crossing_waits("CONFLICTS read after the core reset");
      pulses_before = release_pulses;
      apb_write(12'h004, 32'd30);
      expect_done(1'b0, 32'h0, "RELEASE write after the core reset");
      expect_crossing_waits("RELEASE write after the core reset");
      if (stub_rel !== 9'd30 || release_pulses != pulses_before + 1) begin
        fail("RELEASE write after the core reset did not act once");
      end
      end_case(errors_before);
    end
  endtask

  // Split presetn at the clk edge at which the core takes the request, or one edge either side
  // The core takes a request at the third clk edge after it rises. With clk slowed, copy A sees
  // presetn fall before the last pclk edge ahead of the split edge instead, so that its APB side
  // is reset while its core has not yet seen the reset. A split that would come too close to an
  // edge of the other clock is not made, and the case is run again at another phase.
  reg split_made;

  task split_at_take(input integer offset, input integer mix);
    real period;
    real take;
    real split;
    real early;
    begin
      period = 2.0 * clk_half;
      @(posedge copies[0].xreq);
      take = next_clk_rise($realtime) + 2.0 * period;
      split = take + offset * period;
      early = split - SKEW_NS;
      if (slowed) begin
        early = 5.37 + 10.0 * $floor((split - 5.37) / 10.0) - SKEW_NS;
        if (early < split - 2.0 * period + 0.01) begin
          fail("bench error: no pclk edge within two clk cycles ahead of the split edge");
        end
      end
      split_made = pclk_distance(split) >= 0.01 && (!slowed || clk_distance(early) >= 0.01);
      if (split_made) fork
        begin
          if (offset >= 0) begin
            #(take - 0.1 * period - $realtime);
            if (copies[1].u_apb_core.start !== 1'b1) begin
              fail("bench error: the core does not take the request at the predicted edge");
            end
          end
        end
        begin
          #(early - $realtime);
          apb_fall = 2'b01;
          #(split + SKEW_NS - $realtime);
          apb_fall = 2'b11;
          #(SKEW_NS);
          mix_core_side(core_mix[mix]);
          presetn = 1'b0;
          apb_fall = 2'b00;
          #(reset_length());
          step_off_edges();
          presetn = 1'b1;
        end
      join
    end
  endtask

  // APB reset split as the core takes a RELEASE or a counter clear
  task apb_reset_split(input integer operation, input integer offset, input integer mix, input integer follow);
    integer     errors_before;
    integer     pulses_before;
    integer     pulses;
    integer     attempts;
    reg  [11:0] address;
    reg  [31:0] data;
    reg  [8:0]  target;
    string      name;
    begin
      errors_before = errors;
      case (operation)
        0: begin
          address = 12'h004;
          data = 32'h130;
          name = "RELEASE 0x130";
        end
        1: begin
          address = 12'h00C;
          data = 32'h0;
          name = "CONFLICTS clear";
        end
        default: begin
          address = 12'h010;
          data = 32'h0;
          name = "VIOLATIONS clear";
        end
      endcase
      case_errors = errors;
      case_label = $sformatf("APB reset %0s the edge that takes a %0s, %0s, following copy %s: ",
                             offset < 0 ? "one edge before" : (offset > 0 ? "one edge after" : "at"),
                             name, core_mix_name[mix], follow ? "B" : "A");
      split_made = 1'b0;
      attempts = 0;
      while (!split_made && attempts < 8) begin
        attempts = attempts + 1;
        realign_copies(9'h1E0, 9'h0F0);
        base = follow;

        // Load both counters with a value that a partial clear would change
        @(negedge clk);
        copies[0].u_apb_core.conflicts_q = CONFLICTS_START;
        copies[1].u_apb_core.conflicts_q = CONFLICTS_START;
        copies[0].u_apb_core.violations_q = VIOLATIONS_START;
        copies[1].u_apb_core.violations_q = VIOLATIONS_START;
        check_aligned();
        pulses_before = release_pulses;
        expected_index = 9'h130;
        watch_index = 1'b1;

        // Start the access and split presetn under it, which abandons it
        fork
          apb_access(1'b1, address, data);
          split_at_take(offset, mix);
        join
        repeat (5) @(posedge pclk);
        watch_index = 1'b0;
      end
      if (!split_made) begin
        fail("bench error: no phase found for the split");
      end

      // The request acts whole or not at all
      pulses = release_pulses - pulses_before;
      if (pulses > 1) begin
        fail("the core released more than once");
      end
      if (operation == 0 && stub_rel !== (pulses == 0 ? 9'h0F0 : 9'h130)) begin
        fail($sformatf("release index 0x%03h after %0d releases", stub_rel, pulses));
      end
      if (operation != 0 && pulses != 0) begin
        fail("a counter clear released descriptors");
      end
      apb_read(12'h00C);
      expect_done(1'b0, rdata, "CONFLICTS read after the APB reset");
      expect_crossing_waits("CONFLICTS read after the APB reset");
      if (rdata !== CONFLICTS_START && !(operation == 1 && rdata === 32'd0)) begin
        fail($sformatf("CONFLICTS reads 0x%08h, neither cleared nor untouched", rdata));
      end
      apb_read(12'h010);
      expect_done(1'b0, rdata, "VIOLATIONS read after the APB reset");
      if (rdata !== VIOLATIONS_START && !(operation == 2 && rdata === 32'd0)) begin
        fail($sformatf("VIOLATIONS reads 0x%08h, neither cleared nor untouched", rdata));
      end

      // Release again from wherever the core stands
      apb_read(12'h004);
      expect_done(1'b0, 32'h0, "RELEASE after the APB reset");
      target = stub_rel + 9'h10;
      pulses_before = release_pulses;
      apb_write(12'h004, {23'd0, target});
      expect_done(1'b0, 32'h0, "RELEASE write after the APB reset");
      expect_crossing_waits("RELEASE write after the APB reset");
      if (stub_rel !== target || release_pulses != pulses_before + 1) begin
        fail("RELEASE write after the APB reset did not act once");
      end
      end_case(errors_before);
    end
  endtask

  // Latest rst_n fall before the completing edge of a RELEASE write that still completes normally
  // Each try starts a whole number of 147 pclk cycles after the reference access, where the two
  // clocks are in the same phase again, so every try would complete at the reference edge.
  localparam real PHASE_REPEAT = 1470.0;

  task measure_core_reset_window(input integer round, output real latest_normal, output real first_error);
    real    start;
    real    completion;
    real    ahead;
    real    fall;
    integer step;
    integer tries;
    reg     mixed_outcome;
    reg     normal;
    begin
      realign_copies(9'd200, 9'd10);
      base = 0;
      repeat (round) @(posedge pclk);
      @(posedge pclk);
      #1;
      start = $realtime - 1.0;
      apb_access_now(1'b1, 12'h004, 32'd50);
      expect_done(1'b0, 32'h0, "reference RELEASE write");
      completion = done_time - start;
      latest_normal = 0.0;
      first_error = 0.0;
      mixed_outcome = 1'b0;
      tries = 0;
      for (step = 0; 0.5 + step < completion - 1.5; step = step + 1) begin
        ahead = 0.5 + step;
        realign_copies(9'd200, 9'd10);
        tries = tries + 1;
        #(start + PHASE_REPEAT * tries + 1.0 - $realtime);
        fork
          apb_access_now(1'b1, 12'h004, 32'd50);
          begin
            #(completion - 1.0 - ahead);
            step_off_edges();
            fall = start + PHASE_REPEAT * tries + completion - $realtime;
            rst_n = 1'b0;
            #(reset_length());
            step_off_edges();
            rst_n = 1'b1;
          end
        join
        normal = done && !rerr;
        if (!done) begin
          fail($sformatf("access with rst_n falling %0.3f ns before its end not completed", fall));
        end else if (!rerr) begin
          if (done_time - (start + PHASE_REPEAT * tries) != completion) begin
            fail($sformatf("access with rst_n falling %0.3f ns before its end completed normally at another edge", fall));
          end
          if (first_error != 0.0) begin
            mixed_outcome = 1'b1;
          end else begin
            latest_normal = fall;
          end
        end else if (first_error == 0.0) begin
          first_error = fall;
        end
        repeat (5) @(posedge pclk);
        apb_read(12'h004);
        expect_done(1'b0, normal ? 32'd50 : 32'd10, "RELEASE after the access that met rst_n");
      end
      $display("measure: RELEASE write completing at pclk edge %0d: normal with rst_n falling up to %0.3f ns before that edge, pslverr from %0.3f ns%0s",
               $rtoi(completion / 10.0 + 0.5), latest_normal, first_error, mixed_outcome ? ", then normal again" : "");
      if (mixed_outcome) begin
        fail("normal completions after a failed one in the rst_n sweep");
      end
    end
  endtask

  integer     i;
  integer     follow;
  integer     operation;
  integer     offset;
  real        latest_normal;
  real        first_error;
  real        window_low;
  real        window_high;
  integer     k;
  integer     pulses_before;
  real        delay;
  reg [8:0]   shadow;
  reg [31:0]  value;

  initial begin
    errors = 0;
    shown = 0;
    case_errors = 0;
    case_label = "";
    base = 0;
    core_fall = 2'b00;
    apb_fall = 2'b00;
    stale_window = 1'b0;
    watch_index = 1'b0;
    stale_pulses = 0;
    expected_index = 9'd0;
    max_waits = 0;
    ccount = 16;
    release_pulses = 0;
    event_rate = 30;
    for (i = 0; i < 20; i = i + 1) begin
      conflicts_sum[i] = 0;
      violations_sum[i] = 0;
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    stub_next = 9'd100;
    #60;
    rst_n = 1'b1;
    #7;
    presetn = 1'b1;
    #40;

    $display("test: reset values");
    apb_read(12'h000);
    expect_done(1'b0, 32'h3, "CTRL reset value");
    expect_no_wait("CTRL read");
    apb_read(12'h004);
    expect_done(1'b0, 32'h0, "RELEASE reset value");
    apb_read(12'h008);
    expect_done(1'b0, 32'h0, "STATUS idle");
    expect_no_wait("STATUS read");

    $display("test: CTRL write reaches the core");
    apb_write(12'h000, 32'hFFFFFFFE);
    expect_done(1'b0, 32'h0, "CTRL write");
    expect_no_wait("CTRL write");
    repeat (4) @(posedge clk);
    #0.1;
    if (ing_enable !== 1'b0 || cnt_enable !== 1'b1) begin
      fail("CTRL bits not in the core four cycles after the write");
    end
    apb_read(12'h000);
    expect_done(1'b0, 32'h2, "CTRL read back");
    apb_write(12'h000, 32'h3);

    $display("test: unmapped and unaligned addresses");
    apb_read(12'h014);
    expect_done(1'b1, 32'h0, "read of 0x014");
    expect_no_wait("unmapped read");
    apb_read(12'hFFC);
    expect_done(1'b1, 32'h0, "read of 0xFFC");
    apb_read(12'h001);
    expect_done(1'b1, 32'h0, "read of 0x001");
    apb_read(12'h006);
    expect_done(1'b1, 32'h0, "read of 0x006");
    apb_write(12'h00E, 32'h1);
    expect_done(1'b1, 32'h0, "write of 0x00E");
    apb_write(12'h002, 32'h0);
    expect_done(1'b1, 32'h0, "write of 0x002");
    apb_read(12'h000);
    expect_done(1'b0, 32'h3, "CTRL after unaligned write");
    apb_write(12'h008, 32'hFFFFFFFF);
    expect_done(1'b0, 32'h0, "write of STATUS");
    expect_no_wait("STATUS write");

    $display("test: RELEASE writes");
    pulses_before = release_pulses;
    apb_write(12'h004, 32'h0000_0032);
    expect_done(1'b0, 32'h0, "RELEASE write in range");
    expect_crossing_waits("RELEASE write");
    if (stub_rel != 9'd50 || release_pulses != pulses_before + 1) begin
      fail("RELEASE write did not reach the writer once");
    end
    apb_read(12'h004);
    expect_done(1'b0, 32'd50, "RELEASE read back");
    expect_no_wait("RELEASE read");
    apb_write(12'h004, 32'h0000_0070);
    expect_done(1'b1, 32'h0, "RELEASE write out of range");
    if (stub_rel != 9'd50) begin
      fail("rejected RELEASE write changed the release index");
    end
    apb_read(12'h004);
    expect_done(1'b0, 32'd50, "RELEASE after rejected write");
    apb_write(12'h004, 32'h0000_0031);
    expect_done(1'b1, 32'h0, "RELEASE write behind the index");
    apb_write(12'h004, 32'hFFFF_FE64);
    expect_done(1'b0, 32'h0, "RELEASE write with high bits set");
    if (stub_rel != 9'd100) begin
      fail("RELEASE index not taken from bits [8:0]");
    end

    $display("test: counters");
    clear_start = ccount;
    apb_write(12'h00C, 32'h0);
    clear_end = ccount;
    expect_done(1'b0, 32'h0, "CONFLICTS clear");
    expect_crossing_waits("CONFLICTS clear");
    for (i = 0; i < 6; i = i + 1) begin
      #(50 + $urandom % 100);
      apb_read(12'h00C);
      expect_done(1'b0, rdata, "CONFLICTS read");
      expect_crossing_waits("CONFLICTS read");
      check_count(rdata, 1, "CONFLICTS count");
    end
    clear_start = ccount;
    apb_write(12'h010, 32'h5);
    clear_end = ccount;
    expect_done(1'b0, 32'h0, "VIOLATIONS clear");
    for (i = 0; i < 6; i = i + 1) begin
      #(50 + $urandom % 100);
      apb_read(12'h010);
      expect_done(1'b0, rdata, "VIOLATIONS read");
      check_count(rdata, 0, "VIOLATIONS count");
    end
    if (rdata == 32'd0) begin
      fail("no violations counted");
    end

    $display("test: CNT_EN low stops the counters");
    apb_write(12'h000, 32'h1);
    #20;
    apb_write(12'h00C, 32'h0);
    apb_write(12'h010, 32'h0);
    #300;
    apb_read(12'h00C);
    expect_done(1'b0, 32'h0, "CONFLICTS with CNT_EN low");
    apb_read(12'h010);
    expect_done(1'b0, 32'h0, "VIOLATIONS with CNT_EN low");
    apb_write(12'h000, 32'h3);

    $display("test: counters saturate");
    @(negedge clk);
    copies[0].u_apb_core.conflicts_q = 32'hFFFF_FF00;
    copies[0].u_apb_core.violations_q = 32'hFFFF_FFF0;
    copies[1].u_apb_core.conflicts_q = 32'hFFFF_FF00;
    copies[1].u_apb_core.violations_q = 32'hFFFF_FFF0;
    #400;
    apb_read(12'h00C);
    expect_done(1'b0, 32'hFFFF_FFFF, "CONFLICTS saturated");
    apb_read(12'h010);
    expect_done(1'b0, 32'hFFFF_FFFF, "VIOLATIONS saturated");
    clear_start = ccount;
    apb_write(12'h00C, 32'h0);
    apb_write(12'h010, 32'h0);
    clear_end = ccount;
    apb_read(12'h00C);
    check_count(rdata, 1, "CONFLICTS after clear from saturation");

    $display("test: back-to-back crossings");
    for (i = 0; i < 8; i = i + 1) begin
      apb_read(12'h00C);
      expect_done(1'b0, rdata, "back-to-back read");
      expect_crossing_waits("back-to-back read");
    end

    $display("test: core reset alone");
    @(negedge clk);
    stub_next = 9'd200;
    apb_write(12'h004, 32'd150);
    expect_done(1'b0, 32'h0, "RELEASE write before core reset");
    apb_write(12'h000, 32'h2);
    rst_n = 1'b0;
    #10;
    apb_read(12'h008);
    expect_done(1'b0, 32'h1, "STATUS in core reset");
    apb_write(12'h004, 32'd61);
    expect_done(1'b1, 32'h0, "RELEASE write in core reset");
    apb_read(12'h00C);
    expect_done(1'b1, 32'h0, "CONFLICTS read in core reset");
    apb_write(12'h010, 32'h0);
    expect_done(1'b1, 32'h0, "VIOLATIONS clear in core reset");
    apb_read(12'h000);
    expect_done(1'b0, 32'h2, "CTRL kept in core reset");
    #40;
    rst_n = 1'b1;
    #40;
    apb_read(12'h004);
    expect_done(1'b0, 32'd150, "RELEASE keeps the last accepted value");
    apb_read(12'h008);
    expect_done(1'b0, 32'h0, "STATUS after core reset");
    clear_start = 0;
    clear_end = 0;
    apb_read(12'h00C);
    expect_done(1'b0, rdata, "CONFLICTS after core reset");
    if (rdata > conflicts_sum[end_cycle]) begin
      fail("CONFLICTS not cleared by the core reset");
    end
    apb_write(12'h004, 32'd5);
    expect_done(1'b0, 32'h0, "RELEASE after core reset");
    if (stub_rel != 9'd5) begin
      fail("release not taken after core reset");
    end
    apb_write(12'h000, 32'h3);

    $display("test: core reset in each phase of a crossing");
    for (i = 0; i < 80; i = i + 1) begin
      delay = 0.5 + i * 0.61;
      shadow = copies[0].u_apb.release_q;
      pulses_before = release_pulses;
      fork
        begin
          if (i % 2 == 0) begin
            apb_write(12'h004, {23'd0, shadow + 9'd1});
          end else begin
            apb_read(12'h00C);
          end
        end
        begin
          #(delay + 10);
          pulse_core_reset(45);
        end
      join
      if (!done) begin
        fail("crossing access not completed across a core reset");
      end else if (rerr && rdata != 32'd0) begin
        fail("failed access returned data");
      end
      #100;
      apb_read(12'h004);
      if (i % 2 == 0 && rerr == 1'b0 && rdata[8:0] != shadow && rdata[8:0] != shadow + 9'd1) begin
        fail("RELEASE shadow corrupted");
      end
      apb_write(12'h004, 32'd7);
      expect_done(1'b0, 32'h0, "RELEASE write after core reset");
      expect_crossing_waits("RELEASE write after core reset");
      if (stub_rel != 9'd7) begin
        fail("crossing not recovered after core reset");
      end
      clear_start = ccount;
      apb_write(12'h00C, 32'h0);
      clear_end = ccount;
      apb_read(12'h00C);
      expect_done(1'b0, rdata, "CONFLICTS read after core reset");
      check_count(rdata, 1, "CONFLICTS after core reset in a crossing");
    end

    $display("test: APB reset in each phase of a crossing");
    for (i = 0; i < 80; i = i + 1) begin
      delay = 0.5 + i * 0.61;
      @(negedge clk);
      stub_next = stub_rel + 9'd200;
      apb_write(12'h000, 32'h0);
      pulses_before = release_pulses;
      shadow = stub_rel;
      fork
        begin
          if (i % 2 == 0) begin
            apb_write(12'h004, {23'd0, shadow + 9'd1});
          end else begin
            apb_write(12'h00C, 32'h0);
          end
        end
        begin
          #(delay + 10);
          presetn = 1'b0;
          #45;
          presetn = 1'b1;
        end
      join
      #30;
      if (release_pulses > pulses_before + 1) begin
        fail("release acted twice");
      end
      if (release_pulses == pulses_before && stub_rel != shadow) begin
        fail("release index moved without a release");
      end
      apb_read(12'h000);
      expect_done(1'b0, 32'h3, "CTRL after APB reset");
      apb_read(12'h004);
      expect_done(1'b0, 32'h0, "RELEASE after APB reset");
      shadow = stub_rel + 9'd2;
      apb_write(12'h004, {23'd0, shadow});
      expect_done(1'b0, 32'h0, "RELEASE write after APB reset");
      expect_crossing_waits("RELEASE write after APB reset");
      if (stub_rel != shadow) begin
        fail("crossing not recovered after APB reset");
      end
      apb_read(12'h004);
      expect_done(1'b0, {23'd0, shadow}, "RELEASE read after APB reset");
      clear_start = ccount;
      apb_write(12'h010, 32'h0);
      clear_end = ccount;
      apb_read(12'h010);
      expect_done(1'b0, rdata, "VIOLATIONS read after APB reset");
      check_count(rdata, 0, "VIOLATIONS after APB reset");
    end
    @(negedge clk);
    stub_next = 9'd100;

    $display("test: access in the first pclk cycle after presetn rises");
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    #45;
    @(posedge pclk);
    #0.5;
    presetn = 1'b1;
    #0.5;
    apb_access_now(1'b0, 12'h000, 32'd0);
    expect_done(1'b0, 32'h3, "CTRL read right after APB reset");
    for (k = 0; k < 4; k = k + 1) begin
      @(posedge pclk);
      #1;
      presetn = 1'b0;
      #45;
      @(posedge pclk);
      #(0.5 + k * 2);
      presetn = 1'b1;
      #0.5;
      apb_access_now(1'b1, 12'h004, 32'd20 + k);
      expect_done(1'b0, 32'h0, "RELEASE write right after APB reset");
      if (stub_rel != 9'd20 + k) begin
        fail("RELEASE write right after APB reset lost");
      end
    end

    $display("test: access in the first cycles after rst_n rises");
    for (k = 0; k < 6; k = k + 1) begin
      @(posedge pclk);
      #1;
      rst_n = 1'b0;
      #45;
      @(posedge pclk);
      #(0.5 + k * 1.7);
      rst_n = 1'b1;
      apb_write(12'h004, 32'd3);
      if (!done) begin
        fail("access after core reset not completed");
      end else if (!rerr && stub_rel != 9'd3) begin
        fail("access after core reset completed without effect");
      end else if (rerr && stub_rel != 9'd0) begin
        fail("failed access after core reset had an effect");
      end
      #100;
    end

    $display("test: crossing access started while the core leaves reset");
    for (k = 0; k < 60; k = k + 1) begin
      @(posedge pclk);
      #1;
      rst_n = 1'b0;
      #45;
      @(posedge pclk);
      #1;
      fork
        apb_access_now(1'b1, 12'h004, 32'd3);
        begin
          #(k * 0.53);
          rst_n = 1'b1;
        end
      join
      if (!done) begin
        fail("access across the core reset release not completed");
      end else if (rerr && stub_rel != 9'd0) begin
        fail("failed access across the core reset release had an effect");
      end else if (!rerr && stub_rel != 9'd3) begin
        fail("access across the core reset release completed without effect");
      end
      #100;
    end

    $display("test: both resets together");
    rst_n = 1'b0;
    presetn = 1'b0;
    #45;
    presetn = 1'b1;
    #3;
    rst_n = 1'b1;
    #40;
    apb_read(12'h004);
    expect_done(1'b0, 32'h0, "RELEASE after both resets");
    apb_write(12'h004, 32'd4);
    expect_done(1'b0, 32'h0, "RELEASE write after both resets");
    apb_read(12'h008);
    expect_done(1'b0, 32'h0, "STATUS after both resets");


    $display("test: core reset split at each pclk edge of a RELEASE write");
    build_mixes();
    shown = 0;
    split_cases = 0;
    split_failed = 0;
    split_differs = 0;
    for (k = 1; k <= 8; k = k + 1) begin
      for (i = 0; i < apb_mixes; i = i + 1) begin
        for (follow = 0; follow < 2; follow = follow + 1) begin
          core_reset_split(k, i, follow);
        end
      end
    end
    base = 0;
    $display("test: %0d cases, %0d failed, %0d with the APB side's registers split", split_cases, split_failed, split_differs);

    // Stop the counted events, so that a counter holds its value unless it is cleared
    $display("test: APB reset split as the core takes a crossing request");
    shown = 0;
    event_rate = 0;
    repeat (8) @(posedge clk);
    split_cases = 0;
    split_failed = 0;
    split_differs = 0;
    for (operation = 0; operation < 3; operation = operation + 1) begin
      for (offset = -1; offset <= 1; offset = offset + 1) begin
        for (i = 0; i < core_mixes; i = i + 1) begin
          for (follow = 0; follow < 2; follow = follow + 1) begin
            apb_reset_split(operation, offset, i, follow);
          end
        end
      end
    end
    base = 0;
    $display("test: %0d cases, %0d failed, %0d with the core side's registers split", split_cases, split_failed, split_differs);

    $display("test: APB reset split as the core takes a crossing request, clk slowed to %0.3f ns", 2.0 * SLOW_HALF);
    shown = 0;
    @(negedge clk);
    clk_half = SLOW_HALF;
    slowed = 1'b1;
    repeat (4) @(posedge clk);
    split_cases = 0;
    split_failed = 0;
    split_differs = 0;
    for (operation = 0; operation < 3; operation = operation + 1) begin
      for (offset = -1; offset <= 1; offset = offset + 1) begin
        for (i = 0; i < core_mixes; i = i + 1) begin
          for (follow = 0; follow < 2; follow = follow + 1) begin
            apb_reset_split(operation, offset, i, follow);
          end
        end
      end
    end
    base = 0;
    @(negedge clk);
    clk_half = 0.588;
    slowed = 1'b0;
    repeat (4) @(posedge clk);
    event_rate = 30;
    $display("test: %0d cases, %0d failed, %0d with the core side's registers split", split_cases, split_failed, split_differs);

    // Sweep rst_n at three phases of clk against pclk, a third of a clk period apart
    $display("test: rst_n swept over the end of a RELEASE write");
    shown = 0;
    window_low = 1000.0;
    window_high = 0.0;
    for (k = 0; k < 3; k = k + 1) begin
      measure_core_reset_window(49 * k, latest_normal, first_error);
      if (latest_normal < window_low) begin
        window_low = latest_normal;
      end
      if (latest_normal > window_high) begin
        window_high = latest_normal;
      end
    end
    $display("measure: a RELEASE write completes normally when rst_n falls within the last %0d pclk cycles before its completing edge (latest fall %0.3f to %0.3f ns before it)",
             $rtoi($ceil(window_low / 10.0)), window_low, window_high);

    $display("%0d release pulses, at most %0d wait states on a crossing, %0d errors", release_pulses, max_waits, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10000000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
