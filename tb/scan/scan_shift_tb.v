// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and flop probes, generated from the chain file
  `include "chains.vh"

  // Every chain gets at least 96 known bits out, and the last 64 edges check every flop
  localparam SHIFT_CYCLES = LONGEST + 96;
  localparam SNAPSHOTS = 64;

  reg                    clk;
  reg                    scan_en;
  reg  [CHAIN_COUNT-1:0] scan_in;
  wire [CHAIN_COUNT-1:0] scan_out;

  reg  [SHIFT_CYCLES-1:0] pattern [0:CHAIN_COUNT-1];
  reg  [SHIFT_CYCLES-1:0] observed [0:CHAIN_COUNT-1];
  integer                 flop_errors [0:CHAIN_COUNT-1];

  integer chain;
  integer edges;
  integer delay;
  integer measured;
  integer failed_chains;
  integer run;
  reg [31:0] state;
  reg value;

  // Hold every functional input at 0 and the resets inactive
`ifdef LEVEL_TOP
  gxb_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .eng_req_valid  (8'd0),
    .eng_req_bind   (8'd0),
    .eng_req_tag    (32'd0),
    .eng_req_offset (128'd0),
    .eng_req_size   (16'd0),
    .ing_valid      (1'b0),
    .ing_data       (512'd0),
    .ing_sop        (1'b0),
    .ing_eop        (1'b0),
    .ing_bytes      (6'd0),
    .ing_time       (24'd0),
    .ing_port       (8'd0),
    .pclk           (clk),
    .presetn        (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0)
  );
`else
  gxb_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .slice_id  (2'd0),
    .req_valid (8'd0),
    .req_word  (104'd0),
    .req_byte  (24'd0),
    .req_size  (16'd0),
    .req_tag   (32'd0),
    .wr_valid  (2'd0),
    .wr_odd    (1'b0),
    .wr_row    (9'd0),
    .wr_data   (128'd0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Run clk and pclk as one 10 ns shift clock. It starts high, so that every clock gate
  // latches scan_en before the first rising edge.
  initial clk = 1'b1;
  always #5 clk = ~clk;

  // Compare one flop with the bit that entered its chain position edges ago
  // After n edges the flop at position p holds pattern bit n - p, inverted when p is odd.
  task check_flop(input integer chain_number, input integer position, input value,
                  input integer edge_count, input [8*120-1:0] name);
    reg expected;
    begin
      expected = pattern[chain_number][edge_count - position] ^ position[0];
      if (value !== expected) begin
        if (flop_errors[chain_number] < 5) begin
          $display("scan_shift: chain %0d position %0d flop %0s is %b after %0d edges, expected %b",
                   chain_number, position, name, value, edge_count, expected);
        end
        flop_errors[chain_number] = flop_errors[chain_number] + 1;
      end
    end
  endtask

  // Test whether the output stream is the input stream delayed by a number of flops
  function fits(input integer chain_number, input integer flops);
    integer index;
    begin
      fits = 1'b1;
      for (index = flops; index < SHIFT_CYCLES && fits; index = index + 1) begin
        if (observed[chain_number][index] !== (pattern[chain_number][index - flops] ^ flops[0])) begin
          fits = 1'b0;
        end
      end
    end
  endfunction

  initial begin
    // Fill each chain's pattern with runs of 10 to 21 equal bits, their lengths drawn from
    // the chain's own xorshift sequence. The stream stays aperiodic, so a wrong length or a
    // misplaced flop still shows, but the flops and the logic behind them toggle far less
    // often than with random bits, which more than halves the run time of the top.
    for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
      state = 32'h2545f491 ^ (chain * 32'h9e3779b9);
      value = 1'b0;
      run = 0;
      for (edges = 0; edges < SHIFT_CYCLES; edges = edges + 1) begin
        if (run == 0) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          run = 10 + state % 12;
          value = ~value;
        end
        pattern[chain][edges] = value;
        run = run - 1;
      end
      flop_errors[chain] = 0;
    end
    scan_en = 1'b1;
    scan_in = {CHAIN_COUNT{1'b0}};
    $display("scan_shift: shifting %0d chains, %0d flops, %0d edges", CHAIN_COUNT, FLOP_COUNT,
             SHIFT_CYCLES);

    // Shift, sampling scan_out and driving scan_in at each falling edge
    for (edges = 0; edges < SHIFT_CYCLES; edges = edges + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
        observed[chain][edges] = scan_out[chain];
        scan_in[chain] = pattern[chain][edges];
      end
      if (edges >= SHIFT_CYCLES - SNAPSHOTS) begin
        check_flops(edges);
      end
      if (edges % 256 == 0 && edges > 0) begin
        $display("scan_shift: %0d of %0d edges", edges, SHIFT_CYCLES);
      end
    end

    // Measure each chain and compare it with the file
    failed_chains = 0;
    for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
      measured = 0;
      for (delay = 1; delay <= SHIFT_CYCLES - SNAPSHOTS && measured == 0; delay = delay + 1) begin
        if (fits(chain, delay)) begin
          measured = delay;
        end
      end
      if (measured == chain_length[chain] && flop_errors[chain] == 0) begin
        $display("scan_shift: chain %0d length %0d measured %0d, every flop in place, ok",
                 chain, chain_length[chain], measured);
      end else begin
        failed_chains = failed_chains + 1;
        if (measured == 0) begin
          $display("scan_shift: chain %0d length %0d, the output matches no delay of the input, FAIL",
                   chain, chain_length[chain]);
        end else begin
          $display("scan_shift: chain %0d length %0d measured %0d, %0d flop samples wrong, FAIL",
                   chain, chain_length[chain], measured, flop_errors[chain]);
        end
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, every length as in the chain file",
               CHAIN_COUNT, FLOP_COUNT);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains differ from the chain file",
               failed_chains, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
