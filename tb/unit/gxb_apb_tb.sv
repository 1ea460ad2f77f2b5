// APB slave and crossing unit testbench

`timescale 1ns/1ps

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
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  reg  [3:0]   stat_replay0;
  reg  [3:0]   stat_replay1;
  reg  [3:0]   stat_replay2;
  reg  [3:0]   stat_replay3;
  reg  [3:0]   viol_count;

  wire         core_rst_n;
  wire         apb_rst_n;
  wire         apb_rst_n_core;
  wire         core_rst_n_apb;
  wire         ctrl_ing_en;
  wire         ctrl_cnt_en;
  wire         ing_enable;
  wire         cnt_enable;
  wire         xreq;
  wire [2:0]   xop;
  wire [8:0]   xdata;
  wire         xack;
  wire [31:0]  xrdata;
  wire         xerr;
  wire         rel_wr_valid;
  wire [8:0]   rel_wr_index;
  wire         rel_wr_error;

  // Resets and control bits as the top connects them
  gxb_reset_sync u_core_reset (.clk(clk), .arst_n(rst_n), .rst_n_out(core_rst_n));
  gxb_reset_sync u_apb_reset (.clk(pclk), .arst_n(presetn), .rst_n_out(apb_rst_n));
  gxb_reset_sync u_apb_reset_core (.clk(clk), .arst_n(presetn), .rst_n_out(apb_rst_n_core));
  gxb_reset_sync u_core_reset_apb (.clk(pclk), .arst_n(rst_n), .rst_n_out(core_rst_n_apb));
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

  gxb_apb_core u_core (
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

  // Writer's release check, as the ingress writer answers it
  reg  [8:0] stub_rel;
  reg  [8:0] stub_next;
  integer    release_pulses;

  assign rel_wr_error = ((rel_wr_index - stub_rel) & 9'h1FF) > ((stub_next - stub_rel) & 9'h1FF);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      stub_rel <= 9'd0;
    end else if (rel_wr_valid && !rel_wr_error) begin
      stub_rel <= rel_wr_index;
    end
    if (rel_wr_valid) begin
      release_pulses = release_pulses + 1;
    end
  end

  integer errors;

  // Closed APB response during an APB reset
  always @(negedge presetn) begin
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

  // Report a mismatch
  task fail(input string what);
    begin
      errors = errors + 1;
      if (errors <= 30) begin
        $display("ERROR at %0t: %0s", $time, what);
      end
    end
  endtask

  // Clocks, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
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

  always @(posedge clk) begin
    ccount = ccount + 1;
    if (!core_rst_n) begin
      conflicts_sum[ccount] = 0;
      violations_sum[ccount] = 0;
    end else begin
      conflicts_sum[ccount] = conflicts_sum[ccount - 1] + (cnt_enable ? (stat_replay0 + stat_replay1 + stat_replay2 + stat_replay3) : 0);
      violations_sum[ccount] = violations_sum[ccount - 1] + (cnt_enable ? viol_count : 0);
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
        fail({what, ": wrong pslverr"});
      end else if (rdata !== expected_data) begin
        $display("  read %h, expected %h", rdata, expected_data);
        fail({what, ": wrong read data"});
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
      if (waits > max_waits) begin
        max_waits = waits;
      end
      if (waits > 8) begin
        $display("  %0d wait states", waits);
        fail({what, ": more than 8 wait states"});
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
        $display("  count %0d outside %0d to %0d", value, low, high);
        fail(what);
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

  integer     i;
  integer     k;
  integer     pulses_before;
  real        delay;
  reg [8:0]   shadow;
  reg [31:0]  value;

  initial begin
    errors = 0;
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
    u_core.conflicts_q = 32'hFFFF_FF00;
    u_core.violations_q = 32'hFFFF_FFF0;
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
      shadow = u_apb.release_q;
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
    #2000000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
