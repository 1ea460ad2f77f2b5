// Engine request credits

module gxb_engine_credits (
  input        clk,
  input        rst_n,
  input  [7:0] freed,
  input  [7:0] merge_hold,
  output [7:0] eng_req_credit
);

  integer engine;

  reg [4:0] start_count;
  reg [7:0] credit_q;
  reg [23:0] owed;
  reg [7:0] earned;
  reg [7:0] doubled;

  // Count the cycles after reset
  always @(posedge clk) begin
    if (!rst_n) start_count <= 5'd0;
    else if (start_count != 5'd19) start_count <= start_count + 5'd1;
  end

  // Hand out the four initial credits in cycles 16 to 19 after reset
  wire start_credit = start_count >= 5'd15 && start_count <= 5'd18;

  // A freed entry in an initial credit's cycle earns a second credit, which is owed
  always @* begin
    earned = freed | {8{start_credit}};
    doubled = freed & {8{start_credit}};
  end

  // Withhold credits during a merge hold and pay them back one per cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 8'd0;
      owed <= 24'd0;
    end else begin
      for (engine = 0; engine < 8; engine = engine + 1) begin
        if (merge_hold[engine]) begin
          credit_q[engine] <= 1'b0;
          owed[engine*3 +: 3] <= owed[engine*3 +: 3] + {2'd0, earned[engine]} + {2'd0, doubled[engine]};
        end else if (owed[engine*3 +: 3] != 3'd0) begin
          credit_q[engine] <= 1'b1;
          owed[engine*3 +: 3] <= owed[engine*3 +: 3] - 3'd1 + {2'd0, earned[engine]} + {2'd0, doubled[engine]};
        end else begin
          credit_q[engine] <= earned[engine];
          owed[engine*3 +: 3] <= {2'd0, doubled[engine]};
        end
      end
    end
  end

  assign eng_req_credit = credit_q & {8{rst_n}};

endmodule
