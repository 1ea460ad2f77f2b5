// Descriptor table

module gxb_desc_table (
  input         clk,
  input         desc_wr_en,
  input  [7:0]  desc_wr_index,
  input  [63:0] desc_wr_data,
  input         base_rd_en,
  input  [7:0]  base_rd_index,
  output [63:0] base_rd_data,
  output [1:0]  base_rd_busy,
  input  [1:0]  bind_rd_en,
  input  [6:0]  bind_rd_row0,
  input  [6:0]  bind_rd_row1,
  output [63:0] rd_data0,
  output [63:0] rd_data1
);

  reg base_half_q;

  // Give the writer's base read its half of the table
  assign base_rd_busy[0] = base_rd_en & ~base_rd_index[0];
  assign base_rd_busy[1] = base_rd_en & base_rd_index[0];

  // Remember which half answers the base read
  always @(posedge clk) begin
    base_half_q <= base_rd_index[0];
  end

  assign base_rd_data = base_half_q ? rd_data1 : rd_data0;

  // Even descriptors
  gxb_regfile_128x64 u_regfile0 (
    .clk     (clk),
    .rd_en   (base_rd_busy[0] | bind_rd_en[0]),
    .rd_addr (base_rd_busy[0] ? base_rd_index[7:1] : bind_rd_row0),
    .rd_data (rd_data0),
    .wr_en   (desc_wr_en & ~desc_wr_index[0]),
    .wr_addr (desc_wr_index[7:1]),
    .wr_data (desc_wr_data)
  );

  // Odd descriptors
  gxb_regfile_128x64 u_regfile1 (
    .clk     (clk),
    .rd_en   (base_rd_busy[1] | bind_rd_en[1]),
    .rd_addr (base_rd_busy[1] ? base_rd_index[7:1] : bind_rd_row1),
    .rd_data (rd_data1),
    .wr_en   (desc_wr_en & desc_wr_index[0]),
    .wr_addr (desc_wr_index[7:1]),
    .wr_data (desc_wr_data)
  );

endmodule
