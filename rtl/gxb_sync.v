// Single-bit synchronizer

module gxb_sync (
  input  clk,
  input  d,
  output q
);

  reg meta_q;
  reg sync_q;

  // Sample the foreign level through two flops
  always @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
