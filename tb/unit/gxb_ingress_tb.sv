// Ingress writer unit testbench

`timescale 1ns/1ps

module gxb_ingress_tb;

  reg          clk;
  reg          rst_n;
  reg          ing_valid;
  wire         ing_ready;
  reg  [511:0] ing_data;
  reg          ing_sop;
  reg          ing_eop;
  reg  [5:0]   ing_bytes;
  reg  [23:0]  ing_time;
  reg  [7:0]   ing_port;
  reg          ing_enable;
  wire [1:0]   wr_valid;
  wire         wr_odd;
  wire [8:0]   wr_row;
  wire [127:0] wr_data0;
  wire [127:0] wr_data1;
  wire [127:0] wr_data2;
  wire [127:0] wr_data3;
  wire         desc_wr_en;
  wire [7:0]   desc_wr_index;
  wire [63:0]  desc_wr_data;
  wire         base_rd_en;
  wire [7:0]   base_rd_index;
  wire [63:0]  base_rd_data;
  wire [1:0]   base_rd_busy;
  wire [63:0]  rd_data0;
  wire [63:0]  rd_data1;
  wire         eng_pkt_valid;
  wire [7:0]   eng_pkt_desc;
  wire [15:0]  eng_pkt_length;
  wire [7:0]   eng_pkt_port;
  wire [23:0]  eng_pkt_time;
  wire [8:0]   desc_next;
  wire [8:0]   rel_index;
  reg          rel_wr_valid;
  reg  [8:0]   rel_wr_index;
  wire         rel_wr_error;

  gxb_ingress dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_bytes      (ing_bytes),
    .ing_time       (ing_time),
    .ing_port       (ing_port),
    .ing_enable     (ing_enable),
    .wr_valid       (wr_valid),
    .wr_odd         (wr_odd),
    .wr_row         (wr_row),
    .wr_data0       (wr_data0),
    .wr_data1       (wr_data1),
    .wr_data2       (wr_data2),
    .wr_data3       (wr_data3),
    .desc_wr_en     (desc_wr_en),
    .desc_wr_index  (desc_wr_index),
    .desc_wr_data   (desc_wr_data),
    .base_rd_en     (base_rd_en),
    .base_rd_index  (base_rd_index),
    .base_rd_data   (base_rd_data),
    .eng_pkt_valid  (eng_pkt_valid),
    .eng_pkt_desc   (eng_pkt_desc),
    .eng_pkt_length (eng_pkt_length),
    .eng_pkt_port   (eng_pkt_port),
    .eng_pkt_time   (eng_pkt_time),
    .desc_next      (desc_next),
    .rel_index      (rel_index),
    .rel_wr_valid   (rel_wr_valid),
    .rel_wr_index   (rel_wr_index),
    .rel_wr_error   (rel_wr_error)
  );

  gxb_desc_table u_table (
    .clk           (clk),
    .desc_wr_en    (desc_wr_en),
    .desc_wr_index (desc_wr_index),
    .desc_wr_data  (desc_wr_data),
    .base_rd_en    (base_rd_en),
    .base_rd_index (base_rd_index),
    .base_rd_data  (base_rd_data),
    .base_rd_busy  (base_rd_busy),
    .bind_rd_en    (2'b00),
    .bind_rd_row0  (7'd0),
    .bind_rd_row1  (7'd0),
    .rd_data0      (rd_data0),
    .rd_data1      (rd_data1)
  );

  integer errors;
  integer cycle;
  integer reset_age;

  // Report a mismatch
  task fail(input string what);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("ERROR at cycle %0d: %0s", cycle, what);
      end
    end
  endtask

  // Clock
  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Beat source queue
  localparam SOURCE_SIZE = 4096;
  reg  [511:0] source_data [0:SOURCE_SIZE-1];
  reg          source_sop [0:SOURCE_SIZE-1];
  reg          source_eop [0:SOURCE_SIZE-1];
  reg  [5:0]   source_bytes [0:SOURCE_SIZE-1];
  reg  [23:0]  source_time [0:SOURCE_SIZE-1];
  reg  [7:0]   source_port [0:SOURCE_SIZE-1];
  integer      source_head;
  integer      source_tail;
  integer      source_rate;

  // Queue one beat
  task push_beat(input sop, input eop, input [5:0] bytes);
    integer k;
    begin
      for (k = 0; k < 16; k = k + 1) begin
        source_data[source_tail % SOURCE_SIZE][32*k +: 32] = $urandom;
      end
      source_sop[source_tail % SOURCE_SIZE] = sop;
      source_eop[source_tail % SOURCE_SIZE] = eop;
      source_bytes[source_tail % SOURCE_SIZE] = bytes;
      source_time[source_tail % SOURCE_SIZE] = $urandom;
      source_port[source_tail % SOURCE_SIZE] = $urandom;
      source_tail = source_tail + 1;
    end
  endtask

  // Queue a well-formed packet
  task push_packet(input integer beats, input [5:0] bytes);
    integer b;
    begin
      for (b = 0; b < beats; b = b + 1) begin
        push_beat(b == 0, b == beats - 1, bytes);
      end
    end
  endtask

  // Offer the head beat at the falling edge
  always @(negedge clk) begin
    if (source_head != source_tail && ($urandom % 100) < source_rate) begin
      ing_valid <= 1'b1;
      ing_data <= source_data[source_head % SOURCE_SIZE];
      ing_sop <= source_sop[source_head % SOURCE_SIZE];
      ing_eop <= source_eop[source_head % SOURCE_SIZE];
      ing_bytes <= source_bytes[source_head % SOURCE_SIZE];
      ing_time <= source_time[source_head % SOURCE_SIZE];
      ing_port <= source_port[source_head % SOURCE_SIZE];
    end else begin
      ing_valid <= 1'b0;
      ing_data <= {16{$urandom}};
      ing_sop <= $urandom;
      ing_eop <= $urandom;
      ing_bytes <= $urandom;
    end
  end

  // Model of the ring. Packets get serial numbers in order of their first
  // beat; a serial below released_serial has been released.
  localparam SERIALS = 8192;
  integer      owner [0:1023];
  integer      packet_slots [0:SERIALS-1];
  integer      next_serial;
  integer      released_serial;
  integer      stored_serial;
  integer      used_slots;
  integer      next_slot;
  reg          model_open;
  integer      model_beats;
  integer      model_base;
  reg  [23:0]  model_time;
  reg  [7:0]   model_port;
  integer      model_serial;
  reg          enable_before;
  reg  [8:0]   rel_before;
  integer      accepted;
  integer      last_close_cycle;

  // Expected slice writes
  localparam WRITES = 512;
  reg  [511:0] write_data [0:WRITES-1];
  integer      write_slot [0:WRITES-1];
  integer      write_head;
  integer      write_tail;

  // Expected descriptors and notices
  localparam DESCS = 512;
  reg  [63:0]  desc_data [0:DESCS-1];
  integer      desc_serial [0:DESCS-1];
  integer      desc_close [0:DESCS-1];
  integer      desc_head;
  integer      desc_tail;
  reg  [63:0]  notice_data [0:DESCS-1];
  integer      notice_index [0:DESCS-1];
  integer      notice_close [0:DESCS-1];
  integer      notice_head;
  integer      notice_tail;

  // Clear the model after a reset
  task model_reset;
    integer n;
    begin
      for (n = 0; n < 1024; n = n + 1) begin
        owner[n] = -1;
      end
      next_serial = 0;
      released_serial = 0;
      stored_serial = 0;
      used_slots = 0;
      next_slot = 0;
      model_open = 1'b0;
      model_beats = 0;
      write_head = 0;
      write_tail = 0;
      desc_head = 0;
      desc_tail = 0;
      notice_head = 0;
      notice_tail = 0;
    end
  endtask

  // Expect the descriptor of a closed packet
  task close_packet(input integer serial, input integer base, input integer length, input [23:0] stamp, input [7:0] port, input truncated);
    begin
      desc_data[desc_tail % DESCS] = {5'd0, truncated, port, stamp, length[15:0], base[9:0]};
      desc_serial[desc_tail % DESCS] = serial;
      desc_close[desc_tail % DESCS] = cycle;
      desc_tail = desc_tail + 1;
      last_close_cycle = cycle;
    end
  endtask

  // Write one beat into the next slot
  task model_write(input [511:0] data);
    begin
      if (owner[next_slot] >= released_serial) begin
        fail("beat written into a slot of an unreleased packet");
      end
      owner[next_slot] = model_serial;
      packet_slots[model_serial % SERIALS] = packet_slots[model_serial % SERIALS] + 1;
      used_slots = used_slots + 1;
      write_data[write_tail % WRITES] = data;
      write_slot[write_tail % WRITES] = next_slot;
      write_tail = write_tail + 1;
      next_slot = (next_slot + 1) % 1024;
      model_beats = model_beats + 1;
    end
  endtask

  // Apply the framing rules to a taken beat
  task model_accept;
    reg          sop;
    reg          eop;
    reg  [5:0]   bytes;
    integer      valid_bytes;
    reg          can_start;
    reg  [8:0]   in_use;
    begin
      sop = ing_sop;
      eop = ing_eop;
      bytes = ing_bytes;
      valid_bytes = (bytes == 0) ? 64 : bytes;
      in_use = next_serial[8:0] - rel_before;
      can_start = enable_before && (in_use < 9'd256);
      accepted = accepted + 1;
      if (sop) begin
        if (model_open) begin
          close_packet(model_serial, model_base, 64 * model_beats, model_time, model_port, 1'b1);
        end else if (!can_start) begin
          fail("first beat taken with no descriptor or with ING_EN low");
        end
        model_open = 1'b0;
        if (can_start) begin
          model_serial = next_serial;
          next_serial = next_serial + 1;
          packet_slots[model_serial % SERIALS] = 0;
          model_open = 1'b1;
          model_beats = 0;
          model_base = next_slot;
          model_time = ing_time;
          model_port = ing_port;
          model_write(ing_data);
          if (eop) begin
            close_packet(model_serial, model_base, valid_bytes, model_time, model_port, 1'b0);
            model_open = 1'b0;
          end
        end
      end else if (model_open) begin
        if (model_beats == 144) begin
          if (eop) begin
            close_packet(model_serial, model_base, 9216, model_time, model_port, 1'b1);
            model_open = 1'b0;
          end
        end else begin
          model_write(ing_data);
          if (eop) begin
            close_packet(model_serial, model_base, 64 * (model_beats - 1) + valid_bytes, model_time, model_port, 1'b0);
            model_open = 1'b0;
          end
        end
      end
    end
  endtask

  // Release the model's packets up to index r
  task model_release(input [8:0] r);
    integer count;
    integer s;
    begin
      count = r - rel_index;
      if (count < 0) begin
        count = count + 512;
      end
      for (s = released_serial; s < released_serial + count; s = s + 1) begin
        used_slots = used_slots - packet_slots[s % SERIALS];
      end
      released_serial = released_serial + count;
    end
  endtask

  // Reasons for ing_ready to be low, kept for a few cycles because the
  // writer sees a release a few cycles late
  reg  [7:0] reason_history;
  wire       reason_now = (used_slots >= 1023) || (!model_open && (((next_serial[8:0] - rel_before) >= 9'd255) || !enable_before || !ing_enable));
  integer    ready_low_unexplained;
  reg        check_ready;

  // Check every transfer at the rising edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      reset_age = 0;
    end else begin
      reset_age = reset_age + 1;
    end
    reason_history = {reason_history[6:0], reason_now};

    // Taken beat
    if (ing_valid && ing_ready) begin
      model_accept;
      source_head = source_head + 1;
    end

    // Ready low without a cause
    if (check_ready && rst_n && reset_age > 4 && ing_valid && !ing_ready && reason_history == 8'd0) begin
      ready_low_unexplained = ready_low_unexplained + 1;
      fail("ing_ready low with room in the ring and a descriptor free");
    end

    // Slice write
    if (wr_valid != 2'b00) begin
      if (wr_valid != 2'b11) begin
        fail("wr_valid bits differ");
      end
      if (write_head == write_tail) begin
        fail("unexpected slice write");
      end else begin
        if ({wr_row, wr_odd} != write_slot[write_head % WRITES]) begin
          fail("slice write to the wrong slot");
        end
        if (wr_data0 != {write_data[write_head % WRITES][319:256], write_data[write_head % WRITES][63:0]} ||
            wr_data1 != {write_data[write_head % WRITES][383:320], write_data[write_head % WRITES][127:64]} ||
            wr_data2 != {write_data[write_head % WRITES][447:384], write_data[write_head % WRITES][191:128]} ||
            wr_data3 != {write_data[write_head % WRITES][511:448], write_data[write_head % WRITES][255:192]}) begin
          fail("slice write data differs");
        end
        write_head = write_head + 1;
      end
    end

    // Descriptor write
    if (desc_wr_en) begin
      if (desc_head == desc_tail) begin
        fail("unexpected descriptor write");
      end else begin
        if (desc_wr_index != desc_serial[desc_head % DESCS][7:0]) begin
          fail("descriptor index differs");
        end
        if (desc_wr_data != desc_data[desc_head % DESCS]) begin
          $display("  expected %h got %h", desc_data[desc_head % DESCS], desc_wr_data);
          fail("descriptor contents differ");
        end
        notice_data[notice_tail % DESCS] = desc_data[desc_head % DESCS];
        notice_index[notice_tail % DESCS] = desc_serial[desc_head % DESCS];
        notice_close[notice_tail % DESCS] = desc_close[desc_head % DESCS];
        notice_tail = notice_tail + 1;
        desc_head = desc_head + 1;
      end
    end

    // Packet notice
    if (eng_pkt_valid) begin
      if (notice_head == notice_tail) begin
        fail("unexpected packet notice");
      end else begin
        if (eng_pkt_desc != notice_index[notice_head % DESCS][7:0] ||
            eng_pkt_length != notice_data[notice_head % DESCS][25:10] ||
            eng_pkt_time != notice_data[notice_head % DESCS][49:26] ||
            eng_pkt_port != notice_data[notice_head % DESCS][57:50]) begin
          fail("packet notice differs");
        end
        if (cycle - notice_close[notice_head % DESCS] > 4) begin
          fail("packet notice later than four cycles");
        end
        stored_serial = stored_serial + 1;
        notice_head = notice_head + 1;
      end
    end

    // Release
    if (rel_wr_valid) begin
      if (rel_wr_error != (((rel_wr_index - rel_index) & 9'h1FF) > ((desc_next - rel_index) & 9'h1FF))) begin
        fail("release range check differs");
      end
      if (!rel_wr_error) begin
        model_release(rel_wr_index);
      end
    end

    enable_before = ing_enable;
    rel_before = rel_index;
  end

  // Closed handshakes during reset
  always @(negedge rst_n) begin
    #0.01;
    if (ing_ready !== 1'b0 || eng_pkt_valid !== 1'b0) begin
      fail("handshake open after reset asserted");
    end
  end

  // Wait a number of cycles
  task cycles(input integer n);
    integer i;
    begin
      for (i = 0; i < n; i = i + 1) begin
        @(posedge clk);
      end
    end
  endtask

  // Wait until the source and the pipeline are empty
  task drain;
    begin
      while (source_head != source_tail) begin
        @(posedge clk);
      end
      cycles(12);
    end
  endtask

  // Wait until the writer has refused an offered beat for 40 cycles
  task wait_stall;
    integer refused;
    begin
      refused = 0;
      while (refused < 40) begin
        @(posedge clk);
        refused = (ing_valid && !ing_ready) ? refused + 1 : 0;
      end
    end
  endtask

  // Write RELEASE as the crossing does
  task release_to(input [8:0] r);
    begin
      @(negedge clk);
      rel_wr_valid = 1'b1;
      rel_wr_index = r;
      @(negedge clk);
      rel_wr_valid = 1'b0;
      cycles(4);
    end
  endtask

  task release_all;
    begin
      release_to(desc_next);
    end
  endtask

  // Apply a core reset at the falling edge
  task core_reset(input integer n);
    begin
      @(negedge clk);
      #0.3;
      rst_n = 1'b0;
      source_head = source_tail;
      cycles(n);
      @(negedge clk);
      model_reset;
      rst_n = 1'b1;
    end
  endtask

  // Ring check: the ring must hold exactly 1024 used slots when stalled
  task expect_full_ring(input string what);
    begin
      if (used_slots != 1024) begin
        $display("  used slots %0d", used_slots);
        fail(what);
      end
    end
  endtask

  integer i;
  integer n;
  integer start_cycle;
  integer start_accepted;
  integer notices_before;
  reg [8:0] r;

  initial begin
    errors = 0;
    cycle = 0;
    reset_age = 0;
    accepted = 0;
    source_head = 0;
    source_tail = 0;
    source_rate = 100;
    reason_history = 8'd0;
    ready_low_unexplained = 0;
    check_ready = 1'b1;
    last_close_cycle = 0;
    rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_data = 512'd0;
    ing_sop = 1'b0;
    ing_eop = 1'b0;
    ing_bytes = 6'd0;
    ing_time = 24'd0;
    ing_port = 8'd0;
    ing_enable = 1'b1;
    enable_before = 1'b1;
    rel_before = 9'd0;
    rel_wr_valid = 1'b0;
    rel_wr_index = 9'd0;
    for (i = 0; i < SERIALS; i = i + 1) begin
      packet_slots[i] = 0;
    end
    model_reset;
    cycles(5);
    @(negedge clk);
    rst_n = 1'b1;

    $display("test: short packets at random rates");
    for (i = 0; i < 40; i = i + 1) begin
      push_packet(1 + ($urandom % 5), $urandom);
    end
    source_rate = 60;
    drain;
    release_all;
    source_rate = 100;

    $display("test: truncation at 144 beats");
    push_packet(150, 6'd17);
    push_packet(144, 6'd0);
    push_packet(145, 6'd3);
    push_packet(143, 6'd63);
    drain;
    release_all;

    $display("test: framing errors");
    push_beat(1'b0, 1'b0, 6'd0);
    push_beat(1'b0, 1'b1, 6'd5);
    push_beat(1'b1, 1'b0, 6'd0);
    push_beat(1'b0, 1'b0, 6'd0);
    push_beat(1'b1, 1'b1, 6'd9);
    push_beat(1'b1, 1'b1, 6'd10);
    push_beat(1'b1, 1'b1, 6'd11);
    push_beat(1'b1, 1'b0, 6'd0);
    push_beat(1'b1, 1'b1, 6'd12);
    push_beat(1'b1, 1'b0, 6'd0);
    push_beat(1'b1, 1'b1, 6'd13);
    push_beat(1'b1, 1'b0, 6'd0);
    push_beat(1'b0, 1'b0, 6'd0);
    push_beat(1'b1, 1'b0, 6'd0);
    push_beat(1'b0, 1'b1, 6'd14);
    push_beat(1'b0, 1'b1, 6'd15);
    for (i = 0; i < 60; i = i + 1) begin
      push_beat($urandom % 3 == 0, $urandom % 3 == 0, $urandom);
    end
    drain;
    if (model_open) begin
      push_beat(1'b0, 1'b1, 6'd1);
      drain;
    end
    release_all;

    $display("test: 256 descriptors in use");
    notices_before = stored_serial;
    for (i = 0; i < 300; i = i + 1) begin
      push_packet(1, $urandom);
    end
    while (source_head != source_tail && (stored_serial - released_serial) < 256) begin
      @(posedge clk);
    end
    cycles(30);
    if (stored_serial - released_serial != 256) begin
      $display("  in use %0d", stored_serial - released_serial);
      fail("descriptors in use is not 256");
    end
    if (ing_ready !== 1'b0) begin
      fail("ing_ready high with 256 descriptors in use");
    end
    $display("test: release one descriptor by table read");
    release_to(rel_index + 9'd1);
    cycles(20);
    if (stored_serial - released_serial != 256) begin
      fail("one release did not admit exactly one packet");
    end
    release_to(rel_index + 9'd100);
    drain;
    release_all;

    $display("test: ring full, then release all with a packet open");
    for (i = 0; i < 12; i = i + 1) begin
      push_packet(100, 6'd0);
    end
    wait_stall;
    expect_full_ring("ring not full at the stall");
    if (!model_open) begin
      fail("no packet open at the ring stall");
    end
    $display("  stalled with %0d slots used, open packet has %0d beats", used_slots, model_beats);
    release_all;
    for (i = 0; i < 10; i = i + 1) begin
      push_packet(100, 6'd0);
    end
    wait_stall;
    expect_full_ring("ring not full after release with packet open");
    while (source_head != source_tail) begin
      release_all;
      cycles(50);
    end
    drain;
    release_all;

    $display("test: ring full, then release by table read");
    for (i = 0; i < 20; i = i + 1) begin
      push_packet(100, 6'd7);
    end
    wait_stall;
    expect_full_ring("ring not full at the second stall");
    release_to(rel_index + 9'd2);
    wait_stall;
    expect_full_ring("ring not full after a partial release");
    while (source_head != source_tail) begin
      release_all;
      cycles(50);
    end
    drain;
    release_all;

    $display("test: ring wrap at one beat per cycle");
    start_cycle = cycle;
    start_accepted = accepted;
    for (n = 0; n < 6; n = n + 1) begin
      for (i = 0; i < 60; i = i + 1) begin
        push_packet(1 + ($urandom % 12), $urandom);
      end
      while (source_tail - source_head > 64) begin
        cycles(20);
        release_to(desc_next - 9'd2);
      end
    end
    while (source_head != source_tail) begin
      @(posedge clk);
    end
    $display("  %0d beats in %0d cycles", accepted - start_accepted, cycle - start_cycle);
    if (accepted - start_accepted < cycle - start_cycle - 8) begin
      fail("ingress below one beat per cycle");
    end
    drain;
    release_all;

    $display("test: release index out of range");
    push_packet(2, 6'd1);
    push_packet(2, 6'd1);
    drain;
    r = rel_index;
    release_to(desc_next + 9'd1);
    if (rel_index != r) begin
      fail("release beyond desc_next changed rel_index");
    end
    release_to(rel_index - 9'd1);
    if (rel_index != r) begin
      fail("release behind rel_index changed rel_index");
    end
    release_to(rel_index);
    if (rel_index != r) begin
      fail("release to rel_index changed it");
    end
    release_all;

    $display("test: ING_EN low completes the open packet only");
    push_packet(20, 6'd3);
    push_packet(3, 6'd3);
    cycles(5);
    @(negedge clk);
    ing_enable = 1'b0;
    cycles(60);
    if (model_open || source_head == source_tail) begin
      fail("ING_EN low did not hold the next packet");
    end
    n = stored_serial;
    @(negedge clk);
    ing_enable = 1'b1;
    drain;
    if (stored_serial != n + 1) begin
      fail("held packet not stored after ING_EN rose");
    end
    push_beat(1'b1, 1'b0, 6'd0);
    push_beat(1'b0, 1'b0, 6'd0);
    drain;
    @(negedge clk);
    ing_enable = 1'b0;
    cycles(4);
    push_beat(1'b1, 1'b0, 6'd0);
    drain;
    if (model_open) begin
      fail("first beat with ING_EN low opened a packet");
    end
    @(negedge clk);
    ing_enable = 1'b1;
    push_beat(1'b0, 1'b1, 6'd4);
    drain;
    release_all;

    $display("test: core reset in mid traffic");
    for (n = 0; n < 6; n = n + 1) begin
      for (i = 0; i < 30; i = i + 1) begin
        push_packet(1 + ($urandom % 8), $urandom);
      end
      cycles(20 + $urandom % 40);
      core_reset(3 + n);
      cycles(2);
      push_beat(1'b0, 1'b1, 6'd2);
      push_packet(3, 6'd8);
      drain;
      if (desc_next != 9'd1 || stored_serial != 1) begin
        fail("first packet after reset not stored as descriptor 0");
      end
      release_all;
    end

    $display("test: random traffic with releases");
    source_rate = 85;
    for (n = 0; n < 8; n = n + 1) begin
      for (i = 0; i < 40; i = i + 1) begin
        push_beat($urandom % 8 == 0, $urandom % 6 == 0, $urandom);
      end
      cycles(40);
      release_to(rel_index + ((desc_next - rel_index) >> 1));
    end
    drain;
    release_all;
    cycles(10);

    if (write_head != write_tail || desc_head != desc_tail || notice_head != notice_tail) begin
      fail("expected writes or descriptors left over");
    end
    $display("%0d beats taken, %0d packets stored, %0d errors", accepted, stored_serial, errors);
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
