// Request front end

module gxb_frontend (
  input          clk,
  input          rst_n,
  input  [7:0]   eng_req_valid,
  input  [7:0]   eng_req_bind,
  input  [31:0]  eng_req_tag,
  input  [127:0] eng_req_offset,
  input  [15:0]  eng_req_size,
  output [7:0]   eng_req_credit,
  output [1:0]   bind_rd_en,
  output [6:0]   bind_rd_row0,
  output [6:0]   bind_rd_row1,
  // Binds use only the base and length fields of a descriptor
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0]  rd_data0,
  input  [63:0]  rd_data1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [1:0]   base_rd_busy,
  input  [8:0]   desc_next,
  input  [8:0]   rel_index,
  output [7:0]   req_valid,
  output [103:0] req_word,
  output [23:0]  req_byte,
  output [15:0]  req_size,
  output [31:0]  req_tag,
  input  [15:0]  crd_count0,
  input  [15:0]  crd_count1,
  input  [15:0]  crd_count2,
  input  [15:0]  crd_count3,
  output [7:0]   issue_valid,
  output [31:0]  issue_tag,
  output [15:0]  issue_halves,
  output [7:0]   issue_error,
  output [255:0] issue_data,
  input  [7:0]   merge_hold,
  output [3:0]   viol_count
);

  wire [7:0]   head_valid;
  wire [7:0]   head_bind;
  wire [31:0]  head_tag;
  wire [127:0] head_offset;
  wire [15:0]  head_size;
  wire [63:0]  head_index;
  wire [7:0]   bind_grant;
  wire [7:0]   pop;
  wire [7:0]   advance;
  wire [7:0]   issue;
  wire [7:0]   grant;
  wire [7:0]   slice_slot;
  wire [7:0]   f1_valid;
  wire [7:0]   f1_bind;
  wire [7:0]   f1_error;
  wire [31:0]  f1_tag;
  wire [103:0] f1_word;
  wire [23:0]  f1_byte;
  wire [15:0]  f1_size;
  wire [7:0]   f1_straddle;
  wire [71:0]  f1_row_high;
  wire [127:0] bind_length;

  reg  [2:0]   priority_pointer;

  // Rotate the priority every cycle
  always @(posedge clk) begin
    if (!rst_n) priority_pointer <= 3'd0;
    else priority_pointer <= priority_pointer + 3'd1;
  end

  // Descriptors in use
  wire [8:0] desc_count = desc_next - rel_index;

  genvar engine;
  generate
    for (engine = 0; engine < 8; engine = engine + 1) begin : g_engine

      // F0: request FIFO
      gxb_request_fifo u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .push        (eng_req_valid[engine]),
        .push_bind   (eng_req_bind[engine]),
        .push_tag    (eng_req_tag[engine*4 +: 4]),
        .push_offset (eng_req_offset[engine*16 +: 16]),
        .push_size   (eng_req_size[engine*2 +: 2]),
        .pop         (pop[engine]),
        .head_valid  (head_valid[engine]),
        .head_bind   (head_bind[engine]),
        .head_tag    (head_tag[engine*4 +: 4]),
        .head_offset (head_offset[engine*16 +: 16]),
        .head_size   (head_size[engine*2 +: 2])
      );

      // F1: decode, bounds and base add
      gxb_request_decode u_decode (
        .clk         (clk),
        .rst_n       (rst_n),
        .head_valid  (head_valid[engine]),
        .head_bind   (head_bind[engine]),
        .head_tag    (head_tag[engine*4 +: 4]),
        .head_offset (head_offset[engine*16 +: 16]),
        .head_size   (head_size[engine*2 +: 2]),
        .bind_grant  (bind_grant[engine]),
        .advance     (advance[engine]),
        .rel_low     (rel_index[7:0]),
        .desc_count  (desc_count),
        .rd_data0    (rd_data0[25:0]),
        .rd_data1    (rd_data1[25:0]),
        .f1_valid    (f1_valid[engine]),
        .f1_bind     (f1_bind[engine]),
        .f1_error    (f1_error[engine]),
        .f1_tag      (f1_tag[engine*4 +: 4]),
        .f1_word     (f1_word[engine*13 +: 13]),
        .f1_byte     (f1_byte[engine*3 +: 3]),
        .f1_size     (f1_size[engine*2 +: 2]),
        .f1_straddle (f1_straddle[engine]),
        .f1_row_high (f1_row_high[engine*9 +: 9]),
        .bind_length (bind_length[engine*16 +: 16])
      );

      assign head_index[engine*8 +: 8] = head_offset[engine*16 +: 8];

      // Binds and error loads issue without a bank credit
      assign slice_slot[engine] = f1_valid[engine] & ~f1_bind[engine] & ~f1_error[engine];
      assign issue[engine] = f1_valid[engine] & (~slice_slot[engine] | grant[engine]);
      assign advance[engine] = ~slice_slot[engine] | grant[engine];
      assign pop[engine] = advance[engine] & head_valid[engine] & (~head_bind[engine] | bind_grant[engine]);

    end
  endgenerate

  // Descriptor reads for binds
  gxb_bind_arbiter u_bind_arbiter (
    .head_valid       (head_valid),
    .head_bind        (head_bind),
    .head_index       (head_index),
    .base_rd_busy     (base_rd_busy),
    .priority_pointer (priority_pointer),
    .bind_grant       (bind_grant),
    .bind_rd_en       (bind_rd_en),
    .bind_rd_row0     (bind_rd_row0),
    .bind_rd_row1     (bind_rd_row1)
  );

  // F2: bank credits
  gxb_bank_credits u_bank_credits (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_valid       (slice_slot),
    .slot_word        (f1_word),
    .slot_straddle    (f1_straddle),
    .slot_row_high    (f1_row_high),
    .priority_pointer (priority_pointer),
    .crd_count0       (crd_count0),
    .crd_count1       (crd_count1),
    .crd_count2       (crd_count2),
    .crd_count3       (crd_count3),
    .grant            (grant)
  );

  // F2: issue register
  gxb_issue_register u_issue_register (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (issue),
    .f1_bind      (f1_bind),
    .f1_error     (f1_error),
    .f1_tag       (f1_tag),
    .f1_word      (f1_word),
    .f1_byte      (f1_byte),
    .f1_size      (f1_size),
    .f1_straddle  (f1_straddle),
    .bind_length  (bind_length),
    .req_valid    (req_valid),
    .req_word     (req_word),
    .req_byte     (req_byte),
    .req_size     (req_size),
    .req_tag      (req_tag),
    .issue_valid  (issue_valid),
    .issue_halves (issue_halves),
    .issue_error  (issue_error),
    .issue_data   (issue_data),
    .viol_count   (viol_count)
  );

  assign issue_tag = req_tag;

  // Engine credits
  gxb_engine_credits u_engine_credits (
    .clk            (clk),
    .rst_n          (rst_n),
    .freed          (pop),
    .merge_hold     (merge_hold),
    .eng_req_credit (eng_req_credit)
  );

endmodule
