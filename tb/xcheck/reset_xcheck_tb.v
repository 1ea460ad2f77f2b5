// Four-state reset testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  // The specification's shortest reset: 32 clk cycles and 4 pclk cycles
  localparam real RESET_NS = 40.0;
  localparam integer REPORT_LIMIT = 20;

  reg          clk;
  reg          pclk;
  reg          rst_n;
  reg          presetn;
  reg  [7:0]   eng_req_valid;
  reg  [7:0]   eng_req_bind;
  reg  [31:0]  eng_req_tag;
  reg  [127:0] eng_req_offset;
  reg  [15:0]  eng_req_size;
  reg          ing_valid;
  reg  [511:0] ing_data;
  reg          ing_sop;
  reg          ing_eop;
  reg  [5:0]   ing_bytes;
  reg  [23:0]  ing_time;
  reg  [7:0]   ing_port;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;

  wire [27:0]  scan_out;
  wire [7:0]   eng_req_credit;
  wire [7:0]   eng_rsp_valid;
  wire [31:0]  eng_rsp_tag;
  wire [255:0] eng_rsp_data;
  wire [7:0]   eng_rsp_error;
  wire         eng_pkt_valid;
  wire [7:0]   eng_pkt_desc;
  wire [15:0]  eng_pkt_length;
  wire [7:0]   eng_pkt_port;
  wire [23:0]  eng_pkt_time;
  wire         ing_ready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // scan_en is a mode pin, held at 0 as in functional use
  gxb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (28'bx),
    .scan_out       (scan_out),
    .eng_req_valid  (eng_req_valid),
    .eng_req_bind   (eng_req_bind),
    .eng_req_tag    (eng_req_tag),
    .eng_req_offset (eng_req_offset),
    .eng_req_size   (eng_req_size),
    .eng_req_credit (eng_req_credit),
    .eng_rsp_valid  (eng_rsp_valid),
    .eng_rsp_tag    (eng_rsp_tag),
    .eng_rsp_data   (eng_rsp_data),
    .eng_rsp_error  (eng_rsp_error),
    .eng_pkt_valid  (eng_pkt_valid),
    .eng_pkt_desc   (eng_pkt_desc),
    .eng_pkt_length (eng_pkt_length),
    .eng_pkt_port   (eng_pkt_port),
    .eng_pkt_time   (eng_pkt_time),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_bytes      (ing_bytes),
    .ing_time       (ing_time),
    .ing_port       (ing_port),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // Clocks at their functional periods
  initial clk = 1'b0;
  always #0.588 clk = ~clk;
  initial pclk = 1'b0;
  always #5 pclk = ~pclk;

  reg [8*12-1:0] phase;
  reg            checking;
  integer        samples;
  integer        unknown_bits;
  integer        traffic_errors;
  integer        credits [0:7];
  integer        responses;
  integer        notices;
  integer        apb_done;
  reg [7:0]      notice_desc;
  integer        count_engine;
  integer        engine;

  // Report one unknown bit of an output
  task unknown(input [8*16-1:0] name, input integer bit_index);
    begin
      if (unknown_bits < REPORT_LIMIT) begin
        $display("reset_xcheck: %0s %0s[%0d] is unknown at %0.3f ns", phase, name, bit_index,
                 $realtime);
      end
      unknown_bits = unknown_bits + 1;
    end
  endtask

  task check_bits(input [8*16-1:0] name, input [255:0] value, input integer width);
    integer index;
    begin
      for (index = 0; index < width; index = index + 1) begin
        if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
          unknown(name, index);
        end
      end
    end
  endtask

  // Check the control outputs always, and the other data buses while their valid is high
  always @(negedge clk or negedge pclk) begin
    if (checking) begin
      samples = samples + 1;
      check_bits("ing_ready", ing_ready, 1);
      check_bits("eng_req_credit", eng_req_credit, 8);
      check_bits("eng_rsp_valid", eng_rsp_valid, 8);
      check_bits("eng_rsp_error", eng_rsp_error, 8);
      check_bits("eng_pkt_valid", eng_pkt_valid, 1);
      check_bits("apb_pready", apb_pready, 1);
      check_bits("apb_pslverr", apb_pslverr, 1);
      // Response tag and data are zero in every field whose valid is low, so they must
      // always be known
      check_bits("eng_rsp_tag", eng_rsp_tag, 32);
      check_bits("eng_rsp_data", eng_rsp_data, 256);
      if (eng_pkt_valid === 1'b1) begin
        check_bits("eng_pkt_desc", eng_pkt_desc, 8);
        check_bits("eng_pkt_length", eng_pkt_length, 16);
        check_bits("eng_pkt_port", eng_pkt_port, 8);
        check_bits("eng_pkt_time", eng_pkt_time, 24);
      end
      if (apb_pready === 1'b1) begin
        check_bits("apb_prdata", apb_prdata, 32);
      end
    end
  end

  // Count the events that the traffic waits for
  always @(posedge clk) begin
    for (count_engine = 0; count_engine < 8; count_engine = count_engine + 1) begin
      if (eng_req_credit[count_engine] === 1'b1) begin
        credits[count_engine] = credits[count_engine] + 1;
      end
      if (eng_rsp_valid[count_engine] === 1'b1) begin
        responses = responses + 1;
      end
    end
    if (eng_pkt_valid === 1'b1) begin
      notices = notices + 1;
      notice_desc = eng_pkt_desc;
    end
  end

  // Input groups at rest: handshakes low and every data input unknown
  task core_unknown;
    begin
      eng_req_valid = 8'bx;
      eng_req_bind = 8'bx;
      eng_req_tag = 32'bx;
      eng_req_offset = 128'bx;
      eng_req_size = 16'bx;
      ing_valid = 1'bx;
      ing_data = 512'bx;
      ing_sop = 1'bx;
      ing_eop = 1'bx;
      ing_bytes = 6'bx;
      ing_time = 24'bx;
      ing_port = 8'bx;
    end
  endtask

  task core_idle;
    begin
      core_unknown;
      eng_req_valid = 8'd0;
      ing_valid = 1'b0;
    end
  endtask

  task apb_unknown;
    begin
      apb_psel = 1'bx;
      apb_penable = 1'bx;
      apb_pwrite = 1'bx;
      apb_paddr = 12'bx;
      apb_pwdata = 32'bx;
    end
  endtask

  task apb_idle;
    begin
      apb_unknown;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task clear_counts;
    begin
      for (engine = 0; engine < 8; engine = engine + 1) begin
        credits[engine] = 0;
      end
      responses = 0;
      notices = 0;
      apb_done = 0;
    end
  endtask

  task traffic_error(input [8*48-1:0] message);
    begin
      $display("reset_xcheck: %0s %0s", phase, message);
      traffic_errors = traffic_errors + 1;
    end
  endtask

  // Wait for a number of responses, at most 64 cycles
  task wait_responses(input integer count);
    integer cycles;
    begin
      cycles = 0;
      while (responses < count && cycles < 64) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      #0.1;
      if (responses < count) begin
        traffic_error("engine responses missing");
      end
    end
  endtask

  // Send one request from every engine, with every field known
  task engine_requests(input binding, input [15:0] offset);
    begin
      @(posedge clk);
      #0.1;
      eng_req_valid = 8'hff;
      eng_req_bind = {8{binding}};
      eng_req_tag = 32'h76543210;
      eng_req_offset = {8{offset}};
      eng_req_size = {8{2'd1}};
      @(posedge clk);
      #0.1;
      core_idle;
    end
  endtask

  // One packet, then on each engine a load unbound, a bind to the packet and a load of it
  task core_traffic;
    integer cycles;
    begin
      cycles = 0;
      while (ing_ready !== 1'b1 && cycles < 64) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      #0.1;
      if (ing_ready !== 1'b1) begin
        traffic_error("ing_ready stays low");
      end
      ing_valid = 1'b1;
      ing_sop = 1'b1;
      ing_eop = 1'b1;
      ing_bytes = 6'd16;
      ing_data = {32{16'h5aa5}};
      ing_time = 24'h123456;
      ing_port = 8'd3;
      @(posedge clk);
      #0.1;
      core_idle;

      // Loads may go once the initial credits have come
      cycles = 0;
      while (credits[7] < 4 && cycles < 64) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      if (credits[7] < 4) begin
        traffic_error("initial credits missing");
      end
      engine_requests(1'b0, 16'd0);
      wait_responses(8);
      if (notices != 1) begin
        traffic_error("packet notice missing");
      end
      engine_requests(1'b1, {8'd0, notice_desc});
      wait_responses(16);
      engine_requests(1'b0, 16'd2);
      wait_responses(24);
    end
  endtask

  // Read one register with the APB protocol, waiting at most 20 pclk cycles
  task apb_read(input [11:0] address);
    integer cycles;
    begin
      @(posedge pclk);
      #0.1;
      apb_psel = 1'b1;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      @(posedge pclk);
      #0.1;
      apb_penable = 1'b1;

      // Sample pready between edges, so that the edge after a high sample completes
      cycles = 0;
      @(negedge pclk);
      while (apb_pready !== 1'b1 && cycles < 20) begin
        @(negedge pclk);
        cycles = cycles + 1;
      end
      if (apb_pready === 1'b1) begin
        apb_done = apb_done + 1;
      end else begin
        traffic_error("APB read does not complete");
      end
      @(posedge pclk);
      #0.1;
      apb_idle;
    end
  endtask

  task apb_traffic;
    begin
      repeat (4) @(posedge pclk);
      apb_read(12'h000);
      apb_read(12'h004);
      apb_read(12'h008);
      apb_read(12'h00c);
      apb_read(12'h010);
      apb_read(12'h014);
    end
  endtask

  task report_phase;
    begin
      $display("reset_xcheck: %0s done, %0d responses, %0d notices, %0d APB reads, %0d unknown bits so far",
               phase, responses, notices, apb_done, unknown_bits);
    end
  endtask

  // Run for a number of clk cycles after a release
  task settle(input integer cycles);
    begin
      repeat (cycles) @(posedge clk);
    end
  endtask

  initial begin
    samples = 0;
    unknown_bits = 0;
    traffic_errors = 0;
    checking = 1'b0;
    clear_counts;

    // Power up with every input and all state unknown, then assert both resets
    phase = "both";
    rst_n = 1'bx;
    presetn = 1'bx;
    core_unknown;
    apb_unknown;
    #2;
    $display("reset_xcheck: both resets from power-up, released together");
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    checking = 1'b1;
    core_idle;
    apb_idle;
    rst_n = 1'b1;
    presetn = 1'b1;
    fork
      core_traffic;
      apb_traffic;
    join
    settle(100);
    report_phase;

    // Core reset alone, with the engine and ingress inputs unknown during it
    phase = "core";
    $display("reset_xcheck: core reset alone");
    clear_counts;
    core_unknown;
    rst_n = 1'b0;
    #(RESET_NS);
    core_idle;
    rst_n = 1'b1;
    fork
      core_traffic;
      apb_traffic;
    join
    settle(100);
    report_phase;

    // APB reset alone, with the APB inputs unknown during it
    phase = "apb";
    $display("reset_xcheck: APB reset alone");
    clear_counts;
    apb_unknown;
    presetn = 1'b0;
    #(RESET_NS);
    apb_idle;
    presetn = 1'b1;
    fork
      apb_traffic;
      begin
        engine_requests(1'b0, 16'd4);
        wait_responses(8);
      end
    join
    settle(100);
    report_phase;

    // Both resets again, released APB first and the core 25 ns later
    phase = "staggered";
    $display("reset_xcheck: both resets, presetn released first");
    clear_counts;
    core_unknown;
    apb_unknown;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    apb_idle;
    presetn = 1'b1;
    #25;
    core_idle;
    rst_n = 1'b1;
    fork
      core_traffic;
      apb_traffic;
    join
    settle(100);
    report_phase;

    if (unknown_bits == 0 && traffic_errors == 0) begin
      $display("RESET XCHECK PASS: 4 resets, %0d samples, no control output unknown", samples);
    end else begin
      $display("RESET XCHECK FAIL: %0d unknown output bits, %0d traffic errors in %0d samples",
               unknown_bits, traffic_errors, samples);
    end
    $finish;
  end

endmodule
