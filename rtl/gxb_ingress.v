// Ingress writer

module gxb_ingress (
  input          clk,
  input          rst_n,
  input          ing_valid,
  output         ing_ready,
  input  [511:0] ing_data,
  input          ing_sop,
  input          ing_eop,
  input  [5:0]   ing_bytes,
  input  [23:0]  ing_time,
  input  [7:0]   ing_port,
  input          ing_enable,
  output [1:0]   wr_valid,
  output         wr_odd,
  output [8:0]   wr_row,
  output [127:0] wr_data0,
  output [127:0] wr_data1,
  output [127:0] wr_data2,
  output [127:0] wr_data3,
  output         desc_wr_en,
  output [7:0]   desc_wr_index,
  output [63:0]  desc_wr_data,
  output         base_rd_en,
  output [7:0]   base_rd_index,
  // The ring update needs only the base slot of a descriptor
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0]  base_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output         eng_pkt_valid,
  output [7:0]   eng_pkt_desc,
  output [15:0]  eng_pkt_length,
  output [7:0]   eng_pkt_port,
  output [23:0]  eng_pkt_time,
  output [8:0]   desc_next,
  output [8:0]   rel_index,
  input          rel_wr_valid,
  input  [8:0]   rel_wr_index,
  output         rel_wr_error
);

  // Framing state at the sampling edge
  reg          ready_q;
  reg          open_q;
  reg  [7:0]   beats_q;
  reg          full_q;
  reg  [8:0]   alloc_q;
  reg          can_start_q;

  // Beat register
  reg  [511:0] beat_data_q;
  reg  [5:0]   beat_bytes_q;
  reg  [23:0]  beat_time_q;
  reg  [7:0]   beat_port_q;
  reg  [7:0]   beat_count_q;
  reg          beat_trunc_q;
  reg          beat_write_q;
  reg          beat_start_q;
  reg          beat_end_q;
  reg          beat_cut_q;

  // Ring state
  reg  [9:0]   slot_q;
  reg  [10:0]  used_q;
  reg          packet_open_q;
  reg  [9:0]   open_base_q;
  reg  [23:0]  open_time_q;
  reg  [7:0]   open_port_q;

  // Slice write registers
  reg          wr_valid_q;
  reg          wr_odd_q;
  reg  [8:0]   wr_row_q;
  reg  [127:0] wr_data0_q;
  reg  [127:0] wr_data1_q;
  reg  [127:0] wr_data2_q;
  reg  [127:0] wr_data3_q;

  // Descriptor store
  reg          hold_valid_q;
  reg  [63:0]  hold_data_q;
  reg          desc_wr_en_q;
  reg  [7:0]   desc_wr_index_q;
  reg  [63:0]  desc_wr_data_q;
  reg  [7:0]   store_index_q;
  reg  [8:0]   desc_next_q;

  // Packet notice
  reg          notice_valid_q;
  reg  [7:0]   notice_desc_q;
  reg  [15:0]  notice_length_q;
  reg  [7:0]   notice_port_q;
  reg  [23:0]  notice_time_q;

  // Release
  reg  [8:0]   rel_index_q;
  reg          base_rd_en_q;
  reg  [7:0]   base_rd_index_q;
  reg          base_wait_q;

  // Classify the beat at the port
  assign ing_ready = ready_q & rst_n;

  wire accept = ing_valid & ing_ready;
  wire accept_first = accept & ing_sop;
  wire accept_start = accept_first & can_start_q;
  wire accept_more = accept & ~ing_sop & open_q & ~full_q;
  wire accept_write = accept_start | accept_more;
  wire accept_end = accept & ing_eop & (ing_sop ? can_start_q : open_q);
  wire accept_cut = accept_first & open_q;

  // Update the framing state
  wire       open_next = accept_first ? (can_start_q & ~ing_eop) : (open_q & ~(accept & ing_eop));
  wire [7:0] beats_next = accept_start ? 8'd1 : (accept_more ? beats_q + 8'd1 : beats_q);
  wire       full_next = accept_start ? 1'b0 : (accept_more ? (beats_q == 8'd143) : full_q);

  // Count descriptors from each packet's first beat
  wire [8:0] alloc_in_use = alloc_q - rel_index_q;
  wire       free_one = ~alloc_in_use[8];
  wire       free_two = ~alloc_in_use[8] & (alloc_in_use[7:0] != 8'hFF);
  wire       can_start_next = ing_enable & (accept_start ? free_two : free_one);

  // Keep a slot for the beat in flight and the next one
  wire [10:0] used_ahead = used_q + {10'd0, beat_write_q};
  wire        room_one = used_ahead < 11'd1024;
  wire        room_two = used_ahead < 11'd1023;
  wire        ring_room = accept_write ? room_two : room_one;
  wire        ready_next = ring_room & (open_next | can_start_next);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      open_q <= 1'b0;
      beats_q <= 8'd0;
      full_q <= 1'b0;
      alloc_q <= 9'd0;
      can_start_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      open_q <= open_next;
      beats_q <= beats_next;
      full_q <= full_next;
      alloc_q <= alloc_q + {8'd0, accept_start};
      can_start_q <= can_start_next;
    end
  end

  // Register the beat and its decisions
  always @(posedge clk) begin
    beat_data_q <= ing_data;
    beat_bytes_q <= ing_bytes;
    beat_time_q <= ing_time;
    beat_port_q <= ing_port;
    beat_count_q <= beats_q;
    beat_trunc_q <= ~ing_sop & full_q;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_write_q <= 1'b0;
      beat_start_q <= 1'b0;
      beat_end_q <= 1'b0;
      beat_cut_q <= 1'b0;
    end else begin
      beat_write_q <= accept_write;
      beat_start_q <= accept_start;
      beat_end_q <= accept_end;
      beat_cut_q <= accept_cut;
    end
  end

  // Drive the slot's words to the slices
  wire [9:0] slot_next = slot_q + {9'd0, beat_write_q};

  always @(posedge clk) begin
    wr_odd_q <= slot_q[0];
    wr_row_q <= slot_q[9:1];
    wr_data0_q <= {beat_data_q[319:256], beat_data_q[63:0]};
    wr_data1_q <= {beat_data_q[383:320], beat_data_q[127:64]};
    wr_data2_q <= {beat_data_q[447:384], beat_data_q[191:128]};
    wr_data3_q <= {beat_data_q[511:448], beat_data_q[255:192]};
  end

  // Keep the open packet's fields
  always @(posedge clk) begin
    if (beat_start_q) begin
      open_base_q <= slot_q;
      open_time_q <= beat_time_q;
      open_port_q <= beat_port_q;
    end
  end

  // Form the descriptor of a packet that ends here
  wire [7:0]  end_count = beat_start_q ? 8'd0 : beat_count_q;
  wire [7:0]  end_whole = end_count + {7'd0, beat_bytes_q == 6'd0};
  wire [15:0] end_length = beat_trunc_q ? 16'd9216 : {2'b00, end_whole, beat_bytes_q};
  wire [9:0]  end_base = beat_start_q ? slot_q : open_base_q;
  wire [23:0] end_time = beat_start_q ? beat_time_q : open_time_q;
  wire [7:0]  end_port = beat_start_q ? beat_port_q : open_port_q;
  wire [63:0] end_desc = {5'd0, beat_trunc_q, end_port, end_time, end_length, end_base};

  // Form the descriptor of a packet cut short by a first beat
  wire [63:0] cut_desc = {5'd0, 1'b1, open_port_q, open_time_q, 2'b00, beat_count_q, 6'd0, open_base_q};

  // Store one descriptor per cycle, oldest first. A first beat that cuts
  // the open packet and is also a last beat ends two packets at once, so
  // the second waits in the hold register. The beat after such a pair never
  // ends two packets, so one hold entry is enough.
  wire        desc_any = hold_valid_q | beat_cut_q | beat_end_q;
  wire [63:0] desc_pick = hold_valid_q ? hold_data_q : (beat_cut_q ? cut_desc : end_desc);
  wire        hold_next = hold_valid_q ? (beat_cut_q | beat_end_q) : (beat_cut_q & beat_end_q);
  wire [63:0] hold_pick = (hold_valid_q & beat_cut_q) ? cut_desc : end_desc;

  always @(posedge clk) begin
    hold_data_q <= hold_pick;
    if (desc_any) begin
      desc_wr_index_q <= store_index_q;
      desc_wr_data_q <= desc_pick;
    end
  end

  // Announce a descriptor once it is in the table
  always @(posedge clk) begin
    notice_desc_q <= desc_wr_index_q;
    notice_length_q <= desc_wr_data_q[25:10];
    notice_time_q <= desc_wr_data_q[49:26];
    notice_port_q <= desc_wr_data_q[57:50];
  end

  // Check a release index against the stored descriptors
  wire [8:0] rel_offset = rel_wr_index - rel_index_q;
  wire [8:0] rel_span = desc_next_q - rel_index_q;

  assign rel_wr_error = rel_offset > rel_span;

  wire rel_take = rel_wr_valid & ~rel_wr_error & (rel_offset != 9'd0);
  wire rel_all = rel_offset == rel_span;

  // Find the oldest packet that is not stored yet
  wire [9:0] oldest_open = desc_wr_en_q ? desc_wr_data_q[9:0] : (hold_valid_q ? hold_data_q[9:0] : (packet_open_q ? open_base_q : slot_q));

  // Recount the used slots after a release. The count from the old oldest
  // packet is kept until the new base is read, which only delays the writer.
  wire [9:0]  used_from_open = slot_next - oldest_open;
  wire [9:0]  used_from_base = slot_next - base_rd_data[9:0];
  wire [10:0] used_next = (rel_take & rel_all) ? {1'b0, used_from_open} : ((base_wait_q & ~rel_take) ? {1'b0, used_from_base} : used_ahead);

  always @(posedge clk) begin
    base_rd_index_q <= rel_wr_index[7:0];
  end

  // Advance the ring, the store and the release
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 10'd0;
      used_q <= 11'd0;
      packet_open_q <= 1'b0;
      wr_valid_q <= 1'b0;
      hold_valid_q <= 1'b0;
      desc_wr_en_q <= 1'b0;
      store_index_q <= 8'd0;
      desc_next_q <= 9'd0;
      notice_valid_q <= 1'b0;
      rel_index_q <= 9'd0;
      base_rd_en_q <= 1'b0;
      base_wait_q <= 1'b0;
    end else begin
      slot_q <= slot_next;
      used_q <= used_next;
      packet_open_q <= open_q;
      wr_valid_q <= beat_write_q;
      hold_valid_q <= hold_next;
      desc_wr_en_q <= desc_any;
      store_index_q <= store_index_q + {7'd0, desc_any};
      desc_next_q <= desc_next_q + {8'd0, desc_wr_en_q};
      notice_valid_q <= desc_wr_en_q;
      if (rel_take) begin
        rel_index_q <= rel_wr_index;
      end
      base_rd_en_q <= rel_take & ~rel_all;
      base_wait_q <= base_rd_en_q & ~rel_take;
    end
  end

  assign wr_valid = {wr_valid_q, wr_valid_q};
  assign wr_odd = wr_odd_q;
  assign wr_row = wr_row_q;
  assign wr_data0 = wr_data0_q;
  assign wr_data1 = wr_data1_q;
  assign wr_data2 = wr_data2_q;
  assign wr_data3 = wr_data3_q;

  assign desc_wr_en = desc_wr_en_q;
  assign desc_wr_index = desc_wr_index_q;
  assign desc_wr_data = desc_wr_data_q;
  assign base_rd_en = base_rd_en_q;
  assign base_rd_index = base_rd_index_q;

  assign eng_pkt_valid = notice_valid_q & rst_n;
  assign eng_pkt_desc = notice_desc_q;
  assign eng_pkt_length = notice_length_q;
  assign eng_pkt_port = notice_port_q;
  assign eng_pkt_time = notice_time_q;

  assign desc_next = desc_next_q;
  assign rel_index = rel_index_q;

endmodule
