// Result table of one engine

module gxb_result_table (
  input              clk,
  input              rst_n,
  input      [3:0]   lane_valid,
  input      [15:0]  lane_tag,
  input      [127:0] lane_data,
  input              due_valid,
  input      [3:0]   due_tag,
  input      [1:0]   due_halves,
  input              due_error,
  input      [15:0]  due_length,
  output reg         rsp_valid,
  output reg [3:0]   rsp_tag,
  output reg [31:0]  rsp_data,
  output reg         rsp_error,
  output             hold
);

  reg [15:0]  entry_pending;
  reg [31:0]  entry_need;
  reg [511:0] entry_data;
  reg [3:0]   late_pointer;
  reg [5:0]   wait_count;

  reg [63:0]  lane_hit;
  reg [511:0] hit_data;
  reg [31:0]  hit_count;
  reg [15:0]  late_open;
  reg [3:0]   due_lane;
  reg [31:0]  due_lane_data;
  reg [1:0]   due_lane_count;
  reg [15:0]  ready;
  reg [31:0]  late_data;
  reg [3:0]   late_tag;

  // Pick the first ready entry at or after the pointer
  function [15:0] rotate_pick;
    input [15:0] request;
    input [3:0]  pointer;
    reg   [15:0] masked;
    reg   [15:0] chosen;
    begin
      masked = request & (16'hffff << pointer);
      chosen = (|masked) ? masked : request;
      rotate_pick = chosen & (~chosen + 16'd1);
    end
  endfunction

  // Match the slice lanes to entries
  always @* begin : set_lane_hit
    integer t;
    integer s;
    for (s = 0; s < 4; s = s + 1) begin
      for (t = 0; t < 16; t = t + 1) begin
        lane_hit[s*16+t] = lane_valid[s] & (lane_tag[s*4 +: 4] == t[3:0]);
      end
    end
  end

  always @* begin : set_hit_data
    integer t;
    integer s;
    for (t = 0; t < 16; t = t + 1) begin
      hit_data[t*32 +: 32] = 32'd0;
      hit_count[t*2 +: 2] = 2'd0;
      for (s = 0; s < 4; s = s + 1) begin
        hit_data[t*32 +: 32] = hit_data[t*32 +: 32] | (lane_data[s*32 +: 32] & {32{lane_hit[s*16+t]}});
        hit_count[t*2 +: 2] = hit_count[t*2 +: 2] + {1'b0, lane_hit[s*16+t]};
      end
    end
  end

  // Halves never arrive before the due cycle, so a due response is formed
  // from the lanes of this cycle and the due pipe alone.
  always @* begin : set_due_lane_data
    integer s;
    due_lane_data = 32'd0;
    due_lane_count = 2'd0;
    for (s = 0; s < 4; s = s + 1) begin
      due_lane[s] = lane_valid[s] & (lane_tag[s*4 +: 4] == due_tag);
      due_lane_data = due_lane_data | (lane_data[s*32 +: 32] & {32{due_lane[s]}});
      due_lane_count = due_lane_count + {1'b0, due_lane[s]};
    end
  end

  wire        due_complete = due_valid & (due_lane_count == due_halves);
  wire [31:0] due_data = {16'd0, due_length} | due_lane_data;

  // Open an entry for a load that misses its due cycle
  always @* begin : set_late_open
    integer t;
    for (t = 0; t < 16; t = t + 1) begin
      late_open[t] = due_valid & ~due_complete & (due_tag == t[3:0]);
    end
  end

  // Late entries that are complete wait for a free cycle
  always @* begin : set_ready
    integer t;
    for (t = 0; t < 16; t = t + 1) begin
      ready[t] = entry_pending[t] & (entry_need[t*2 +: 2] == 2'd0);
    end
  end

  wire [15:0] late_pick = rotate_pick(ready, late_pointer);
  wire        late_any = |ready;
  wire        late_return = late_any & ~due_complete;

  always @* begin : set_late_data
    integer t;
    late_data = 32'd0;
    late_tag = 4'd0;
    for (t = 0; t < 16; t = t + 1) begin
      late_data = late_data | (entry_data[t*32 +: 32] & {32{late_pick[t]}});
      late_tag = late_tag | (t[3:0] & {4{late_pick[t]}});
    end
  end

  // Response register
  always @(posedge clk) begin
    if (!rst_n) rsp_valid <= 1'b0;
    else rsp_valid <= due_complete | late_any;
  end

  always @(posedge clk) begin
    rsp_tag <= due_complete ? due_tag : late_tag;
    rsp_data <= due_complete ? due_data : late_data;
    rsp_error <= due_complete & due_error;
  end

  // Entry state
  always @(posedge clk) begin : update_state
    integer entry;
    for (entry = 0; entry < 16; entry = entry + 1) begin
      if (!rst_n) entry_pending[entry] <= 1'b0;
      else if (late_open[entry]) entry_pending[entry] <= 1'b1;
      else if (late_return & late_pick[entry]) entry_pending[entry] <= 1'b0;
    end
  end

  // Entry contents, with the slice halves ORed in
  always @(posedge clk) begin : update_contents
    integer entry;
    for (entry = 0; entry < 16; entry = entry + 1) begin
      entry_need[entry*2 +: 2] <= (late_open[entry] ? due_halves : entry_need[entry*2 +: 2]) - hit_count[entry*2 +: 2];
      entry_data[entry*32 +: 32] <= (entry_data[entry*32 +: 32] & {32{~late_open[entry]}}) | hit_data[entry*32 +: 32];
    end
  end

  // Serve the late entries in turn
  always @(posedge clk) begin
    if (!rst_n) late_pointer <= 4'd0;
    else if (late_return) late_pointer <= late_tag + 4'd1;
  end

  // Count the cycles in which a due response kept a ready late entry waiting
  always @(posedge clk) begin
    if (!rst_n) wait_count <= 6'd0;
    else if (late_any & due_complete) wait_count <= wait_count + {5'd0, ~wait_count[5]};
    else wait_count <= 6'd0;
  end

  assign hold = wait_count[5];

endmodule
