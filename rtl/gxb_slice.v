// Bank slice partition

module gxb_slice #(
  // Six entries bring the slice nearest its planned 24,000 cells
  parameter REPLAY_DEPTH = 6
) (
  input              clk,
  input              rst_n,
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
  output     [7:0]   rsp_valid,
  output     [31:0]  rsp_tag,
  output     [255:0] rsp_data,
  output     [15:0]  crd_count,
  output reg [3:0]   stat_replay,
  input              scan_en,
  input      [3:0]   scan_in,
  output     [3:0]   scan_out
);

  genvar bank;

  wire [31:0]  s0_bank_valid;
  wire [31:0]  s0_leader;
  wire [71:0]  s0_row;
  wire [87:0]  s0_info;
  wire [87:0]  s1_info;
  wire [63:0]  s0_same_word;
  wire [63:0]  s0_ahead;
  wire [31:0]  s0_eligible;
  wire [3:0]   s0_write_valid;
  wire [8:0]   s0_write_row;
  wire [255:0] s0_write_data;
  wire         initial_credit;

  wire [31:0]  grant_valid;
  wire [351:0] grant_info;
  wire [255:0] read_data;
  wire [31:0]  lost;

  reg  [3:0]   replay_total;

  // Scan chains are stitched after placement
  assign scan_out = 4'b0000;

  gxb_slice_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slice_id       (slice_id),
    .req_valid      (req_valid),
    .req_word       (req_word),
    .req_byte       (req_byte),
    .req_size       (req_size),
    .req_tag        (req_tag),
    .wr_valid       (wr_valid),
    .wr_odd         (wr_odd),
    .wr_row         (wr_row),
    .wr_data        (wr_data),
    .s0_bank_valid  (s0_bank_valid),
    .s0_leader      (s0_leader),
    .s0_row         (s0_row),
    .s0_info        (s0_info),
    .s1_info        (s1_info),
    .s0_same_word   (s0_same_word),
    .s0_ahead       (s0_ahead),
    .s0_eligible    (s0_eligible),
    .s0_write_valid (s0_write_valid),
    .s0_write_row   (s0_write_row),
    .s0_write_data  (s0_write_data),
    .initial_credit (initial_credit)
  );

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
      gxb_bank #(
        .REPLAY_DEPTH (REPLAY_DEPTH)
      ) u_bank (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .initial_credit (initial_credit),
        .new_valid      (s0_bank_valid[8*bank +: 8]),
        .new_leader     (s0_leader[8*bank +: 8]),
        .new_row        (s0_row),
        .new_info       (s0_info),
        .previous_info  (s1_info),
        .same_word      (s0_same_word),
        .ahead          (s0_ahead),
        .eligible       (s0_eligible[8*bank +: 8]),
        .write_valid    (s0_write_valid[bank]),
        .write_row      (s0_write_row),
        .write_data     (s0_write_data[64*bank +: 64]),
        .grant_valid    (grant_valid[8*bank +: 8]),
        .grant_info     (grant_info[88*bank +: 88]),
        .read_data      (read_data[64*bank +: 64]),
        .credit         (crd_count[4*bank +: 4]),
        .lost           (lost[8*bank +: 8])
      );
    end
  endgenerate

  gxb_return_xbar u_return (
    .clk         (clk),
    .rst_n       (rst_n),
    .grant_valid (grant_valid),
    .grant_info  (grant_info),
    .read_data   (read_data),
    .rsp_valid   (rsp_valid),
    .rsp_tag     (rsp_tag),
    .rsp_data    (rsp_data)
  );

  // Count the load halves that entered a replay queue
  always @* begin : replay_sum
    integer engine;

    replay_total = 4'd0;
    for (engine = 0; engine < 8; engine = engine + 1) begin
      replay_total = replay_total + {3'b000, lost[engine] | lost[8 + engine] | lost[16 + engine] | lost[24 + engine]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stat_replay <= 4'd0;
    end
    else begin
      stat_replay <= replay_total;
    end
  end

endmodule
