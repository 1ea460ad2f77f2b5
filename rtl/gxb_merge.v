// Return merge

module gxb_merge (
  input          clk,
  input          rst_n,
  input  [7:0]   issue_valid,
  input  [31:0]  issue_tag,
  input  [15:0]  issue_halves,
  input  [7:0]   issue_error,
  // Bind data fills only the low half of each engine's field
  /* verilator lint_off UNUSEDSIGNAL */
  input  [255:0] issue_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [7:0]   rsp_valid0,
  input  [31:0]  rsp_tag0,
  input  [255:0] rsp_data0,
  input  [7:0]   rsp_valid1,
  input  [31:0]  rsp_tag1,
  input  [255:0] rsp_data1,
  input  [7:0]   rsp_valid2,
  input  [31:0]  rsp_tag2,
  input  [255:0] rsp_data2,
  input  [7:0]   rsp_valid3,
  input  [31:0]  rsp_tag3,
  input  [255:0] rsp_data3,
  output [7:0]   eng_rsp_valid,
  output [31:0]  eng_rsp_tag,
  output [255:0] eng_rsp_data,
  output [7:0]   eng_rsp_error,
  output [7:0]   merge_hold
);

  reg  [7:0]   m0_valid0;
  reg  [7:0]   m0_valid1;
  reg  [7:0]   m0_valid2;
  reg  [7:0]   m0_valid3;
  reg  [31:0]  m0_tag0;
  reg  [31:0]  m0_tag1;
  reg  [31:0]  m0_tag2;
  reg  [31:0]  m0_tag3;
  reg  [255:0] m0_data0;
  reg  [255:0] m0_data1;
  reg  [255:0] m0_data2;
  reg  [255:0] m0_data3;

  wire [7:0]   due_valid;
  wire [31:0]  due_tag;
  wire [15:0]  due_halves;
  wire [7:0]   due_error;
  wire [127:0] due_length;
  wire [127:0] issue_length;
  wire [7:0]   rsp_valid_q;

  // M0: slice return registers
  always @(posedge clk) begin
    if (!rst_n) begin
      m0_valid0 <= 8'd0;
      m0_valid1 <= 8'd0;
      m0_valid2 <= 8'd0;
      m0_valid3 <= 8'd0;
    end else begin
      m0_valid0 <= rsp_valid0;
      m0_valid1 <= rsp_valid1;
      m0_valid2 <= rsp_valid2;
      m0_valid3 <= rsp_valid3;
    end
  end

  always @(posedge clk) begin
    m0_tag0 <= rsp_tag0;
    m0_tag1 <= rsp_tag1;
    m0_tag2 <= rsp_tag2;
    m0_tag3 <= rsp_tag3;
    m0_data0 <= rsp_data0;
    m0_data1 <= rsp_data1;
    m0_data2 <= rsp_data2;
    m0_data3 <= rsp_data3;
  end

  // Due cycle of each issue
  genvar engine;
  generate
    for (engine = 0; engine < 8; engine = engine + 1) begin : g_length
      assign issue_length[engine*16 +: 16] = issue_data[engine*32 +: 16];
    end
  endgenerate

  gxb_due_pipe u_due_pipe (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_valid  (issue_valid),
    .issue_tag    (issue_tag),
    .issue_halves (issue_halves),
    .issue_error  (issue_error),
    .issue_length (issue_length),
    .due_valid    (due_valid),
    .due_tag      (due_tag),
    .due_halves   (due_halves),
    .due_error    (due_error),
    .due_length   (due_length)
  );

  // M1: result tables
  generate
    for (engine = 0; engine < 8; engine = engine + 1) begin : g_engine
      gxb_result_table u_table (
        .clk         (clk),
        .rst_n       (rst_n),
        .lane_valid  ({m0_valid3[engine], m0_valid2[engine], m0_valid1[engine], m0_valid0[engine]}),
        .lane_tag    ({m0_tag3[engine*4 +: 4], m0_tag2[engine*4 +: 4], m0_tag1[engine*4 +: 4], m0_tag0[engine*4 +: 4]}),
        .lane_data   ({m0_data3[engine*32 +: 32], m0_data2[engine*32 +: 32], m0_data1[engine*32 +: 32], m0_data0[engine*32 +: 32]}),
        .due_valid   (due_valid[engine]),
        .due_tag     (due_tag[engine*4 +: 4]),
        .due_halves  (due_halves[engine*2 +: 2]),
        .due_error   (due_error[engine]),
        .due_length  (due_length[engine*16 +: 16]),
        .rsp_valid   (rsp_valid_q[engine]),
        .rsp_tag     (eng_rsp_tag[engine*4 +: 4]),
        .rsp_data    (eng_rsp_data[engine*32 +: 32]),
        .rsp_error   (eng_rsp_error[engine]),
        .hold        (merge_hold[engine])
      );
    end
  endgenerate

  assign eng_rsp_valid = rsp_valid_q & {8{rst_n}};

endmodule
