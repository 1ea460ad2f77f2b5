// APB crossing, core side

module gxb_apb_core (
  input         clk,
  input         rst_n,
  input         apb_rst_n,
  input         xreq,
  input  [2:0]  xop,
  input  [8:0]  xdata,
  output        xack,
  output [31:0] xrdata,
  output        xerr,
  input  [3:0]  stat_replay0,
  input  [3:0]  stat_replay1,
  input  [3:0]  stat_replay2,
  input  [3:0]  stat_replay3,
  input  [3:0]  viol_count,
  input         cnt_en,
  output        rel_wr_valid,
  output [8:0]  rel_wr_index,
  input         rel_wr_error
);

  localparam [2:0] OP_RELEASE = 3'd1;
  localparam [2:0] OP_READ_CONFLICTS = 3'd2;
  localparam [2:0] OP_CLEAR_CONFLICTS = 3'd3;
  localparam [2:0] OP_READ_VIOLATIONS = 3'd4;
  localparam [2:0] OP_CLEAR_VIOLATIONS = 3'd5;

  reg         ack_q;
  reg  [31:0] rdata_q;
  reg         err_q;
  reg         rel_valid_q;
  reg  [8:0]  rel_index_q;
  reg  [5:0]  conflict_step_q;
  reg  [3:0]  violation_step_q;
  reg  [31:0] conflicts_q;
  reg  [31:0] violations_q;

  wire req_sync;

  // Synchronize the request
  gxb_sync u_req_sync (
    .clk (clk),
    .d   (xreq),
    .q   (req_sync)
  );

  // Start an operation on a new request
  // A request is ignored once the APB side is seen in reset, since its request level is
  // unknown until the APB side's reset has acted.
  wire idle = ~ack_q & ~rel_valid_q;
  wire start = idle & req_sync & apb_rst_n;
  wire start_release = start & (xop == OP_RELEASE);
  wire start_other = start & (xop != OP_RELEASE);
  wire clear_conflicts = start & (xop == OP_CLEAR_CONFLICTS);
  wire clear_violations = start & (xop == OP_CLEAR_VIOLATIONS);

  // Pick the read data of the operation
  wire [31:0] op_rdata = (xop == OP_READ_CONFLICTS) ? conflicts_q : ((xop == OP_READ_VIOLATIONS) ? violations_q : 32'd0);

  // Acknowledge until the request falls
  wire ack_next = rel_valid_q | start_other | (ack_q & req_sync);

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
      err_q <= 1'b0;
      rel_valid_q <= 1'b0;
      rel_index_q <= 9'd0;
    end else begin
      ack_q <= ack_next;
      rel_valid_q <= start_release;
      if (start_release) begin
        rel_index_q <= xdata;
      end
      if (rel_valid_q) begin
        rdata_q <= 32'd0;
        err_q <= rel_wr_error;
      end else if (start_other) begin
        rdata_q <= op_rdata;
        err_q <= 1'b0;
      end
    end
  end

  // Sum the events of one cycle
  wire [4:0] replay_low = {1'b0, stat_replay0} + {1'b0, stat_replay1};
  wire [4:0] replay_high = {1'b0, stat_replay2} + {1'b0, stat_replay3};
  wire [5:0] replay_sum = {1'b0, replay_low} + {1'b0, replay_high};

  // Add to saturating counters
  wire [32:0] conflicts_sum = {1'b0, conflicts_q} + {27'd0, conflict_step_q};
  wire [32:0] violations_sum = {1'b0, violations_q} + {29'd0, violation_step_q};
  wire [31:0] conflicts_add = conflicts_sum[32] ? 32'hFFFFFFFF : conflicts_sum[31:0];
  wire [31:0] violations_add = violations_sum[32] ? 32'hFFFFFFFF : violations_sum[31:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      conflict_step_q <= 6'd0;
      violation_step_q <= 4'd0;
      conflicts_q <= 32'd0;
      violations_q <= 32'd0;
    end else begin
      conflict_step_q <= cnt_en ? replay_sum : 6'd0;
      violation_step_q <= cnt_en ? viol_count : 4'd0;
      conflicts_q <= clear_conflicts ? 32'd0 : conflicts_add;
      violations_q <= clear_violations ? 32'd0 : violations_add;
    end
  end

  assign xack = ack_q;
  assign xrdata = rdata_q;
  assign xerr = err_q;
  assign rel_wr_valid = rel_valid_q;
  assign rel_wr_index = rel_index_q;

endmodule
