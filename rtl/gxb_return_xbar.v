// Slice return crossbar

module gxb_return_xbar (
  input              clk,
  input              rst_n,
  input      [31:0]  grant_valid,
  input      [351:0] grant_info,
  input      [255:0] read_data,
  output reg [7:0]   rsp_valid,
  output reg [31:0]  rsp_tag,
  output reg [255:0] rsp_data
);

  reg [7:0]   hit_next;
  reg [15:0]  bank_next;
  reg [87:0]  info_next;

  reg [7:0]   s2_valid;
  reg [15:0]  s2_bank;
  reg [31:0]  s2_lane_enable;
  reg [23:0]  s2_first_byte;
  reg [31:0]  s2_tag;

  reg [63:0]  engine_word;
  reg [2:0]   lane_byte;
  reg [255:0] data_next;

  // Merge the four banks' grants, at most one for each engine
  always @* begin : bank_merge
    integer engine;
    integer bank;

    for (engine = 0; engine < 8; engine = engine + 1) begin
      hit_next[engine] = 1'b0;
      info_next[11*engine +: 11] = 11'd0;
      for (bank = 0; bank < 4; bank = bank + 1) begin
        hit_next[engine] = hit_next[engine] | grant_valid[8*bank + engine];
        info_next[11*engine +: 11] = info_next[11*engine +: 11] | grant_info[88*bank + 11*engine +: 11];
      end
      bank_next[2*engine] = grant_valid[8 + engine] | grant_valid[24 + engine];
      bank_next[2*engine + 1] = grant_valid[16 + engine] | grant_valid[24 + engine];
    end
  end

  // Register the placement of each engine's half in S2
  always @(posedge clk) begin : s2_control
    integer engine;

    if (!rst_n) begin
      s2_valid <= 8'd0;
      s2_lane_enable <= 32'd0;
    end
    else begin
      s2_valid <= hit_next;
      for (engine = 0; engine < 8; engine = engine + 1) begin
        s2_lane_enable[4*engine +: 4] <= info_next[11*engine +: 4];
      end
    end
  end

  always @(posedge clk) begin : s2_data
    integer engine;

    s2_bank <= bank_next;
    for (engine = 0; engine < 8; engine = engine + 1) begin
      s2_first_byte[3*engine +: 3] <= info_next[11*engine + 4 +: 3];
      s2_tag[4*engine +: 4] <= info_next[11*engine + 7 +: 4];
    end
  end

  // Select each engine's word, then each lane's byte, zero where no byte is placed
  always @* begin : lane_select
    integer engine;
    integer lane;

    for (engine = 0; engine < 8; engine = engine + 1) begin
      engine_word = read_data[64*s2_bank[2*engine +: 2] +: 64];
      for (lane = 0; lane < 4; lane = lane + 1) begin
        lane_byte = s2_first_byte[3*engine +: 3] - lane[2:0];
        data_next[32*engine + 8*lane +: 8] = {8{s2_lane_enable[4*engine + lane]}} & engine_word[8*lane_byte +: 8];
      end
    end
  end

  // Register the slice outputs in S3
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 8'd0;
    end
    else begin
      rsp_valid <= s2_valid;
    end
  end

  always @(posedge clk) begin
    rsp_tag <= s2_tag;
    rsp_data <= data_next;
  end

endmodule
