// Issue register for the slice broadcast and the merge

module gxb_issue_register (
  input              clk,
  input              rst_n,
  input      [7:0]   issue,
  input      [7:0]   f1_bind,
  input      [7:0]   f1_error,
  input      [31:0]  f1_tag,
  input      [103:0] f1_word,
  input      [23:0]  f1_byte,
  input      [15:0]  f1_size,
  input      [7:0]   f1_straddle,
  input      [127:0] bind_length,
  output reg [7:0]   req_valid,
  output reg [103:0] req_word,
  output reg [23:0]  req_byte,
  output reg [15:0]  req_size,
  output reg [31:0]  req_tag,
  output reg [7:0]   issue_valid,
  output reg [15:0]  issue_halves,
  output reg [7:0]   issue_error,
  output     [255:0] issue_data,
  output reg [3:0]   viol_count
);

  reg [127:0] issue_length;
  reg [7:0]   slice_load;
  reg [7:0]   violation;
  reg [3:0]   violation_count;

  // Sort the issued requests
  always @* begin : set_slice_load
    integer engine;
    for (engine = 0; engine < 8; engine = engine + 1) begin
      slice_load[engine] = issue[engine] & ~f1_bind[engine] & ~f1_error[engine];
      violation[engine] = issue[engine] & ~f1_bind[engine] & f1_error[engine];
    end
  end

  always @* begin : set_violation_count
    integer engine;
    violation_count = 4'd0;
    for (engine = 0; engine < 8; engine = engine + 1) begin
      violation_count = violation_count + {3'd0, violation[engine]};
    end
  end

  // Valid bits
  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 8'd0;
      issue_valid <= 8'd0;
      viol_count <= 4'd0;
    end else begin
      req_valid <= slice_load;
      issue_valid <= issue;
      viol_count <= violation_count;
    end
  end

  // Load fields only on issue, so that the broadcast toggles only with traffic
  always @(posedge clk) begin : load_request
    integer slot;
    for (slot = 0; slot < 8; slot = slot + 1) begin
      if (issue[slot]) req_tag[slot*4 +: 4] <= f1_tag[slot*4 +: 4];
      if (slice_load[slot]) req_word[slot*13 +: 13] <= f1_word[slot*13 +: 13];
      if (slice_load[slot]) req_byte[slot*3 +: 3] <= f1_byte[slot*3 +: 3];
      if (slice_load[slot]) req_size[slot*2 +: 2] <= f1_size[slot*2 +: 2];
    end
  end

  // Merge entry fields
  always @(posedge clk) begin : load_entry
    integer slot;
    for (slot = 0; slot < 8; slot = slot + 1) begin
      issue_halves[slot*2 +: 2] <= slice_load[slot] ? {f1_straddle[slot], ~f1_straddle[slot]} : 2'd0;
      issue_error[slot] <= f1_error[slot];
      issue_length[slot*16 +: 16] <= bind_length[slot*16 +: 16];
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_data
      assign issue_data[lane*32 +: 32] = {16'd0, issue_length[lane*16 +: 16]};
    end
  endgenerate

endmodule
