// Engine request FIFO

module gxb_request_fifo (
  input         clk,
  input         rst_n,
  input         push,
  input         push_bind,
  input  [3:0]  push_tag,
  input  [15:0] push_offset,
  input  [1:0]  push_size,
  input         pop,
  output        head_valid,
  output        head_bind,
  output [3:0]  head_tag,
  output [15:0] head_offset,
  output [1:0]  head_size
);

  reg [22:0] slot0;
  reg [22:0] slot1;
  reg [22:0] slot2;
  reg [22:0] slot3;
  reg [2:0]  write_pointer;
  reg [2:0]  read_pointer;
  reg [22:0] head;

  wire [22:0] push_entry = {push_bind, push_tag, push_offset, push_size};

  // Write at the tail
  always @(posedge clk) begin
    if (push && write_pointer[1:0] == 2'd0) slot0 <= push_entry;
    if (push && write_pointer[1:0] == 2'd1) slot1 <= push_entry;
    if (push && write_pointer[1:0] == 2'd2) slot2 <= push_entry;
    if (push && write_pointer[1:0] == 2'd3) slot3 <= push_entry;
  end

  // Pointers carry a wrap bit, so that pop reaches only the read pointer
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer <= read_pointer + {2'd0, pop};
    end
  end

  // Read the head
  always @* begin
    case (read_pointer[1:0])
      2'd0: head = slot0;
      2'd1: head = slot1;
      2'd2: head = slot2;
      default: head = slot3;
    endcase
  end

  assign head_valid = write_pointer != read_pointer;
  assign head_bind = head[22];
  assign head_tag = head[21:18];
  assign head_offset = head[17:2];
  assign head_size = head[1:0];

endmodule
