// Segment buffer bank with arbiter and replay queue

module gxb_bank #(
  parameter REPLAY_DEPTH = 4
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             initial_credit,
  input      [7:0]  new_valid,
  input      [7:0]  new_leader,
  input      [71:0] new_row,
  input      [87:0] new_info,
  input      [87:0] previous_info,
  input      [63:0] same_word,
  input      [63:0] ahead,
  input      [7:0]  eligible,
  input             write_valid,
  input      [8:0]  write_row,
  input      [63:0] write_data,
  output reg [7:0]  grant_valid,
  output reg [87:0] grant_info,
  output reg [63:0] read_data,
  output reg [3:0]  credit,
  output reg [7:0]  lost
);

  localparam DEPTH = REPLAY_DEPTH;
  localparam PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam [31:0] CREDITS = REPLAY_DEPTH;

  genvar i;
  genvar j;

  // Replay queue
  reg  [8*DEPTH-1:0]  entry_mask;
  wire [9*DEPTH-1:0]  entry_row;
  wire [88*DEPTH-1:0] entry_info;
  reg  [PAIRS-1:0]    pair_older;
  reg  [PAIRS-1:0]    pair_same_row;
  wire [DEPTH*DEPTH-1:0] older;
  wire [DEPTH*DEPTH-1:0] same_row;

  // Arbitration
  reg  [DEPTH-1:0]    entry_valid;
  reg  [7:0]          winner;
  reg  [7:0]          served_new;
  reg  [7:0]          lost_next;
  reg  [8*DEPTH-1:0]  row_hit;
  reg  [DEPTH-1:0]    match_new;
  reg  [DEPTH-1:0]    candidate;
  reg  [DEPTH-1:0]    selected;
  reg  [DEPTH-1:0]    match_queue;
  reg  [DEPTH-1:0]    match;
  reg  [8*DEPTH-1:0]  blocked;
  reg  [8*DEPTH-1:0]  served_queue;
  reg  [8*DEPTH-1:0]  remaining;
  reg  [DEPTH-1:0]    emptied;
  wire                any_new;
  wire                any_candidate;
  wire                read_new;
  wire                read_queue;

  // Entry allocation
  reg  [23:0]         leader_rank;
  reg  [DEPTH-1:0]    pool;
  reg  [3*DEPTH-1:0]  pool_rank;
  reg  [3:0]          pool_count;
  reg  [DEPTH-1:0]    pool_next;
  reg  [3*DEPTH-1:0]  pool_rank_next;
  reg  [3:0]          pool_count_next;
  reg  [8*DEPTH-1:0]  assignment;
  reg  [DEPTH-1:0]    assigned;
  reg  [8*DEPTH-1:0]  group_mask;
  reg  [8*DEPTH-1:0]  mask_next;
  reg  [9*DEPTH-1:0]  assigned_row;

  // SRAM access
  reg  [8:0]          winner_row;
  reg  [8:0]          selected_row;
  wire [8:0]          sram_address;
  wire                sram_enable;
  wire [63:0]         sram_data_low;
  wire [63:0]         sram_data_high;
  wire                read_clk;

  // S1 results
  reg                 read_pending;
  reg                 read_high;
  reg  [7:0]          grant_new;
  reg  [8*DEPTH-1:0]  grant_queue;
  reg  [DEPTH-1:0]    emptied_last;
  reg  [3:0]          emptied_count;

  // Expand the pair bits into full matrices, row j listing the entries older than j
  generate
    for (j = 0; j < DEPTH; j = j + 1) begin : gen_matrix_row
      for (i = 0; i < DEPTH; i = i + 1) begin : gen_matrix_column
        if (i < j) begin : gen_lower
          assign older[DEPTH*j + i] = pair_older[j*(j-1)/2 + i];
          assign same_row[DEPTH*j + i] = pair_same_row[j*(j-1)/2 + i];
        end
        else if (i > j) begin : gen_upper
          assign older[DEPTH*j + i] = ~pair_older[i*(i-1)/2 + j];
          assign same_row[DEPTH*j + i] = pair_same_row[i*(i-1)/2 + j];
        end
        else begin : gen_diagonal
          assign older[DEPTH*j + i] = 1'b0;
          assign same_row[DEPTH*j + i] = 1'b0;
        end
      end
    end
  endgenerate

  // Find occupied entries
  always @* begin : occupancy
    integer entry;

    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      entry_valid[entry] = |entry_mask[8*entry +: 8];
    end
  end

  // Pick the new word by rotating priority, and serve every new load to it
  assign any_new = |new_valid;

  always @* begin : new_word
    integer engine;

    for (engine = 0; engine < 8; engine = engine + 1) begin
      winner[engine] = new_valid[engine] & ~|(new_valid & ahead[8*engine +: 8]);
    end
    for (engine = 0; engine < 8; engine = engine + 1) begin
      served_new[engine] = ~write_valid & new_valid[engine] & (winner[engine] | |(winner & same_word[8*engine +: 8]));
      lost_next[engine] = new_valid[engine] & ~served_new[engine];
    end
  end

  // Compare each new row with each entry
  always @* begin : new_row_compare
    integer engine;
    integer entry;

    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      for (engine = 0; engine < 8; engine = engine + 1) begin
        row_hit[8*entry + engine] = new_row[9*engine +: 9] == entry_row[9*entry +: 9];
      end
      match_new[entry] = |(winner & row_hit[8*entry +: 8]);
    end
  end

  // Pick the oldest entry with an eligible load, and every entry of its word
  always @* begin : queue_word
    integer entry;

    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      candidate[entry] = |(entry_mask[8*entry +: 8] & eligible);
    end
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      selected[entry] = candidate[entry] & ~|(candidate & older[DEPTH*entry +: DEPTH]);
    end
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      match_queue[entry] = selected[entry] | |(selected & same_row[DEPTH*entry +: DEPTH]);
    end
  end

  assign any_candidate = |candidate;
  assign read_new = ~write_valid & any_new;
  assign read_queue = ~write_valid & ~any_new & any_candidate;

  // Serve each engine's oldest queued load to the chosen word
  always @* begin : queue_service
    integer engine;
    integer entry;
    integer older_entry;

    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      match[entry] = ~write_valid & (any_new ? match_new[entry] : match_queue[entry]);
      for (engine = 0; engine < 8; engine = engine + 1) begin
        blocked[8*entry + engine] = 1'b0;
        for (older_entry = 0; older_entry < DEPTH; older_entry = older_entry + 1) begin
          blocked[8*entry + engine] = blocked[8*entry + engine] | (older[DEPTH*entry + older_entry] & same_row[DEPTH*entry + older_entry] & entry_mask[8*older_entry + engine]);
        end
        served_queue[8*entry + engine] = match[entry] & entry_mask[8*entry + engine] & eligible[engine] & ~blocked[8*entry + engine];
      end
      remaining[8*entry +: 8] = entry_mask[8*entry +: 8] & ~served_queue[8*entry +: 8];
      emptied[entry] = entry_valid[entry] & ~|remaining[8*entry +: 8];
    end
  end

  // Count the set bits of seven in a balanced tree
  function automatic [2:0] count_ones;
    input [6:0] bits;
    reg   [1:0] pair_low;
    reg   [1:0] pair_middle;
    reg   [1:0] pair_high;
    reg   [2:0] quad;
    reg   [1:0] triple;
    begin
      pair_low = {1'b0, bits[0]} + {1'b0, bits[1]};
      pair_middle = {1'b0, bits[2]} + {1'b0, bits[3]};
      pair_high = {1'b0, bits[4]} + {1'b0, bits[5]};
      quad = {1'b0, pair_low} + {1'b0, pair_middle};
      triple = pair_high + {1'b0, bits[6]};
      count_ones = quad + {1'b0, triple};
    end
  endfunction

  // Rank the new groups by their leaders
  always @* begin : group_rank
    integer engine;
    reg [6:0] below;

    for (engine = 0; engine < 8; engine = engine + 1) begin
      below = (7'd1 << engine) - 7'd1;
      leader_rank[3*engine +: 3] = count_ones(new_leader[6:0] & below);
    end
  end

  // Keep a ranked pool of free entries for the next cycle, from registers only.
  // The lowest ranks go to this cycle's groups, so the rest move down by the
  // number of groups. An entry that empties, or that a winning group took, joins
  // the pool one cycle later, ranked first. Its credit leaves the slice no
  // earlier, so the pool always holds an entry for every group that arrives.
  always @* begin : pool_update
    integer entry;
    reg [3:0] arrivals;
    reg [3:0] survivors;
    reg [7:0] returned;
    reg [3:0] returned_total;
    reg [6:0] below;
    reg [2:0] rank_down;

    arrivals = {1'b0, count_ones(new_leader[6:0])} + {3'b000, new_leader[7]};
    survivors = (pool_count > arrivals) ? pool_count - arrivals : 4'd0;
    returned = 8'd0;
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      returned[entry] = ~entry_valid[entry] & ~pool[entry];
    end
    returned_total = {1'b0, count_ones(returned[6:0])} + {3'b000, returned[7]};
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      below = (7'd1 << entry) - 7'd1;
      rank_down = pool_rank[3*entry +: 3] - arrivals[2:0] + returned_total[2:0];
      if (pool[entry] && {1'b0, pool_rank[3*entry +: 3]} >= arrivals) begin
        pool_next[entry] = 1'b1;
        pool_rank_next[3*entry +: 3] = rank_down;
      end
      else begin
        pool_next[entry] = returned[entry];
        pool_rank_next[3*entry +: 3] = count_ones(returned[6:0] & below);
      end
    end
    pool_count_next = survivors + returned_total;
  end

  always @(posedge clk) begin : pool_register
    integer entry;

    if (!rst_n) begin
      pool <= {DEPTH{1'b1}};
      pool_count <= CREDITS[3:0];
      for (entry = 0; entry < DEPTH; entry = entry + 1) begin
        pool_rank[3*entry +: 3] <= entry[2:0];
      end
    end
    else begin
      pool <= pool_next;
      pool_count <= pool_count_next;
      pool_rank <= pool_rank_next;
    end
  end

  // Give every new group an entry of the pool, kept only if the group lost
  always @* begin : group_entry
    integer engine;
    integer entry;

    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      for (engine = 0; engine < 8; engine = engine + 1) begin
        assignment[8*entry + engine] = pool[entry] & new_leader[engine] & (leader_rank[3*engine +: 3] == pool_rank[3*entry +: 3]);
      end
      assigned[entry] = |assignment[8*entry +: 8];
      assigned_row[9*entry +: 9] = 9'd0;
      for (engine = 0; engine < 8; engine = engine + 1) begin
        group_mask[8*entry + engine] = assignment[8*entry + engine] | |(assignment[8*entry +: 8] & same_word[8*engine +: 8]);
        assigned_row[9*entry +: 9] = assigned_row[9*entry +: 9] | ({9{assignment[8*entry + engine]}} & new_row[9*engine +: 9]);
      end
      mask_next[8*entry +: 8] = assigned[entry] ? group_mask[8*entry +: 8] & lost_next : remaining[8*entry +: 8];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_mask <= {8*DEPTH{1'b0}};
    end
    else begin
      entry_mask <= mask_next;
    end
  end

  // Hold each entry's row and loads behind its own clock gate
  generate
    for (j = 0; j < DEPTH; j = j + 1) begin : gen_entry
      wire       entry_clk;
      reg [8:0]  row;
      reg [87:0] info;

      gxb_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (assigned[j] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        row <= assigned_row[9*j +: 9];
        info <= new_info;
      end

      assign entry_row[9*j +: 9] = row;
      assign entry_info[88*j +: 88] = info;
    end
  endgenerate

  // Order the entries by arrival, lower index first within one cycle, and record equal rows
  generate
    for (j = 1; j < DEPTH; j = j + 1) begin : gen_pair_high
      for (i = 0; i < j; i = i + 1) begin : gen_pair_low
        localparam PAIR = j * (j - 1) / 2 + i;
        wire new_same_row_high = |(assignment[8*j +: 8] & row_hit[8*i +: 8]);
        wire new_same_row_low = |(assignment[8*i +: 8] & row_hit[8*j +: 8]);

        always @(posedge clk) begin
          if (assigned[j]) begin
            pair_older[PAIR] <= 1'b1;
          end
          else if (assigned[i]) begin
            pair_older[PAIR] <= 1'b0;
          end
        end

        always @(posedge clk) begin
          if (assigned[i] & assigned[j]) begin
            pair_same_row[PAIR] <= 1'b0;
          end
          else if (assigned[j]) begin
            pair_same_row[PAIR] <= new_same_row_high;
          end
          else if (assigned[i]) begin
            pair_same_row[PAIR] <= new_same_row_low;
          end
        end
      end
    end
  endgenerate

  // Address the SRAM for the write, the new word or the selected entry
  always @* begin : sram_row
    integer engine;
    integer entry;

    winner_row = 9'd0;
    for (engine = 0; engine < 8; engine = engine + 1) begin
      winner_row = winner_row | ({9{winner[engine]}} & new_row[9*engine +: 9]);
    end
    selected_row = 9'd0;
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      selected_row = selected_row | ({9{selected[entry]}} & entry_row[9*entry +: 9]);
    end
  end

  assign sram_address = write_valid ? write_row : (any_new ? winner_row : selected_row);
  assign sram_enable = rst_n & (write_valid | any_new | any_candidate);

  gxb_sram_256x64 u_sram_low (
    .clk   (clk),
    .ce    (sram_enable & ~sram_address[8]),
    .we    (write_valid),
    .addr  (sram_address[7:0]),
    .wdata (write_data),
    .rdata (sram_data_low)
  );

  gxb_sram_256x64 u_sram_high (
    .clk   (clk),
    .ce    (sram_enable & sram_address[8]),
    .we    (write_valid),
    .addr  (sram_address[7:0]),
    .wdata (write_data),
    .rdata (sram_data_high)
  );

  // Register the grants
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      grant_new <= 8'd0;
      grant_queue <= {8*DEPTH{1'b0}};
      lost <= 8'd0;
      emptied_last <= {DEPTH{1'b0}};
    end
    else begin
      read_pending <= read_new | read_queue;
      grant_new <= served_new;
      grant_queue <= served_queue;
      lost <= lost_next;
      emptied_last <= emptied;
    end
  end

  always @(posedge clk) begin
    read_high <= sram_address[8];
  end

  // Return a credit for a new group served on arrival, and one for each entry emptied a cycle earlier
  always @* begin : emptied_total
    integer entry;

    emptied_count = 4'd0;
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      emptied_count = emptied_count + {3'b000, emptied_last[entry]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'd0;
    end
    else if (initial_credit) begin
      credit <= CREDITS[3:0];
    end
    else begin
      credit <= emptied_count + {3'b000, read_new};
    end
  end

  // Capture the read word from the SRAM that was read
  gxb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= read_high ? sram_data_high : sram_data_low;
  end

  // Gather the loads served in S1 for the return crossbar
  always @* begin : grant_gather
    integer engine;
    integer entry;

    for (engine = 0; engine < 8; engine = engine + 1) begin
      grant_valid[engine] = grant_new[engine];
      grant_info[11*engine +: 11] = {11{grant_new[engine]}} & previous_info[11*engine +: 11];
      for (entry = 0; entry < DEPTH; entry = entry + 1) begin
        grant_valid[engine] = grant_valid[engine] | grant_queue[8*entry + engine];
        grant_info[11*engine +: 11] = grant_info[11*engine +: 11] | ({11{grant_queue[8*entry + engine]}} & entry_info[88*entry + 11*engine +: 11]);
      end
    end
  end

endmodule
