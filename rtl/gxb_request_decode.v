// Request decode and binding of one engine

module gxb_request_decode (
  input             clk,
  input             rst_n,
  input             head_valid,
  input             head_bind,
  input      [3:0]  head_tag,
  input      [15:0] head_offset,
  input      [1:0]  head_size,
  input             bind_grant,
  input             advance,
  input      [7:0]  rel_low,
  input      [8:0]  desc_count,
  input      [25:0] rd_data0,
  input      [25:0] rd_data1,
  output reg        f1_valid,
  output reg        f1_bind,
  output reg        f1_error,
  output reg [3:0]  f1_tag,
  output reg [12:0] f1_word,
  output reg [2:0]  f1_byte,
  output reg [1:0]  f1_size,
  output reg        f1_straddle,
  output reg [8:0]  f1_row_high,
  output     [15:0] bind_length
);

  reg        f1_desc_odd;
  reg        bound_valid;
  reg [9:0]  bound_base;
  reg [15:0] bound_length;
  reg [2:0]  load_bytes;

  // Table data of the bind in F1
  wire [25:0] table_data = f1_desc_odd ? rd_data1 : rd_data0;
  wire        bypass = f1_valid & f1_bind;

  // A bind in F1 always issues at the next edge, so a load behind it takes
  // the table data directly instead of the binding registers.
  wire        use_valid = bypass ? ~f1_error : bound_valid;
  wire [9:0]  use_base = bypass ? table_data[9:0] : bound_base;
  wire [15:0] use_length = bypass ? table_data[25:10] : bound_length;

  // Check that the descriptor is in use
  wire [7:0]  desc_distance = head_offset[7:0] - rel_low;
  wire        in_use = {1'b0, desc_distance} < desc_count;

  // Decode the size
  always @* begin
    case (head_size)
      2'd0: load_bytes = 3'd1;
      2'd1: load_bytes = 3'd2;
      default: load_bytes = 3'd4;
    endcase
  end

  // Check bounds and form the address
  wire        malformed = head_size == 2'd3;
  wire [16:0] load_end = {1'b0, head_offset} + {14'd0, load_bytes};
  wire        out_of_bounds = load_end > {1'b0, use_length};
  wire [9:0]  address_high = use_base + head_offset[15:6];
  wire [12:0] word = {address_high, head_offset[5:3]};
  wire [8:0]  row_high = word[12:4] + {8'd0, word[3:0] == 4'hf};
  wire        straddle_two = head_size == 2'd1 && head_offset[2:0] == 3'd7;
  wire        straddle_four = head_size == 2'd2 && head_offset[2:0] >= 3'd5;
  wire        load_error = malformed | ~use_valid | out_of_bounds;
  wire        head_take = head_valid & (~head_bind | bind_grant);

  // F1 register
  always @(posedge clk) begin
    if (!rst_n) f1_valid <= 1'b0;
    else if (advance) f1_valid <= head_take;
  end

  always @(posedge clk) begin
    if (advance) begin
      f1_bind <= head_bind;
      f1_error <= head_bind ? ~in_use : load_error;
      f1_tag <= head_tag;
      f1_word <= word;
      f1_byte <= head_offset[2:0];
      f1_size <= head_size;
      f1_straddle <= straddle_two | straddle_four;
      f1_row_high <= row_high;
      f1_desc_odd <= head_offset[0];
    end
  end

  // Update the binding when the bind issues
  always @(posedge clk) begin
    if (!rst_n) bound_valid <= 1'b0;
    else if (bypass) bound_valid <= ~f1_error;
  end

  always @(posedge clk) begin
    if (bypass) begin
      bound_base <= table_data[9:0];
      bound_length <= table_data[25:10];
    end
  end

  assign bind_length = table_data[25:10] & {16{bypass & ~f1_error}};

endmodule
