// Descriptor table read arbiter for binds

module gxb_bind_arbiter (
  input      [7:0]  head_valid,
  input      [7:0]  head_bind,
  input      [63:0] head_index,
  input      [1:0]  base_rd_busy,
  input      [2:0]  priority_pointer,
  output     [7:0]  bind_grant,
  output     [1:0]  bind_rd_en,
  output reg [6:0]  bind_rd_row0,
  output reg [6:0]  bind_rd_row1
);

  reg [7:0] request0;
  reg [7:0] request1;

  // Pick the first request at or after the pointer
  function [7:0] rotate_pick;
    input [7:0] request;
    input [2:0] pointer;
    reg   [7:0] masked;
    reg   [7:0] chosen;
    begin
      masked = request & (8'hff << pointer);
      chosen = (|masked) ? masked : request;
      rotate_pick = chosen & (~chosen + 8'd1);
    end
  endfunction

  // Sort bind heads by regfile
  always @* begin : set_request0
    integer engine;
    for (engine = 0; engine < 8; engine = engine + 1) begin
      request0[engine] = head_valid[engine] & head_bind[engine] & ~head_index[engine*8] & ~base_rd_busy[0];
      request1[engine] = head_valid[engine] & head_bind[engine] & head_index[engine*8] & ~base_rd_busy[1];
    end
  end

  wire [7:0] grant0 = rotate_pick(request0, priority_pointer);
  wire [7:0] grant1 = rotate_pick(request1, priority_pointer);

  // Select the winning row
  always @* begin : set_bind_rd_row0
    integer engine;
    bind_rd_row0 = 7'd0;
    bind_rd_row1 = 7'd0;
    for (engine = 0; engine < 8; engine = engine + 1) begin
      bind_rd_row0 = bind_rd_row0 | (head_index[engine*8+1 +: 7] & {7{grant0[engine]}});
      bind_rd_row1 = bind_rd_row1 | (head_index[engine*8+1 +: 7] & {7{grant1[engine]}});
    end
  end

  assign bind_grant = grant0 | grant1;
  assign bind_rd_en = {|request1, |request0};

endmodule
