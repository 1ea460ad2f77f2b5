// Due pipe of issued requests

module gxb_due_pipe (
  input          clk,
  input          rst_n,
  input  [7:0]   issue_valid,
  input  [31:0]  issue_tag,
  input  [15:0]  issue_halves,
  input  [7:0]   issue_error,
  input  [127:0] issue_length,
  output [7:0]   due_valid,
  output [31:0]  due_tag,
  output [15:0]  due_halves,
  output [7:0]   due_error,
  output [127:0] due_length
);

  // Five stages place the due mark at M1, six edges after the issue register
  reg [7:0]   valid1;
  reg [7:0]   valid2;
  reg [7:0]   valid3;
  reg [7:0]   valid4;
  reg [7:0]   valid5;
  reg [183:0] fields1;
  reg [183:0] fields2;
  reg [183:0] fields3;
  reg [183:0] fields4;
  reg [183:0] fields5;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 8'd0;
      valid2 <= 8'd0;
      valid3 <= 8'd0;
      valid4 <= 8'd0;
      valid5 <= 8'd0;
    end else begin
      valid1 <= issue_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  always @(posedge clk) begin
    fields1 <= {issue_tag, issue_halves, issue_error, issue_length};
    fields2 <= fields1;
    fields3 <= fields2;
    fields4 <= fields3;
    fields5 <= fields4;
  end

  assign due_valid = valid5;
  assign due_tag = fields5[183:152];
  assign due_halves = fields5[151:136];
  assign due_error = fields5[135:128];
  assign due_length = fields5[127:0];

endmodule
