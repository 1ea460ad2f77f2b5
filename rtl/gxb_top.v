// Quartzite-GXB top level

module gxb_top (
  input          clk,
  input          rst_n,
  input          scan_en,
  // Chains 16 to 27 are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  [27:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [27:0]  scan_out,
  input  [7:0]   eng_req_valid,
  input  [7:0]   eng_req_bind,
  input  [31:0]  eng_req_tag,
  input  [127:0] eng_req_offset,
  input  [15:0]  eng_req_size,
  output [7:0]   eng_req_credit,
  output [7:0]   eng_rsp_valid,
  output [31:0]  eng_rsp_tag,
  output [255:0] eng_rsp_data,
  output [7:0]   eng_rsp_error,
  output         eng_pkt_valid,
  output [7:0]   eng_pkt_desc,
  output [15:0]  eng_pkt_length,
  output [7:0]   eng_pkt_port,
  output [23:0]  eng_pkt_time,
  input          ing_valid,
  output         ing_ready,
  input  [511:0] ing_data,
  input          ing_sop,
  input          ing_eop,
  input  [5:0]   ing_bytes,
  input  [23:0]  ing_time,
  input  [7:0]   ing_port,
  input          pclk,
  input          presetn,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr
);

  // Synchronized resets
  wire core_rst_n;
  wire apb_rst_n;
  wire apb_rst_n_core;
  wire core_rst_n_apb;

  // Control bits
  wire ctrl_ing_en;
  wire ctrl_cnt_en;
  wire ing_enable;
  wire cnt_enable;

  // Ingress writer to slices and descriptor table
  wire [1:0]   wr_valid;
  wire         wr_odd;
  wire [8:0]   wr_row;
  wire [127:0] wr_data0;
  wire [127:0] wr_data1;
  wire [127:0] wr_data2;
  wire [127:0] wr_data3;
  wire         desc_wr_en;
  wire [7:0]   desc_wr_index;
  wire [63:0]  desc_wr_data;
  wire         base_rd_en;
  wire [7:0]   base_rd_index;
  wire [63:0]  base_rd_data;
  wire [1:0]   base_rd_busy;
  wire [8:0]   desc_next;
  wire [8:0]   rel_index;
  wire         rel_wr_valid;
  wire [8:0]   rel_wr_index;
  wire         rel_wr_error;

  // Front end to table, slices and merge
  wire [1:0]   bind_rd_en;
  wire [6:0]   bind_rd_row0;
  wire [6:0]   bind_rd_row1;
  wire [63:0]  rd_data0;
  wire [63:0]  rd_data1;
  wire [7:0]   req_valid;
  wire [103:0] req_word;
  wire [23:0]  req_byte;
  wire [15:0]  req_size;
  wire [31:0]  req_tag;
  wire [7:0]   issue_valid;
  wire [31:0]  issue_tag;
  wire [15:0]  issue_halves;
  wire [7:0]   issue_error;
  wire [255:0] issue_data;
  wire [7:0]   merge_hold;
  wire [3:0]   viol_count;

  // Slice returns
  wire [15:0]  crd_count0;
  wire [15:0]  crd_count1;
  wire [15:0]  crd_count2;
  wire [15:0]  crd_count3;
  wire [3:0]   stat_replay0;
  wire [3:0]   stat_replay1;
  wire [3:0]   stat_replay2;
  wire [3:0]   stat_replay3;
  wire [7:0]   rsp_valid0;
  wire [7:0]   rsp_valid1;
  wire [7:0]   rsp_valid2;
  wire [7:0]   rsp_valid3;
  wire [31:0]  rsp_tag0;
  wire [31:0]  rsp_tag1;
  wire [31:0]  rsp_tag2;
  wire [31:0]  rsp_tag3;
  wire [255:0] rsp_data0;
  wire [255:0] rsp_data1;
  wire [255:0] rsp_data2;
  wire [255:0] rsp_data3;
  wire [3:0]   slice_scan_out0;
  wire [3:0]   slice_scan_out1;
  wire [3:0]   slice_scan_out2;
  wire [3:0]   slice_scan_out3;

  // APB crossing
  wire         xreq;
  wire [2:0]   xop;
  wire [8:0]   xdata;
  wire         xack;
  wire [31:0]  xrdata;
  wire         xerr;

  reg          slice_rst_n_q;

  // Reset synchronizers
  gxb_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst_n_out (core_rst_n)
  );

  gxb_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .rst_n_out (apb_rst_n)
  );

  // Tell each side of the crossing that the other is in reset
  // These are plain level synchronizers, since their outputs are data to the handshake's
  // registers. An output that fell at once, as a reset synchronizer's does, could split
  // those registers between two branches at one edge. Both resets last longer than the
  // two edges that these take to assert.
  gxb_sync u_apb_reset_core (
    .clk (clk),
    .d   (presetn),
    .q   (apb_rst_n_core)
  );

  gxb_sync u_core_reset_apb (
    .clk (pclk),
    .d   (rst_n),
    .q   (core_rst_n_apb)
  );

  // Register the slice reset
  always @(posedge clk) begin
    slice_rst_n_q <= core_rst_n;
  end

  // Bring the control bits to clk
  gxb_sync u_ing_en_sync (
    .clk (clk),
    .d   (ctrl_ing_en),
    .q   (ing_enable)
  );

  gxb_sync u_cnt_en_sync (
    .clk (clk),
    .d   (ctrl_cnt_en),
    .q   (cnt_enable)
  );

  gxb_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_bytes      (ing_bytes),
    .ing_time       (ing_time),
    .ing_port       (ing_port),
    .ing_enable     (ing_enable),
    .wr_valid       (wr_valid),
    .wr_odd         (wr_odd),
    .wr_row         (wr_row),
    .wr_data0       (wr_data0),
    .wr_data1       (wr_data1),
    .wr_data2       (wr_data2),
    .wr_data3       (wr_data3),
    .desc_wr_en     (desc_wr_en),
    .desc_wr_index  (desc_wr_index),
    .desc_wr_data   (desc_wr_data),
    .base_rd_en     (base_rd_en),
    .base_rd_index  (base_rd_index),
    .base_rd_data   (base_rd_data),
    .eng_pkt_valid  (eng_pkt_valid),
    .eng_pkt_desc   (eng_pkt_desc),
    .eng_pkt_length (eng_pkt_length),
    .eng_pkt_port   (eng_pkt_port),
    .eng_pkt_time   (eng_pkt_time),
    .desc_next      (desc_next),
    .rel_index      (rel_index),
    .rel_wr_valid   (rel_wr_valid),
    .rel_wr_index   (rel_wr_index),
    .rel_wr_error   (rel_wr_error)
  );

  gxb_desc_table u_desc_table (
    .clk           (clk),
    .desc_wr_en    (desc_wr_en),
    .desc_wr_index (desc_wr_index),
    .desc_wr_data  (desc_wr_data),
    .base_rd_en    (base_rd_en),
    .base_rd_index (base_rd_index),
    .base_rd_data  (base_rd_data),
    .base_rd_busy  (base_rd_busy),
    .bind_rd_en    (bind_rd_en),
    .bind_rd_row0  (bind_rd_row0),
    .bind_rd_row1  (bind_rd_row1),
    .rd_data0      (rd_data0),
    .rd_data1      (rd_data1)
  );

  gxb_frontend u_frontend (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .eng_req_valid  (eng_req_valid),
    .eng_req_bind   (eng_req_bind),
    .eng_req_tag    (eng_req_tag),
    .eng_req_offset (eng_req_offset),
    .eng_req_size   (eng_req_size),
    .eng_req_credit (eng_req_credit),
    .bind_rd_en     (bind_rd_en),
    .bind_rd_row0   (bind_rd_row0),
    .bind_rd_row1   (bind_rd_row1),
    .rd_data0       (rd_data0),
    .rd_data1       (rd_data1),
    .base_rd_busy   (base_rd_busy),
    .desc_next      (desc_next),
    .rel_index      (rel_index),
    .req_valid      (req_valid),
    .req_word       (req_word),
    .req_byte       (req_byte),
    .req_size       (req_size),
    .req_tag        (req_tag),
    .crd_count0     (crd_count0),
    .crd_count1     (crd_count1),
    .crd_count2     (crd_count2),
    .crd_count3     (crd_count3),
    .issue_valid    (issue_valid),
    .issue_tag      (issue_tag),
    .issue_halves   (issue_halves),
    .issue_error    (issue_error),
    .issue_data     (issue_data),
    .merge_hold     (merge_hold),
    .viol_count     (viol_count)
  );

  gxb_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .issue_valid   (issue_valid),
    .issue_tag     (issue_tag),
    .issue_halves  (issue_halves),
    .issue_error   (issue_error),
    .issue_data    (issue_data),
    .rsp_valid0    (rsp_valid0),
    .rsp_tag0      (rsp_tag0),
    .rsp_data0     (rsp_data0),
    .rsp_valid1    (rsp_valid1),
    .rsp_tag1      (rsp_tag1),
    .rsp_data1     (rsp_data1),
    .rsp_valid2    (rsp_valid2),
    .rsp_tag2      (rsp_tag2),
    .rsp_data2     (rsp_data2),
    .rsp_valid3    (rsp_valid3),
    .rsp_tag3      (rsp_tag3),
    .rsp_data3     (rsp_data3),
    .eng_rsp_valid (eng_rsp_valid),
    .eng_rsp_tag   (eng_rsp_tag),
    .eng_rsp_data  (eng_rsp_data),
    .eng_rsp_error (eng_rsp_error),
    .merge_hold    (merge_hold)
  );

  gxb_apb u_apb (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .core_rst_n  (core_rst_n_apb),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .ctrl_ing_en (ctrl_ing_en),
    .ctrl_cnt_en (ctrl_cnt_en),
    .xreq        (xreq),
    .xop         (xop),
    .xdata       (xdata),
    .xack        (xack),
    .xrdata      (xrdata),
    .xerr        (xerr)
  );

  gxb_apb_core u_apb_core (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .apb_rst_n    (apb_rst_n_core),
    .xreq         (xreq),
    .xop          (xop),
    .xdata        (xdata),
    .xack         (xack),
    .xrdata       (xrdata),
    .xerr         (xerr),
    .stat_replay0 (stat_replay0),
    .stat_replay1 (stat_replay1),
    .stat_replay2 (stat_replay2),
    .stat_replay3 (stat_replay3),
    .viol_count   (viol_count),
    .cnt_en       (cnt_enable),
    .rel_wr_valid (rel_wr_valid),
    .rel_wr_index (rel_wr_index),
    .rel_wr_error (rel_wr_error)
  );

  // Bank slices
  gxb_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n_q),
    .slice_id    (2'd0),
    .req_valid   (req_valid),
    .req_word    (req_word),
    .req_byte    (req_byte),
    .req_size    (req_size),
    .req_tag     (req_tag),
    .wr_valid    (wr_valid),
    .wr_odd      (wr_odd),
    .wr_row      (wr_row),
    .wr_data     (wr_data0),
    .rsp_valid   (rsp_valid0),
    .rsp_tag     (rsp_tag0),
    .rsp_data    (rsp_data0),
    .crd_count   (crd_count0),
    .stat_replay (stat_replay0),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (slice_scan_out0)
  );

  gxb_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n_q),
    .slice_id    (2'd1),
    .req_valid   (req_valid),
    .req_word    (req_word),
    .req_byte    (req_byte),
    .req_size    (req_size),
    .req_tag     (req_tag),
    .wr_valid    (wr_valid),
    .wr_odd      (wr_odd),
    .wr_row      (wr_row),
    .wr_data     (wr_data1),
    .rsp_valid   (rsp_valid1),
    .rsp_tag     (rsp_tag1),
    .rsp_data    (rsp_data1),
    .crd_count   (crd_count1),
    .stat_replay (stat_replay1),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (slice_scan_out1)
  );

  gxb_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n_q),
    .slice_id    (2'd2),
    .req_valid   (req_valid),
    .req_word    (req_word),
    .req_byte    (req_byte),
    .req_size    (req_size),
    .req_tag     (req_tag),
    .wr_valid    (wr_valid),
    .wr_odd      (wr_odd),
    .wr_row      (wr_row),
    .wr_data     (wr_data2),
    .rsp_valid   (rsp_valid2),
    .rsp_tag     (rsp_tag2),
    .rsp_data    (rsp_data2),
    .crd_count   (crd_count2),
    .stat_replay (stat_replay2),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (slice_scan_out2)
  );

  gxb_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n_q),
    .slice_id    (2'd3),
    .req_valid   (req_valid),
    .req_word    (req_word),
    .req_byte    (req_byte),
    .req_size    (req_size),
    .req_tag     (req_tag),
    .wr_valid    (wr_valid),
    .wr_odd      (wr_odd),
    .wr_row      (wr_row),
    .wr_data     (wr_data3),
    .rsp_valid   (rsp_valid3),
    .rsp_tag     (rsp_tag3),
    .rsp_data    (rsp_data3),
    .crd_count   (crd_count3),
    .stat_replay (stat_replay3),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (slice_scan_out3)
  );

  // Pass the slice chains through, and tie the top chains until stitching
  assign scan_out = {12'd0, slice_scan_out3, slice_scan_out2, slice_scan_out1, slice_scan_out0};

endmodule
