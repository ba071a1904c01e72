--- a/design.json
+++ b/design.json
@@ -1,8 +1,8 @@
 {
   "top": "spike_router",
   "files": [
-    "rtl/sram_512x32.sv",
-    "rtl/sram_512x64.sv",
+    "rtl/sram_1024x32.sv",
+    "rtl/sram_1024x64.sv",
     "rtl/clock_gate.sv",
     "rtl/sync_2ff.sv",
     "rtl/reset_sync.sv",
@@ -56,7 +56,7 @@
   },
   "spec": "doc/interface.rst",
   "model": "model/router_model.py",
-  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
+  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"],
   "platform": "ihp-sg13g2",
   "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
   "goal": {"figure": "bench_entries_per_cycle", "claimed": null},
--- a/rtl/axon_lookup.sv
+++ b/rtl/axon_lookup.sv
@@ -9,7 +9,7 @@
 
     // arbiter
     input  logic        select_valid,
-    input  logic [9:0]  select_key,
+    input  logic [10:0] select_key,
     input  logic        packet_valid,
     input  logic [39:0] packet,
     input  logic [2:0]  packet_port,
@@ -17,7 +17,7 @@
     // register access
     input  logic        access_valid,
     input  logic        access_write,
-    input  logic [9:0]  access_index,
+    input  logic [10:0] access_index,
     input  logic [31:0] access_write_data,
     output logic        access_done,
     output logic [31:0] access_read_data,
@@ -25,7 +25,7 @@
     // population fetch and default route
     output logic        lookup_valid,
     output logic [39:0] lookup_packet,
-    output logic [10:0] lookup_pointer,
+    output logic [11:0] lookup_pointer,
     output logic [7:0]  lookup_count,
     output logic        default_valid,
     output logic [39:0] default_packet,
@@ -35,7 +35,7 @@
 
   logic [1:0]  bank_enable;
   logic        bank_write;
-  logic [8:0]  bank_address;
+  logic [9:0]  bank_address;
   logic [31:0] bank_write_data;
   logic        bank_access;
   logic        write_data_clock;
@@ -69,10 +69,10 @@
       bank_enable <= 2'b00;
       bank_write  <= 1'b0;
     end else if (access_valid) begin
-      bank_enable <= access_index[9] ? 2'b10 : 2'b01;
+      bank_enable <= access_index[10] ? 2'b10 : 2'b01;
       bank_write  <= access_write;
     end else begin
-      bank_enable <= select_valid ? (select_key[9] ? 2'b10 : 2'b01) : 2'b00;
+      bank_enable <= select_valid ? (select_key[10] ? 2'b10 : 2'b01) : 2'b00;
       bank_write  <= 1'b0;
     end
   end
@@ -80,7 +80,7 @@
   // Address and data have no reset so that a reset never moves them inside
   // the macro's hold window
   always_ff @(posedge clk) begin
-    bank_address <= access_valid ? access_index[8:0] : select_key[8:0];
+    bank_address <= access_valid ? access_index[9:0] : select_key[9:0];
   end
 
   clock_gate u_write_data_gate (
@@ -94,12 +94,12 @@
     bank_write_data <= access_write_data;
   end
 
-  // Banks, bank = key bit 9
+  // Banks, bank = key bit 10
   for (genvar b = 0; b < 2; b++) begin : g_bank
     logic        capture_clock;
     logic [31:0] capture_data;
 
-    sram_512x32 u_sram (
+    sram_1024x32 u_sram (
         .clk        (clk),
         .enable     (bank_enable[b]),
         .write      (bank_write),
@@ -175,9 +175,9 @@
 
   // Compare valid bit, tag and key prefix
   assign entry = capture_bank ? captured[1] : captured[0];
-  assign hit   = entry[31] && entry[30:19] == capture_packet[21:10] && key_prefix == capture_packet[31:22];
+  assign hit   = entry[31] && entry[30:20] == capture_packet[21:11] && key_prefix == capture_packet[31:22];
 
-  assign lookup_pointer = entry[18:8];
+  assign lookup_pointer = entry[19:8];
   assign lookup_count   = entry[7:0];
   assign lookup_packet  = capture_packet;
   assign lookup_valid   = capture_valid && hit && lookup_count != 8'd0;
--- a/rtl/fanout_walker.sv
+++ b/rtl/fanout_walker.sv
@@ -17,7 +17,7 @@
 
     // sparse list reads
     output logic        sparse_request,
-    output logic [9:0]  sparse_word,
+    output logic [10:0] sparse_word,
     input  logic        sparse_grant,
     input  logic        sparse_data_valid,
     input  logic [31:0] sparse_data,
@@ -49,7 +49,7 @@
 
   typedef struct packed {
     logic [15:0] count;
-    logic [10:0] first;
+    logic [11:0] first;
   } job_t;
 
   // Prefetch queue
@@ -125,16 +125,16 @@
   // Sparse fetch cursor
   logic        fetch_active;
   logic        fetch_word_sent;
-  logic [10:0] fetch_index_held;
+  logic [11:0] fetch_index_held;
   logic [15:0] fetch_left_held;
-  logic [10:0] held_index;
+  logic [11:0] held_index;
   logic [15:0] held_left;
-  logic [10:0] stored_index;
+  logic [11:0] stored_index;
   logic [15:0] stored_left;
   logic        fetch_from_job;
   logic        fetch_from_input;
   logic        fetch_valid;
-  logic [10:0] fetch_index;
+  logic [11:0] fetch_index;
   logic [15:0] fetch_left;
   logic        fetch_last;
   logic        fetch_sent;
@@ -312,7 +312,7 @@
     );
 
     always_ff @(posedge job_clk) begin
-      value <= {population_entry[47:32], population_entry[10:0]};
+      value <= {population_entry[47:32], population_entry[11:0]};
     end
 
     assign job_entry[i] = value;
@@ -328,7 +328,7 @@
   // Step the held job past a word already sent
   // A job taken straight from the deal is held as it came, with its first word
   // marked as sent, so that no subtraction follows the deal.
-  assign held_index = fetch_word_sent ? {fetch_index_held[10:1] + 10'd1, 1'b0} : fetch_index_held;
+  assign held_index = fetch_word_sent ? {fetch_index_held[11:1] + 11'd1, 1'b0} : fetch_index_held;
   assign held_left  = fetch_word_sent ? fetch_left_held - (fetch_index_held[0] ? 16'd1 : 16'd2) : fetch_left_held;
 
   // Request sparse words ahead of use
@@ -340,12 +340,12 @@
   assign fetch_valid      = fetch_active | (job_count != '0) | incoming_job;
   assign stored_index     = fetch_active ? held_index : job_head.first;
   assign stored_left      = fetch_active ? held_left : job_head.count;
-  assign fetch_index      = fetch_from_input ? population_entry[10:0] : stored_index;
+  assign fetch_index      = fetch_from_input ? population_entry[11:0] : stored_index;
   assign fetch_left       = fetch_from_input ? population_entry[47:32] : stored_left;
   assign fetch_last       = (fetch_left == 16'd1) | ((fetch_left == 16'd2) & ~fetch_index[0]);
   assign buffer_space     = (word_count + WORD_WIDTH'(sparse_data_valid) + WORD_WIDTH'(word_requested)) < WORD_WIDTH'(WORD_DEPTH);
   assign sparse_request   = fetch_valid & buffer_space;
-  assign sparse_word      = fetch_index[10:1];
+  assign sparse_word      = fetch_index[11:1];
   assign fetch_sent       = sparse_request & sparse_grant;
   assign fetch_load       = fetch_sent | fetch_from_job | fetch_from_input;
 
@@ -360,10 +360,10 @@
 
   always_ff @(posedge fetch_clk) begin
     if (fetch_from_input) begin
-      fetch_index_held <= population_entry[10:0];
+      fetch_index_held <= population_entry[11:0];
       fetch_left_held  <= population_entry[47:32];
     end else if (fetch_sent) begin
-      fetch_index_held <= {stored_index[10:1] + 10'd1, 1'b0};
+      fetch_index_held <= {stored_index[11:1] + 11'd1, 1'b0};
       fetch_left_held  <= stored_left - (stored_index[0] ? 16'd1 : 16'd2);
     end else begin
       fetch_index_held <= stored_index;
--- a/rtl/input_arbiter.sv
+++ b/rtl/input_arbiter.sv
@@ -12,7 +12,7 @@
     input  logic [1:0]       age,
     input  logic             age_check_off,
     output logic             select_valid,
-    output logic [9:0]       select_key,
+    output logic [10:0]      select_key,
     output logic             packet_valid,
     output logic [39:0]      packet,
     output logic [2:0]       packet_port,
@@ -55,7 +55,7 @@
   assign stamped = chosen[2] ? chosen_data : {chosen_data[39:34], age, chosen_data[31:0]};
 
   assign select_valid = take && !too_old;
-  assign select_key   = chosen_data[9:0];
+  assign select_key   = chosen_data[10:0];
 
   // Register the admitted packet
   clock_gate u_packet_gate (
--- a/rtl/population_fetch.sv
+++ b/rtl/population_fetch.sv
@@ -11,7 +11,7 @@
     // lookups
     input  logic             lookup_valid,
     input  logic [39:0]      lookup_packet,
-    input  logic [10:0]      lookup_pointer,
+    input  logic [11:0]      lookup_pointer,
     input  logic [7:0]       lookup_count,
     input  logic             default_room,
     output logic             lookup_room,
@@ -19,7 +19,7 @@
     // table access
     input  logic             population_access_valid,
     input  logic             population_access_write,
-    input  logic [10:0]      population_access_index,
+    input  logic [11:0]      population_access_index,
     input  logic [63:0]      population_access_write_data,
     output logic             population_access_done,
     output logic [63:0]      population_access_read_data,
@@ -39,7 +39,7 @@
 
   typedef struct packed {
     logic [39:0] packet;
-    logic [10:0] pointer;
+    logic [11:0] pointer;
     logic [7:0]  left;
   } lookup_t;
 
@@ -79,8 +79,8 @@
   logic        read_second;
   logic        second_in_head;
   logic        second_in_next;
-  logic [10:0] first_index;
-  logic [10:0] second_index;
+  logic [11:0] first_index;
+  logic [11:0] second_index;
   logic [1:0]  head_used;
   logic        head_done;
   logic        next_done;
@@ -89,7 +89,7 @@
   // Banks
   logic [3:0]       bank_enable;
   logic [3:0]       bank_write;
-  logic [3:0][8:0]  bank_address;
+  logic [3:0][9:0]  bank_address;
   logic [3:0][63:0] bank_data;
   logic [3:0]       bank_read;
   logic [3:0][63:0] capture;
@@ -189,7 +189,7 @@
   assign read_first     = head_valid & (|walker_open) & ~population_access_valid;
   assign read_second    = read_first & (&walker_open) & (second_in_head | second_in_next);
   assign first_index    = head.pointer;
-  assign second_index   = second_in_head ? head.pointer + 11'd1 : next.pointer;
+  assign second_index   = second_in_head ? head.pointer + 12'd1 : next.pointer;
   assign head_used      = (read_second && second_in_head) ? 2'd2 : 2'd1;
   assign head_done      = read_first & (head.left == 8'(head_used));
   assign next_done      = read_second & ~second_in_head & (next.left == 8'd1);
@@ -203,12 +203,12 @@
     part_next = head;
     part_load = 1'b0;
     if (read_first && !head_done) begin
-      part_next.pointer = head.pointer + 11'(head_used);
+      part_next.pointer = head.pointer + 12'(head_used);
       part_next.left    = head.left - 8'(head_used);
       part_load         = 1'b1;
     end else if (read_second && !second_in_head && !next_done) begin
       part_next         = next;
-      part_next.pointer = next.pointer + 11'd1;
+      part_next.pointer = next.pointer + 12'd1;
       part_next.left    = next.left - 8'd1;
       part_load         = 1'b1;
     end
@@ -259,9 +259,9 @@
     // one cycle before the reset reaches the registers behind them.
     assign bank_enable[b]  = sram_hold_n & (access_hit | first_hit | second_hit);
     assign bank_write[b]   = sram_hold_n & access_hit & population_access_write;
-    assign bank_address[b] = access_hit ? population_access_index[10:2] : first_hit ? first_index[10:2] : second_index[10:2];
+    assign bank_address[b] = access_hit ? population_access_index[11:2] : first_hit ? first_index[11:2] : second_index[11:2];
 
-    sram_512x64 u_bank (
+    sram_1024x64 u_bank (
         .clk        (clk),
         .enable     (bank_enable[b]),
         .write      (bank_write[b]),
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -33,7 +33,7 @@
     // axon table
     output logic        axon_access_valid,
     output logic        axon_access_write,
-    output logic [9:0]  axon_access_index,
+    output logic [10:0] axon_access_index,
     output logic [31:0] axon_access_write_data,
     input  logic        axon_access_done,
     input  logic [31:0] axon_access_read_data,
@@ -41,7 +41,7 @@
     // population table
     output logic        population_access_valid,
     output logic        population_access_write,
-    output logic [10:0] population_access_index,
+    output logic [11:0] population_access_index,
     output logic [63:0] population_access_write_data,
     input  logic        population_access_done,
     input  logic [63:0] population_access_read_data,
@@ -49,7 +49,7 @@
     // sparse list
     output logic        sparse_access_valid,
     output logic        sparse_access_write,
-    output logic [9:0]  sparse_access_word,
+    output logic [10:0] sparse_access_word,
     output logic [31:0] sparse_access_write_data,
     input  logic        sparse_access_done,
     input  logic [31:0] sparse_access_read_data
@@ -88,7 +88,8 @@
   logic        decode;
   logic        register_write;
   logic        staged_valid;
-  logic [10:0] staged_index;
+  logic [11:0] staged_index;
+  logic [11:0] population_entry;
   logic [31:0] staged_low;
   logic        stage_low;
   logic        commit;
@@ -139,16 +140,17 @@
 
   // Decode the address
   assign decode         = state == DECODE;
-  assign in_axon        = access_address[15:10] == 6'b000000;
-  assign in_population  = access_address[15:12] == 4'h1;
-  assign in_sparse      = access_address[15:10] == 6'b001000;
+  assign in_axon        = access_address[15:11] == 5'b00000;
+  assign in_population  = access_address[15:12] == 4'h1 || access_address[15:12] == 4'h2;
+  assign in_sparse      = access_address[15:11] == 5'b00110;
   assign high_word      = access_address[0];
+  assign population_entry = {access_address[13], access_address[11:1]};
   assign register_write = decode && access_write;
 
   // Stage a low word, commit on the matching high word
   assign stage_low = register_write && in_population && !high_word;
   assign commit    = register_write && in_population && high_word && staged_valid
-                     && staged_index == access_address[11:1];
+                     && staged_index == population_entry;
 
   clock_gate u_stage_gate (
       .clk         (clk),
@@ -158,7 +160,7 @@
   );
 
   always_ff @(posedge stage_clock) begin
-    staged_index <= access_address[11:1];
+    staged_index <= population_entry;
     staged_low   <= access_data;
   end
 
@@ -216,13 +218,13 @@
 
   // Table access outputs come from the copied request
   assign axon_access_write            = access_write;
-  assign axon_access_index            = access_address[9:0];
+  assign axon_access_index            = access_address[10:0];
   assign axon_access_write_data       = access_data;
   assign population_access_write      = access_write;
-  assign population_access_index      = access_address[11:1];
+  assign population_access_index      = population_entry;
   assign population_access_write_data = {access_data, staged_low};
   assign sparse_access_write          = access_write;
-  assign sparse_access_word           = access_address[9:0];
+  assign sparse_access_word           = access_address[10:0];
   assign sparse_access_write_data     = access_data;
 
   // Write control registers
--- a/rtl/sparse_arbiter.sv
+++ b/rtl/sparse_arbiter.sv
@@ -8,7 +8,7 @@
 
     // walker reads
     input  logic [1:0]       walker_request,
-    input  logic [1:0][9:0]  walker_word,
+    input  logic [1:0][10:0] walker_word,
     output logic [1:0]       walker_grant,
     output logic [1:0]       walker_data_valid,
     output logic [1:0][31:0] walker_data,
@@ -16,7 +16,7 @@
     // table access
     input  logic             sparse_access_valid,
     input  logic             sparse_access_write,
-    input  logic [9:0]       sparse_access_word,
+    input  logic [10:0]      sparse_access_word,
     input  logic [31:0]      sparse_access_write_data,
     output logic             sparse_access_done,
     output logic [31:0]      sparse_access_read_data
@@ -25,7 +25,7 @@
   logic [1:0][1:0]  bank_grant;
   logic [1:0]       bank_enable;
   logic [1:0]       bank_write;
-  logic [1:0][8:0]  bank_address;
+  logic [1:0][9:0]  bank_address;
   logic [1:0][31:0] bank_data;
   logic [1:0][31:0] capture;
   logic [1:0]       bank_read;
@@ -56,9 +56,9 @@
     // is asserted, one cycle before the reset reaches the logic behind them.
     assign bank_enable[b]  = sram_hold_n & (access_hit | (|want));
     assign bank_write[b]   = sram_hold_n & access_hit & sparse_access_write;
-    assign bank_address[b] = access_hit ? sparse_access_word[9:1] : bank_grant[b][1] ? walker_word[1][9:1] : walker_word[0][9:1];
+    assign bank_address[b] = access_hit ? sparse_access_word[10:1] : bank_grant[b][1] ? walker_word[1][10:1] : walker_word[0][10:1];
 
-    sram_512x32 u_bank (
+    sram_1024x32 u_bank (
         .clk        (clk),
         .enable     (bank_enable[b]),
         .write      (bank_write[b]),
--- a/rtl/spike_router.sv
+++ b/rtl/spike_router.sv
@@ -99,7 +99,7 @@
   logic [7:0]       pop;
   logic [1:0]       age;
   logic             select_valid;
-  logic [9:0]       select_key;
+  logic [10:0]      select_key;
   logic             packet_valid;
   logic [39:0]      packet;
   logic [2:0]       packet_port;
@@ -109,7 +109,7 @@
 
   logic             lookup_valid;
   logic [39:0]      lookup_packet;
-  logic [10:0]      lookup_pointer;
+  logic [11:0]      lookup_pointer;
   logic [7:0]       lookup_count;
   logic             lookup_room;
   logic             default_valid;
@@ -135,19 +135,19 @@
 
   logic             axon_access_valid;
   logic             axon_access_write;
-  logic [9:0]       axon_access_index;
+  logic [10:0]      axon_access_index;
   logic [31:0]      axon_access_write_data;
   logic             axon_access_done;
   logic [31:0]      axon_access_read_data;
   logic             population_access_valid;
   logic             population_access_write;
-  logic [10:0]      population_access_index;
+  logic [11:0]      population_access_index;
   logic [63:0]      population_access_write_data;
   logic             population_access_done;
   logic [63:0]      population_access_read_data;
   logic             sparse_access_valid;
   logic             sparse_access_write;
-  logic [9:0]       sparse_access_word;
+  logic [10:0]      sparse_access_word;
   logic [31:0]      sparse_access_write_data;
   logic             sparse_access_done;
   logic [31:0]      sparse_access_read_data;
@@ -159,7 +159,7 @@
   logic [1:0][39:0] deal_packet;
   logic [1:0][51:0] deal_entry;
   logic [1:0]       sparse_request;
-  logic [1:0][9:0]  sparse_word;
+  logic [1:0][10:0] sparse_word;
   logic [1:0]       sparse_grant;
   logic [1:0]       sparse_data_valid;
   logic [1:0][31:0] sparse_data;
--- a/rtl/sram_1024x32.sv
+++ b/rtl/sram_1024x32.sv
@@ -0,0 +1,34 @@
+// Single-port SRAM, 1024 x 32
+
+module sram_1024x32 (
+    input  logic        clk,
+    input  logic        enable,
+    input  logic        write,
+    input  logic [9:0]  address,
+    input  logic [31:0] write_data,
+    output logic [31:0] read_data
+);
+
+  // Reads are registered in the macro and held until the next read.
+  // Write mask tied high because every write is a whole word.
+  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
+      .A_CLK       (clk),
+      .A_MEN       (enable),
+      .A_WEN       (write),
+      .A_REN       (~write),
+      .A_ADDR      (address),
+      .A_DIN       (write_data),
+      .A_DLY       (1'b1),
+      .A_DOUT      (read_data),
+      .A_BM        ({32{1'b1}}),
+      .A_BIST_CLK  (1'b0),
+      .A_BIST_EN   (1'b0),
+      .A_BIST_MEN  (1'b0),
+      .A_BIST_WEN  (1'b0),
+      .A_BIST_REN  (1'b0),
+      .A_BIST_ADDR ('0),
+      .A_BIST_DIN  ('0),
+      .A_BIST_BM   ('0)
+  );
+
+endmodule
--- a/rtl/sram_1024x64.sv
+++ b/rtl/sram_1024x64.sv
@@ -0,0 +1,34 @@
+// Single-port SRAM, 1024 x 64
+
+module sram_1024x64 (
+    input  logic        clk,
+    input  logic        enable,
+    input  logic        write,
+    input  logic [9:0]  address,
+    input  logic [63:0] write_data,
+    output logic [63:0] read_data
+);
+
+  // Reads are registered in the macro and held until the next read.
+  // Write mask tied high because every write is a whole word.
+  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+      .A_CLK       (clk),
+      .A_MEN       (enable),
+      .A_WEN       (write),
+      .A_REN       (~write),
+      .A_ADDR      (address),
+      .A_DIN       (write_data),
+      .A_DLY       (1'b1),
+      .A_DOUT      (read_data),
+      .A_BM        ({64{1'b1}}),
+      .A_BIST_CLK  (1'b0),
+      .A_BIST_EN   (1'b0),
+      .A_BIST_MEN  (1'b0),
+      .A_BIST_WEN  (1'b0),
+      .A_BIST_REN  (1'b0),
+      .A_BIST_ADDR ('0),
+      .A_BIST_DIN  ('0),
+      .A_BIST_BM   ('0)
+  );
+
+endmodule
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -24,8 +24,8 @@
     [ -f "$file" ] || { echo "run_bench: no RTL file $file"; exit 1; }
 done
 model_files=(
-    "$SRAM_MODELS/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
-    "$SRAM_MODELS/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
+    "$SRAM_MODELS/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
+    "$SRAM_MODELS/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
     "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
 )
 library_files=("$CELL_MODELS/sg13g2_stdcell.v" "$CELL_MODELS/sg13g2_udp.v")
