// Bank credit counters and issue grant

module gxb_bank_credits (
  input              clk,
  input              rst_n,
  input      [7:0]   slot_valid,
  input      [103:0] slot_word,
  input      [7:0]   slot_straddle,
  input      [71:0]  slot_row_high,
  input      [2:0]   priority_pointer,
  input      [15:0]  crd_count0,
  input      [15:0]  crd_count1,
  input      [15:0]  crd_count2,
  input      [15:0]  crd_count3,
  output reg [7:0]   grant
);

  reg [63:0]  credit_count;
  reg [63:0]  reserved;
  reg [63:0]  credit_free;
  wire [63:0] credit_return;
  reg [127:0] low_hot;
  reg [127:0] high_hot;
  reg [103:0] high_word;
  reg [27:0]  same_word;
  reg [63:0]  cross_word;
  reg [7:0]   first_low;
  reg [7:0]   first_high;
  reg [63:0]  groups;
  reg [63:0]  members;
  reg [15:0]  fits;
  reg [15:0]  some;
  reg [27:0]  same_bank;
  reg [63:0]  next_bank;
  reg [63:0]  precedes;
  reg [7:0]   blocked_low;
  reg [7:0]   blocked_high;
  reg [7:0]   allowed_low;
  reg [7:0]   allowed_high;
  reg [63:0]  reserve_next;
  reg [7:0]   granted_q;
  reg [7:0]   straddle_q;
  reg [31:0]  bank_q;
  reg [27:0]  same_word_q;
  reg [63:0]  cross_word_q;
  reg [127:0] low_hot_q;
  reg [127:0] high_hot_q;
  reg [7:0]   issued_low;
  reg [7:0]   issued_high;
  reg [63:0]  consumed;
  reg [7:0]   bank_members;
  reg [7:0]   bank_firsts;
  reg [7:0]   bank_issued;

  // Index of an engine pair, low < high. Both functions are automatic
  // because several always blocks call them, and Yosys shares a static
  // function's variables between its callers.
  function automatic integer pair;
    input integer low;
    input integer high;
    begin
      pair = low * (15 - low) / 2 + high - low - 1;
    end
  endfunction

  // Count set bits of eight
  function automatic [3:0] count8;
    input [7:0] bits;
    reg   [1:0] sum01;
    reg   [1:0] sum23;
    reg   [1:0] sum45;
    reg   [1:0] sum67;
    begin
      sum01 = {1'b0, bits[0]} + {1'b0, bits[1]};
      sum23 = {1'b0, bits[2]} + {1'b0, bits[3]};
      sum45 = {1'b0, bits[4]} + {1'b0, bits[5]};
      sum67 = {1'b0, bits[6]} + {1'b0, bits[7]};
      count8 = ({2'b0, sum01} + {2'b0, sum23}) + ({2'b0, sum45} + {2'b0, sum67});
    end
  endfunction

  // Decode the banks of both halves
  always @* begin : set_low_hot
    integer i;
    integer b;
    for (i = 0; i < 8; i = i + 1) begin
      for (b = 0; b < 16; b = b + 1) begin
        low_hot[i*16+b] = slot_valid[i] & (slot_word[i*13 +: 4] == b[3:0]);
      end
      high_word[i*13 +: 13] = {slot_row_high[i*9 +: 9], slot_word[i*13 +: 4] + 4'd1};
    end
  end

  always @* begin : set_high_hot
    integer i;
    for (i = 0; i < 8; i = i + 1) begin
      high_hot[i*16 +: 16] = {low_hot[i*16 +: 15], low_hot[i*16 + 15]} & {16{slot_straddle[i]}};
    end
  end

  // Compare the words of every engine pair
  always @* begin : set_same_word
    integer i;
    integer j;
    for (i = 0; i < 8; i = i + 1) begin
      for (j = i + 1; j < 8; j = j + 1) begin
        same_word[pair(i, j)] = slot_valid[i] & slot_valid[j] & (slot_word[i*13 +: 13] == slot_word[j*13 +: 13]);
      end
    end
  end

  always @* begin : set_cross_word
    integer i;
    integer j;
    cross_word = 64'd0;
    for (i = 0; i < 8; i = i + 1) begin
      for (j = 0; j < 8; j = j + 1) begin
        if (i != j) cross_word[i*8+j] = slot_valid[i] & slot_valid[j] & slot_straddle[j] & (slot_word[i*13 +: 13] == high_word[j*13 +: 13]);
      end
    end
  end

  // Compare the banks of every engine pair
  always @* begin : set_same_bank
    integer i;
    integer j;
    for (i = 0; i < 8; i = i + 1) begin
      for (j = i + 1; j < 8; j = j + 1) begin
        same_bank[pair(i, j)] = slot_valid[i] & slot_valid[j] & (slot_word[i*13 +: 4] == slot_word[j*13 +: 4]);
      end
    end
  end

  always @* begin : set_next_bank
    integer i;
    integer j;
    next_bank = 64'd0;
    for (i = 0; i < 8; i = i + 1) begin
      for (j = 0; j < 8; j = j + 1) begin
        if (i != j) next_bank[i*8+j] = slot_valid[i] & slot_valid[j] & slot_straddle[j] & (slot_word[i*13 +: 4] == high_word[j*13 +: 4]);
      end
    end
  end

  // Mark the first half of each group in engine order
  always @* begin : set_first_low
    integer i;
    integer j;
    for (i = 0; i < 8; i = i + 1) begin
      first_low[i] = slot_valid[i];
      first_high[i] = slot_valid[i] & slot_straddle[i];
      for (j = 0; j < i; j = j + 1) begin
        if (same_word[pair(j, i)] | cross_word[i*8+j]) first_low[i] = 1'b0;
        if ((same_word[pair(j, i)] & slot_straddle[j]) | cross_word[j*8+i]) first_high[i] = 1'b0;
      end
    end
  end

  // Free credits left after the last reservation
  always @* begin : set_credit_free
    integer b;
    for (b = 0; b < 16; b = b + 1) begin
      credit_free[b*4 +: 4] = credit_count[b*4 +: 4] - reserved[b*4 +: 4];
    end
  end

  // Count members and groups of each bank
  always @* begin : set_bank_members
    integer i;
    integer b;
    for (b = 0; b < 16; b = b + 1) begin
      for (i = 0; i < 8; i = i + 1) begin
        bank_members[i] = low_hot[i*16+b] | high_hot[i*16+b];
        bank_firsts[i] = (first_low[i] & low_hot[i*16+b]) | (first_high[i] & high_hot[i*16+b]);
      end
      members[b*4 +: 4] = count8(bank_members);
      groups[b*4 +: 4] = count8(bank_firsts);
      fits[b] = members[b*4 +: 4] <= credit_free[b*4 +: 4];
      some[b] = credit_free[b*4 +: 4] != 4'd0;
    end
  end

  // Engine j comes before engine i in the rotating order
  always @* begin : set_precedes
    integer i;
    integer j;
    for (i = 0; i < 8; i = i + 1) begin
      for (j = 0; j < 8; j = j + 1) begin
        precedes[j*8+i] = (j[2:0] - priority_pointer) < (i[2:0] - priority_pointer);
      end
    end
  end

  // A half is blocked when a member of another group in its bank comes first
  always @* begin : set_blocked_low
    integer i;
    integer j;
    for (i = 0; i < 8; i = i + 1) begin
      blocked_low[i] = 1'b0;
      blocked_high[i] = 1'b0;
      for (j = 0; j < 8; j = j + 1) begin
        if (j < i) blocked_low[i] = blocked_low[i] | (precedes[j*8+i] & ((same_bank[pair(j, i)] & ~same_word[pair(j, i)]) | (next_bank[i*8+j] & ~cross_word[i*8+j])));
        if (j > i) blocked_low[i] = blocked_low[i] | (precedes[j*8+i] & ((same_bank[pair(i, j)] & ~same_word[pair(i, j)]) | (next_bank[i*8+j] & ~cross_word[i*8+j])));
        if (j < i) blocked_high[i] = blocked_high[i] | (precedes[j*8+i] & ((same_bank[pair(j, i)] & slot_straddle[j] & ~same_word[pair(j, i)]) | (next_bank[j*8+i] & ~cross_word[j*8+i])));
        if (j > i) blocked_high[i] = blocked_high[i] | (precedes[j*8+i] & ((same_bank[pair(i, j)] & slot_straddle[j] & ~same_word[pair(i, j)]) | (next_bank[j*8+i] & ~cross_word[j*8+i])));
      end
    end
  end

  // Grant a bank that fits all its members, else only the group that comes
  // first. A member may still lose on its other half.
  always @* begin : set_allowed_low
    integer i;
    for (i = 0; i < 8; i = i + 1) begin
      allowed_low[i] = (|(low_hot[i*16 +: 16] & fits)) | ((|(low_hot[i*16 +: 16] & some)) & ~blocked_low[i]);
      allowed_high[i] = (|(high_hot[i*16 +: 16] & fits)) | ((|(high_hot[i*16 +: 16] & some)) & ~blocked_high[i]);
      grant[i] = slot_valid[i] & allowed_low[i] & (~slot_straddle[i] | allowed_high[i]);
    end
  end

  // Reserve one credit per granted group
  always @* begin : set_reserve_next
    integer b;
    for (b = 0; b < 16; b = b + 1) begin
      reserve_next[b*4 +: 4] = fits[b] ? groups[b*4 +: 4] : {3'd0, some[b]};
    end
  end

  // Keep the issue for the exact count
  always @(posedge clk) begin : keep_issue
    integer n;
    straddle_q <= slot_straddle;
    same_word_q <= same_word;
    cross_word_q <= cross_word;
    for (n = 0; n < 8; n = n + 1) begin
      bank_q[n*4 +: 4] <= slot_word[n*13 +: 4];
    end
  end

  always @* begin : set_low_hot_q
    integer i;
    integer b;
    for (i = 0; i < 8; i = i + 1) begin
      for (b = 0; b < 16; b = b + 1) begin
        low_hot_q[i*16+b] = granted_q[i] & (bank_q[i*4 +: 4] == b[3:0]);
      end
    end
  end

  always @* begin : set_high_hot_q
    integer i;
    for (i = 0; i < 8; i = i + 1) begin
      high_hot_q[i*16 +: 16] = {low_hot_q[i*16 +: 15], low_hot_q[i*16 + 15]} & {16{straddle_q[i]}};
    end
  end

  // Count the groups that were issued
  always @* begin : set_issued_low
    integer i;
    integer j;
    for (i = 0; i < 8; i = i + 1) begin
      issued_low[i] = granted_q[i];
      issued_high[i] = granted_q[i] & straddle_q[i];
      for (j = 0; j < i; j = j + 1) begin
        if (granted_q[j] & (same_word_q[pair(j, i)] | cross_word_q[i*8+j])) issued_low[i] = 1'b0;
        if (granted_q[j] & ((same_word_q[pair(j, i)] & straddle_q[j]) | cross_word_q[j*8+i])) issued_high[i] = 1'b0;
      end
    end
  end

  always @* begin : set_bank_issued
    integer i;
    integer b;
    for (b = 0; b < 16; b = b + 1) begin
      for (i = 0; i < 8; i = i + 1) begin
        bank_issued[i] = (issued_low[i] & low_hot_q[i*16+b]) | (issued_high[i] & high_hot_q[i*16+b]);
      end
      consumed[b*4 +: 4] = count8(bank_issued);
    end
  end

  // Route the slice returns to global banks
  genvar slice_bank;
  generate
    for (slice_bank = 0; slice_bank < 4; slice_bank = slice_bank + 1) begin : g_return
      assign credit_return[(4*slice_bank+0)*4 +: 4] = crd_count0[slice_bank*4 +: 4];
      assign credit_return[(4*slice_bank+1)*4 +: 4] = crd_count1[slice_bank*4 +: 4];
      assign credit_return[(4*slice_bank+2)*4 +: 4] = crd_count2[slice_bank*4 +: 4];
      assign credit_return[(4*slice_bank+3)*4 +: 4] = crd_count3[slice_bank*4 +: 4];
    end
  endgenerate

  // The counter takes the exact use of the last issue one cycle late, while
  // its reservation holds the credits back in the meantime.
  always @(posedge clk) begin : count_credits
    integer n;
    if (!rst_n) begin
      credit_count <= 64'd0;
      reserved <= 64'd0;
      granted_q <= 8'd0;
    end else begin
      for (n = 0; n < 16; n = n + 1) begin
        credit_count[n*4 +: 4] <= credit_count[n*4 +: 4] - consumed[n*4 +: 4] + credit_return[n*4 +: 4];
      end
      reserved <= reserve_next;
      granted_q <= grant;
    end
  end

endmodule
