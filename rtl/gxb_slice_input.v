// Slice input stage

module gxb_slice_input (
  input              clk,
  input              rst_n,
  input              scan_en,
  input      [1:0]   slice_id,
  input      [7:0]   req_valid,
  input      [103:0] req_word,
  input      [23:0]  req_byte,
  input      [15:0]  req_size,
  input      [31:0]  req_tag,
  input      [1:0]   wr_valid,
  input              wr_odd,
  input      [8:0]   wr_row,
  input      [127:0] wr_data,
  output reg [31:0]  s0_bank_valid,
  output reg [31:0]  s0_leader,
  output reg [71:0]  s0_row,
  output reg [87:0]  s0_info,
  output reg [87:0]  s1_info,
  output     [63:0]  s0_same_word,
  output     [63:0]  s0_ahead,
  output reg [31:0]  s0_eligible,
  output reg [3:0]   s0_write_valid,
  output reg [8:0]   s0_write_row,
  output reg [255:0] s0_write_data,
  output reg         initial_credit
);

  genvar engine;
  genvar other;
  genvar bank;
  genvar position;

  reg  [2:0]   cycle;
  wire [2:0]   cycle_next;
  wire [7:0]   owned;
  wire [87:0]  half_word;
  wire [31:0]  bank_valid_next;
  wire [71:0]  row_next;
  wire [87:0]  info_next;
  wire [27:0]  same_word_next;
  wire [27:0]  ahead_next;
  wire [31:0]  eligible_next;
  wire [7:0]   follower;
  reg  [27:0]  same_word_pair;
  reg  [27:0]  ahead_pair;

  // Count cycles for the priority pointer and the replay turn
  assign cycle_next = rst_n ? cycle + 3'd1 : 3'd0;

  always @(posedge clk) begin
    cycle <= cycle_next;
  end

  // Decode the half of each load that this slice owns
  generate
    for (engine = 0; engine < 8; engine = engine + 1) begin : gen_decode
      wire [12:0] word = req_word[13*engine +: 13];
      wire [2:0]  byte_offset = req_byte[3*engine +: 3];
      wire [1:0]  size = req_size[2*engine +: 2];
      wire [12:0] word_after;
      wire [1:0]  length_minus_one = size[1] ? 2'd3 : {1'b0, size[0]};
      wire [3:0]  last_offset = {1'b0, byte_offset} + {2'b00, length_minus_one};
      wire        lower_owned = req_valid[engine] & (word[1:0] == slice_id);
      wire        upper_owned = req_valid[engine] & last_offset[3] & (word_after[1:0] == slice_id);
      wire [12:2] owned_word = upper_owned ? word_after[12:2] : word[12:2];
      wire [3:0]  lane_used = {size[1], size[1], size[1] | size[0], 1'b1};
      wire [3:0]  lane_upper = {last_offset >= 4'd11, last_offset >= 4'd10, last_offset >= 4'd9, last_offset[3]};
      wire [3:0]  lane_enable = lane_used & ~(lane_upper ^ {4{upper_owned}});

      // Increment with a carry tree per bit, to keep the input path short
      for (position = 0; position < 13; position = position + 1) begin : gen_increment
        localparam [12:0] BELOW = (13'd1 << position) - 13'd1;

        assign word_after[position] = word[position] ^ (&(word | ~BELOW));
      end

      assign owned[engine] = lower_owned | upper_owned;
      assign half_word[11*engine +: 11] = owned_word;
      assign row_next[9*engine +: 9] = owned_word[12:4];
      assign info_next[11*engine +: 11] = {req_tag[4*engine +: 4], last_offset[2:0], lane_enable};

      for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
        localparam [1:0] BANK_INDEX = bank;

        assign bank_valid_next[8*bank + engine] = rst_n & owned[engine] & (owned_word[3:2] == BANK_INDEX);
      end
    end
  endgenerate

  // Register the requests
  always @(posedge clk) begin
    s0_bank_valid <= bank_valid_next;
    s0_row <= row_next;
    s0_info <= info_next;
    s1_info <= s0_info;
  end

  // Compare the words of every pair of engines, and order them for the rotating priority
  generate
    for (engine = 1; engine < 8; engine = engine + 1) begin : gen_pair_high
      for (other = 0; other < engine; other = other + 1) begin : gen_pair_low
        localparam PAIR = engine * (engine - 1) / 2 + other;
        localparam [2:0] ENGINE_INDEX = engine;
        localparam [2:0] OTHER_INDEX = other;
        wire [2:0] engine_distance = ENGINE_INDEX - cycle_next;
        wire [2:0] other_distance = OTHER_INDEX - cycle_next;

        assign same_word_next[PAIR] = rst_n & owned[engine] & owned[other] & (half_word[11*engine +: 11] == half_word[11*other +: 11]);
        assign ahead_next[PAIR] = other_distance < engine_distance;

        assign s0_same_word[8*engine + other] = same_word_pair[PAIR];
        assign s0_same_word[8*other + engine] = same_word_pair[PAIR];
        assign s0_ahead[8*engine + other] = ahead_pair[PAIR];
        assign s0_ahead[8*other + engine] = ~ahead_pair[PAIR];
      end
      assign s0_same_word[9*engine] = 1'b0;
      assign s0_ahead[9*engine] = 1'b0;
    end
  endgenerate

  assign s0_same_word[0] = 1'b0;
  assign s0_ahead[0] = 1'b0;

  always @(posedge clk) begin
    same_word_pair <= same_word_next;
    ahead_pair <= ahead_next;
  end

  // Mark the lowest engine of each word as the leader of its group
  generate
    for (engine = 0; engine < 8; engine = engine + 1) begin : gen_leader
      if (engine == 0) begin : gen_first
        assign follower[engine] = 1'b0;
      end
      else begin : gen_other
        assign follower[engine] = |same_word_next[engine*(engine-1)/2 +: engine];
      end
    end
  endgenerate

  always @(posedge clk) begin
    s0_leader <= bank_valid_next & ~{4{follower}};
  end

  // Mark each engine's replay turn, in a cycle where it has no new load here
  generate
    for (engine = 0; engine < 8; engine = engine + 1) begin : gen_turn
      localparam [2:0] ENGINE_INDEX = engine;
      wire [1:0] turn_bank = cycle_next[2:1] + ENGINE_INDEX[1:0];

      for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
        localparam [1:0] BANK_INDEX = bank;

        assign eligible_next[8*bank + engine] = rst_n & ~owned[engine] & (turn_bank == BANK_INDEX);
      end
    end
  endgenerate

  always @(posedge clk) begin
    s0_eligible <= eligible_next;
  end

  // Register the ingress writes
  always @(posedge clk) begin
    s0_write_valid[0] <= rst_n & wr_valid[0] & ~wr_odd;
    s0_write_valid[1] <= rst_n & wr_valid[1] & ~wr_odd;
    s0_write_valid[2] <= rst_n & wr_valid[0] & wr_odd;
    s0_write_valid[3] <= rst_n & wr_valid[1] & wr_odd;
    s0_write_row <= wr_row;
  end

  // Register each bank's write data behind a clock gate of its own
  // Each bank's copy is placed in that bank's SRAM channel, so that the SRAM write data
  // nets stay inside the channel. A shared register drove two channels 78 um apart.
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : gen_write
      wire write_clk;

      gxb_clock_gate u_write_gate (
        .clk         (clk),
        .enable      ((wr_valid[bank % 2] & (wr_odd == (bank >= 2))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always @(posedge write_clk) begin
        s0_write_data[64*bank +: 64] <= wr_data[64*(bank % 2) +: 64];
      end
    end
  endgenerate

  // Flag the first cycle after reset for the initial bank credits
  always @(posedge clk) begin
    initial_credit <= ~rst_n;
  end

endmodule
