diff -ruN a/rtl/input_arbiter.sv b/rtl/input_arbiter.sv
--- a/rtl/input_arbiter.sv
+++ b/rtl/input_arbiter.sv
@@ -10,6 +10,7 @@
     input  logic             lookup_room,
     input  logic             table_stall,
     input  logic [1:0]       age,
+    input  logic             age_check_off,
     output logic             select_valid,
     output logic [9:0]       select_key,
     output logic             packet_valid,
@@ -46,9 +47,9 @@
   assign pop         = take ? 8'(1) << chosen : 8'd0;
   assign chosen_data = head_data[chosen];
 
-  // Drop link packets two or more ages behind
+  // Drop link packets two or more ages behind, unless the check is off
   assign age_behind = age - chosen_data[33:32];
-  assign too_old    = chosen[2] && age_behind >= 2'd2;
+  assign too_old    = chosen[2] && age_behind >= 2'd2 && !age_check_off;
 
   // Stamp core packets with the current age
   assign stamped = chosen[2] ? chosen_data : {chosen_data[39:34], age, chosen_data[31:0]};
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -18,6 +18,7 @@
     output logic [15:0] routing_wait_limit,
     output logic [9:0]  key_prefix,
     output logic [3:0]  core_disable,
+    output logic        age_check_off,
     output logic        age_write,
     output logic [1:0]  age_write_data,
     input  logic [1:0]  age,
@@ -228,11 +229,13 @@
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       routing_enable     <= 1'b0;
+      age_check_off      <= 1'b0;
       routing_wait_limit <= 16'h0010;
       key_prefix         <= 10'd0;
     end else if (register_write) begin
       if (access_address == CONTROL) begin
         routing_enable <= access_data[0];
+        age_check_off  <= access_data[1];
       end
       if (access_address == WAIT) begin
         routing_wait_limit <= access_data[15:0];
@@ -292,7 +295,7 @@
   // Read registers (unmapped addresses read 0)
   always_comb begin
     case (access_address)
-      CONTROL:        register_value = {31'd0, routing_enable};
+      CONTROL:        register_value = {30'd0, age_check_off, routing_enable};
       WAIT:           register_value = {16'd0, routing_wait_limit};
       KEY_PREFIX:     register_value = {22'd0, key_prefix};
       AGE:            register_value = {30'd0, age};
diff -ruN a/rtl/spike_router.sv b/rtl/spike_router.sv
--- a/rtl/spike_router.sv
+++ b/rtl/spike_router.sv
@@ -131,6 +131,7 @@
   logic             age_write;
   logic [1:0]       age_write_data;
   logic [3:0]       core_disable;
+  logic             age_check_off;
 
   logic             axon_access_valid;
   logic             axon_access_write;
@@ -288,6 +289,7 @@
       .lookup_room    (lookup_room),
       .table_stall    (axon_access_valid),
       .age            (age),
+      .age_check_off  (age_check_off),
       .select_valid   (select_valid),
       .select_key     (select_key),
       .packet_valid   (packet_valid),
@@ -470,6 +472,7 @@
       .routing_wait_limit           (routing_wait_limit),
       .key_prefix                   (key_prefix),
       .core_disable                 (core_disable),
+      .age_check_off                (age_check_off),
       .age_write                    (age_write),
       .age_write_data               (age_write_data),
       .age                          (age),
