// Reset synchronizer

module gxb_reset_sync (
  input  clk,
  input  arst_n,
  output rst_n_out
);

  reg stage_q;
  reg release_q;

  // Assert at once, release after two edges of clk
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      stage_q <= 1'b1;
      release_q <= stage_q;
    end
  end

  assign rst_n_out = release_q;

endmodule
