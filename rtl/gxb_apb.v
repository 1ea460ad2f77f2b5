// APB slave, pclk side

module gxb_apb (
  input         pclk,
  input         rst_n,
  input         core_rst_n,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  // Registers use the low nine bits of the write data
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output        ctrl_ing_en,
  output        ctrl_cnt_en,
  output        xreq,
  output [2:0]  xop,
  output [8:0]  xdata,
  input         xack,
  input  [31:0] xrdata,
  input         xerr
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] START = 2'd1;
  localparam [1:0] WAIT = 2'd2;
  localparam [1:0] DONE = 2'd3;

  localparam [2:0] OP_RELEASE = 3'd1;
  localparam [2:0] OP_READ_CONFLICTS = 3'd2;
  localparam [2:0] OP_CLEAR_CONFLICTS = 3'd3;
  localparam [2:0] OP_READ_VIOLATIONS = 3'd4;
  localparam [2:0] OP_CLEAR_VIOLATIONS = 3'd5;

  reg  [1:0]  state_q;
  reg         pready_q;
  reg         pslverr_q;
  reg  [31:0] prdata_q;
  reg         ing_en_q;
  reg         cnt_en_q;
  reg  [8:0]  release_q;
  reg         xreq_q;
  reg  [2:0]  xop_q;
  reg  [8:0]  xdata_q;

  wire ack_sync;

  // Synchronize the acknowledge
  gxb_sync u_ack_sync (
    .clk (pclk),
    .d   (xack),
    .q   (ack_sync)
  );

  wire busy = xreq_q | ack_sync;

  // Decode the address
  wire hit_ctrl = apb_paddr == 12'h000;
  wire hit_release = apb_paddr == 12'h004;
  wire hit_status = apb_paddr == 12'h008;
  wire hit_conflicts = apb_paddr == 12'h00C;
  wire hit_violations = apb_paddr == 12'h010;
  wire hit_any = hit_ctrl | hit_release | hit_status | hit_conflicts | hit_violations;
  wire needs_core = (hit_release & apb_pwrite) | hit_conflicts | hit_violations;

  // Choose the crossing operation
  wire [2:0] op_conflicts = apb_pwrite ? OP_CLEAR_CONFLICTS : OP_READ_CONFLICTS;
  wire [2:0] op_violations = apb_pwrite ? OP_CLEAR_VIOLATIONS : OP_READ_VIOLATIONS;
  wire [2:0] op_pick = hit_release ? OP_RELEASE : (hit_conflicts ? op_conflicts : op_violations);

  // Read the local registers
  wire [31:0] ctrl_value = {30'd0, cnt_en_q, ing_en_q};
  wire [31:0] release_value = {23'd0, release_q};
  wire [31:0] status_value = {30'd0, busy, ~core_rst_n};
  wire [31:0] local_value = hit_ctrl ? ctrl_value : (hit_release ? release_value : (hit_status ? status_value : 32'd0));

  // Take the answer from the core
  wire op_reads = (xop_q == OP_READ_CONFLICTS) | (xop_q == OP_READ_VIOLATIONS);
  wire release_done = (xop_q == OP_RELEASE) & ~xerr;

  // Run the access
  // The crossing's operation and data keep their values through an APB reset, because the
  // core can still take a request raised before the reset until it sees the reset.
  always @(posedge pclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
      ing_en_q <= 1'b1;
      cnt_en_q <= 1'b1;
      release_q <= 9'd0;
      xreq_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (apb_psel) begin
            if (!needs_core) begin
              state_q <= DONE;
              pready_q <= 1'b1;
              pslverr_q <= ~hit_any;
              prdata_q <= apb_pwrite ? 32'd0 : local_value;
              if (hit_ctrl & apb_pwrite) begin
                ing_en_q <= apb_pwdata[0];
                cnt_en_q <= apb_pwdata[1];
              end
            end else begin
              state_q <= START;
              xop_q <= op_pick;
              xdata_q <= apb_pwdata[8:0];
            end
          end
        end
        // Raise the request only while the core is seen out of reset. The
        // core side leaves reset before this side sees it, so a failed access
        // never reaches a core that has already left reset.
        START: begin
          if (!core_rst_n) begin
            state_q <= DONE;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= 32'd0;
          end else if (!ack_sync) begin
            state_q <= WAIT;
            xreq_q <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_rst_n) begin
            state_q <= DONE;
            xreq_q <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= 32'd0;
          end else if (ack_sync) begin
            state_q <= DONE;
            xreq_q <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= xerr;
            prdata_q <= op_reads ? xrdata : 32'd0;
            if (release_done) begin
              release_q <= xdata_q;
            end
          end
        end
        default: begin
          if (apb_psel & apb_penable) begin
            state_q <= IDLE;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Close the response while the APB side is in reset
  assign apb_pready = pready_q & rst_n;
  assign apb_pslverr = pslverr_q & rst_n;
  assign apb_prdata = prdata_q;

  assign ctrl_ing_en = ing_en_q;
  assign ctrl_cnt_en = cnt_en_q;
  assign xreq = xreq_q;
  assign xop = xop_q;
  assign xdata = xdata_q;

endmodule
