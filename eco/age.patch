diff -ruN a/rtl/gxb_bank.v b/rtl/gxb_bank.v
--- a/rtl/gxb_bank.v
+++ b/rtl/gxb_bank.v
@@ -18,6 +18,11 @@
   input             write_valid,
   input      [8:0]  write_row,
   input      [63:0] write_data,
+  input             pick,
+  input      [7:0]  pick_engines,
+  input             hold,
+  output            aged_valid,
+  output reg [7:0]  aged_engines,
   output reg [7:0]  grant_valid,
   output reg [87:0] grant_info,
   output reg [63:0] read_data,
@@ -43,6 +48,9 @@
 
   // Arbitration
   reg  [DEPTH-1:0]    entry_valid;
+  wire [7:0]          queue_eligible;
+  wire                held;
+  wire                compete;
   reg  [7:0]          winner;
   reg  [7:0]          served_new;
   reg  [7:0]          lost_next;
@@ -75,6 +83,16 @@
   reg  [8*DEPTH-1:0]  mask_next;
   reg  [9*DEPTH-1:0]  assigned_row;
 
+  // Replay age
+  reg  [5*DEPTH-1:0]  entry_age;
+  reg  [DEPTH-1:0]    aged;
+  reg  [DEPTH-1:0]    aged_next;
+  reg  [DEPTH-1:0]    picked_entry;
+  reg  [8:0]          picked_row;
+  reg  [DEPTH-1:0]    match_pick;
+  reg  [7:0]          read_word_new;
+  reg  [7:0]          group_picked;
+
   // SRAM access
   reg  [8:0]          winner_row;
   reg  [8:0]          selected_row;
@@ -121,8 +139,13 @@
     end
   end
 
+  // Hold the new loads behind an aged entry of this bank or a load of a picked engine
+  assign held = hold | |(new_valid & pick_engines);
+  assign queue_eligible = eligible & ~pick_engines;
+
   // Pick the new word by rotating priority, and serve every new load to it
   assign any_new = |new_valid;
+  assign compete = any_new & ~held;
 
   always @* begin : new_word
     integer engine;
@@ -131,7 +154,16 @@
       winner[engine] = new_valid[engine] & ~|(new_valid & ahead[8*engine +: 8]);
     end
     for (engine = 0; engine < 8; engine = engine + 1) begin
-      served_new[engine] = ~write_valid & new_valid[engine] & (winner[engine] | |(winner & same_word[8*engine +: 8]));
+      group_picked[engine] = pick_engines[engine] | |(same_word[8*engine +: 8] & pick_engines);
+
+      // A held bank serves only the new groups to the word that it reads anyway, and none with a
+      // picked engine, whose lane may carry a picked load in the same cycle
+      if (held) begin
+        served_new[engine] = ~write_valid & new_valid[engine] & read_word_new[engine] & ~group_picked[engine];
+      end
+      else begin
+        served_new[engine] = ~write_valid & new_valid[engine] & (winner[engine] | |(winner & same_word[8*engine +: 8]));
+      end
       lost_next[engine] = new_valid[engine] & ~served_new[engine];
     end
   end
@@ -149,24 +181,38 @@
     end
   end
 
+  // Find the new halves to the word that a held bank reads for the pick or for its queue
+  always @* begin : read_word_compare
+    integer engine;
+    integer entry;
+
+    for (engine = 0; engine < 8; engine = engine + 1) begin
+      read_word_new[engine] = 1'b0;
+      for (entry = 0; entry < DEPTH; entry = entry + 1) begin
+        read_word_new[engine] = read_word_new[engine] | (row_hit[8*entry + engine] & (pick ? picked_entry[entry] : selected[entry]));
+      end
+    end
+  end
+
   // Pick the oldest entry with an eligible load, and every entry of its word
   always @* begin : queue_word
     integer entry;
 
     for (entry = 0; entry < DEPTH; entry = entry + 1) begin
-      candidate[entry] = |(entry_mask[8*entry +: 8] & eligible);
+      candidate[entry] = |(entry_mask[8*entry +: 8] & queue_eligible);
     end
     for (entry = 0; entry < DEPTH; entry = entry + 1) begin
       selected[entry] = candidate[entry] & ~|(candidate & older[DEPTH*entry +: DEPTH]);
     end
     for (entry = 0; entry < DEPTH; entry = entry + 1) begin
       match_queue[entry] = selected[entry] | |(selected & same_row[DEPTH*entry +: DEPTH]);
+      match_pick[entry] = |(picked_entry & same_row[DEPTH*entry +: DEPTH]);
     end
   end
 
   assign any_candidate = |candidate;
-  assign read_new = ~write_valid & any_new;
-  assign read_queue = ~write_valid & ~any_new & any_candidate;
+  assign read_new = ~write_valid & compete;
+  assign read_queue = ~write_valid & ~pick & ~compete & any_candidate;
 
   // Serve each engine's oldest queued load to the chosen word
   always @* begin : queue_service
@@ -175,13 +221,13 @@
     integer older_entry;
 
     for (entry = 0; entry < DEPTH; entry = entry + 1) begin
-      match[entry] = ~write_valid & (any_new ? match_new[entry] : match_queue[entry]);
+      match[entry] = ~write_valid & (pick ? match_pick[entry] : (compete ? match_new[entry] : match_queue[entry]));
       for (engine = 0; engine < 8; engine = engine + 1) begin
         blocked[8*entry + engine] = 1'b0;
         for (older_entry = 0; older_entry < DEPTH; older_entry = older_entry + 1) begin
           blocked[8*entry + engine] = blocked[8*entry + engine] | (older[DEPTH*entry + older_entry] & same_row[DEPTH*entry + older_entry] & entry_mask[8*older_entry + engine]);
         end
-        served_queue[8*entry + engine] = match[entry] & entry_mask[8*entry + engine] & eligible[engine] & ~blocked[8*entry + engine];
+        served_queue[8*entry + engine] = entry_mask[8*entry + engine] & ((match[entry] & queue_eligible[engine] & ~blocked[8*entry + engine]) | (pick & picked_entry[entry]));
       end
       remaining[8*entry +: 8] = entry_mask[8*entry +: 8] & ~served_queue[8*entry +: 8];
       emptied[entry] = entry_valid[entry] & ~|remaining[8*entry +: 8];
@@ -322,6 +368,52 @@
     end
   endgenerate
 
+  // Count each entry's age from 1 at allocation, stopping once bit 4 is set.
+  // The count runs one ahead of the age at the next arbitration, so bit 4 marks an
+  // entry that is aged at the arbitration after next, the one that the pick is for.
+  always @(posedge clk) begin : age_count
+    integer entry;
+
+    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
+      if (assigned[entry]) begin
+        entry_age[5*entry +: 5] <= 5'd1;
+      end
+      else if (!entry_age[5*entry + 4]) begin
+        entry_age[5*entry +: 5] <= entry_age[5*entry +: 5] + 5'd1;
+      end
+    end
+  end
+
+  // Offer the oldest aged entry to the slice's pick, passing over the one picked now
+  always @* begin : aged_offer
+    integer entry;
+    integer engine;
+
+    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
+      aged[entry] = entry_valid[entry] & entry_age[5*entry + 4] & ~(pick & picked_entry[entry]);
+    end
+    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
+      aged_next[entry] = aged[entry] & ~|(aged & older[DEPTH*entry +: DEPTH]);
+    end
+    for (engine = 0; engine < 8; engine = engine + 1) begin
+      aged_engines[engine] = 1'b0;
+      for (entry = 0; entry < DEPTH; entry = entry + 1) begin
+        aged_engines[engine] = aged_engines[engine] | (aged_next[entry] & entry_mask[8*entry + engine]);
+      end
+    end
+  end
+
+  assign aged_valid = |aged;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      picked_entry <= {DEPTH{1'b0}};
+    end
+    else begin
+      picked_entry <= aged_next;
+    end
+  end
+
   // Order the entries by arrival, lower index first within one cycle, and record equal rows
   generate
     for (j = 1; j < DEPTH; j = j + 1) begin : gen_pair_high
@@ -364,13 +456,15 @@
       winner_row = winner_row | ({9{winner[engine]}} & new_row[9*engine +: 9]);
     end
     selected_row = 9'd0;
+    picked_row = 9'd0;
     for (entry = 0; entry < DEPTH; entry = entry + 1) begin
       selected_row = selected_row | ({9{selected[entry]}} & entry_row[9*entry +: 9]);
+      picked_row = picked_row | ({9{picked_entry[entry]}} & entry_row[9*entry +: 9]);
     end
   end
 
-  assign sram_address = write_valid ? write_row : (any_new ? winner_row : selected_row);
-  assign sram_enable = rst_n & (write_valid | any_new | any_candidate);
+  assign sram_address = write_valid ? write_row : (pick ? picked_row : (compete ? winner_row : selected_row));
+  assign sram_enable = rst_n & (write_valid | pick | compete | any_candidate);
 
   gxb_sram_256x64 u_sram_low (
     .clk   (clk),
@@ -400,7 +494,7 @@
       emptied_last <= {DEPTH{1'b0}};
     end
     else begin
-      read_pending <= read_new | read_queue;
+      read_pending <= read_new | read_queue | (pick & ~write_valid);
       grant_new <= served_new;
       grant_queue <= served_queue;
       lost <= lost_next;
@@ -430,7 +524,7 @@
       credit <= CREDITS[3:0];
     end
     else begin
-      credit <= emptied_count + {3'b000, read_new};
+      credit <= emptied_count + {3'b000, |served_new};
     end
   end
 
diff -ruN a/rtl/gxb_slice.v b/rtl/gxb_slice.v
--- a/rtl/gxb_slice.v
+++ b/rtl/gxb_slice.v
@@ -46,6 +46,17 @@
   wire [255:0] read_data;
   wire [31:0]  lost;
 
+  wire [1:0]   turn_next;
+  wire [3:0]   aged_valid;
+  wire [31:0]  aged_engines;
+  wire [3:0]   write_next;
+  reg  [3:0]   pick_open;
+  reg  [3:0]   pick_next;
+  reg  [7:0]   pick_engines_next;
+  reg  [3:0]   pick;
+  reg  [7:0]   pick_engines;
+  reg  [3:0]   hold;
+
   reg  [3:0]   replay_total;
 
   // Scan chains are stitched after placement
@@ -76,9 +87,55 @@
     .s0_write_valid (s0_write_valid),
     .s0_write_row   (s0_write_row),
     .s0_write_data  (s0_write_data),
-    .initial_credit (initial_credit)
+    .initial_credit (initial_credit),
+    .turn_next      (turn_next)
   );
 
+  // Find the banks that the next beat writes
+  assign write_next[0] = wr_valid[0] & ~wr_odd;
+  assign write_next[1] = wr_valid[1] & ~wr_odd;
+  assign write_next[2] = wr_valid[0] & wr_odd;
+  assign write_next[3] = wr_valid[1] & wr_odd;
+
+  // Pick one aged entry for the next cycle, first bank in turn order that no beat writes.
+  // The turn dwells two cycles on each bank, and consecutive beats write alternate bank
+  // pairs, so every bank is first in a cycle without a write once in eight cycles.
+  always @* begin : aged_pick
+    integer k;
+    integer j;
+    reg [1:0] distance;
+    reg [1:0] other_distance;
+
+    pick_open = aged_valid & ~write_next;
+    for (k = 0; k < 4; k = k + 1) begin
+      distance = k[1:0] - turn_next;
+      pick_next[k] = pick_open[k];
+      for (j = 0; j < 4; j = j + 1) begin
+        other_distance = j[1:0] - turn_next;
+        if (other_distance < distance) begin
+          pick_next[k] = pick_next[k] & ~pick_open[j];
+        end
+      end
+    end
+    pick_engines_next = 8'd0;
+    for (k = 0; k < 4; k = k + 1) begin
+      pick_engines_next = pick_engines_next | ({8{pick_next[k]}} & aged_engines[8*k +: 8]);
+    end
+  end
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      pick <= 4'd0;
+      pick_engines <= 8'd0;
+      hold <= 4'd0;
+    end
+    else begin
+      pick <= pick_next;
+      pick_engines <= pick_engines_next;
+      hold <= aged_valid;
+    end
+  end
+
   generate
     for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
       gxb_bank #(
@@ -99,6 +156,11 @@
         .write_valid    (s0_write_valid[bank]),
         .write_row      (s0_write_row),
         .write_data     (s0_write_data[64*bank +: 64]),
+        .pick           (pick[bank]),
+        .pick_engines   (pick_engines),
+        .hold           (hold[bank]),
+        .aged_valid     (aged_valid[bank]),
+        .aged_engines   (aged_engines[8*bank +: 8]),
         .grant_valid    (grant_valid[8*bank +: 8]),
         .grant_info     (grant_info[88*bank +: 88]),
         .read_data      (read_data[64*bank +: 64]),
diff -ruN a/rtl/gxb_slice_input.v b/rtl/gxb_slice_input.v
--- a/rtl/gxb_slice_input.v
+++ b/rtl/gxb_slice_input.v
@@ -25,7 +25,8 @@
   output reg [3:0]   s0_write_valid,
   output reg [8:0]   s0_write_row,
   output reg [255:0] s0_write_data,
-  output reg         initial_credit
+  output reg         initial_credit,
+  output     [1:0]   turn_next
 );
 
   genvar engine;
@@ -49,6 +50,7 @@
 
   // Count cycles for the priority pointer and the replay turn
   assign cycle_next = rst_n ? cycle + 3'd1 : 3'd0;
+  assign turn_next = cycle_next[2:1];
 
   always @(posedge clk) begin
     cycle <= cycle_next;
