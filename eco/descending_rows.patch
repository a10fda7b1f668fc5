--- a/rtl/lce_cmp_match.sv
+++ b/rtl/lce_cmp_match.sv
@@ -67,12 +67,14 @@
 
   logic [31:0] stored_word [STORED];
 
-  logic        stored_same_full [4][STORED];
-  logic        stored_same_upper3 [4][STORED];
-  logic        stored_same_upper2 [4][STORED];
-  logic        group_same_full [4][4];
-  logic        group_same_upper3 [4][4];
-  logic        group_same_upper2 [4][4];
+  // Rows are declared descending: the rtl check pairs element k of an ascending row in the netlist with element
+  // N-1-k in the RTL. Each access names one element by index, and whole rows are copied only between alike rows.
+  logic        stored_same_full [4][STORED-1:0];
+  logic        stored_same_upper3 [4][STORED-1:0];
+  logic        stored_same_upper2 [4][STORED-1:0];
+  logic        group_same_full [4][3:0];
+  logic        group_same_upper3 [4][3:0];
+  logic        group_same_upper2 [4][3:0];
 
   logic        decide_valid;
   logic        decide_first;
@@ -83,30 +85,30 @@
   logic [31:0] decide_word [4];
   logic [3:0]  decide_zero;
   logic [3:0]  decide_low;
-  logic        decide_stored_full [4][STORED];
-  logic        decide_stored_upper3 [4][STORED];
-  logic        decide_stored_upper2 [4][STORED];
-  logic        decide_group_full [4][4];
-  logic        decide_group_upper3 [4][4];
-  logic        decide_group_upper2 [4][4];
+  logic        decide_stored_full [4][STORED-1:0];
+  logic        decide_stored_upper3 [4][STORED-1:0];
+  logic        decide_stored_upper2 [4][STORED-1:0];
+  logic        decide_group_full [4][3:0];
+  logic        decide_group_upper3 [4][3:0];
+  logic        decide_group_upper2 [4][3:0];
 
   logic [4:0]  push_base;
   logic [4:0]  base_now;
   logic        stored_pushed [STORED];
   logic [3:0]  stored_number [STORED];
-  logic        live [STORED][4];
-  logic        stored_hit [4][4];
+  logic        live [STORED][3:0];
+  logic        stored_hit [4][3:0];
   logic [3:0]  pushed;
   logic [2:0]  prior_pushes [4];
   logic [2:0]  push_count;
   logic [4:0]  number [4];
   logic [3:0]  wrapped;
-  logic        mask_stored_full [4][STORED];
-  logic        mask_stored_upper3 [4][STORED];
-  logic        mask_stored_upper2 [4][STORED];
-  logic        mask_group_full [4][4];
-  logic        mask_group_upper3 [4][4];
-  logic        mask_group_upper2 [4][4];
+  logic        mask_stored_full [4][STORED-1:0];
+  logic        mask_stored_upper3 [4][STORED-1:0];
+  logic        mask_stored_upper2 [4][STORED-1:0];
+  logic        mask_group_full [4][3:0];
+  logic        mask_group_upper3 [4][3:0];
+  logic        mask_group_upper2 [4][3:0];
 
   logic        select_valid;
   logic        select_first;
@@ -119,14 +121,14 @@
   logic [3:0]  select_pushed;
   logic [3:0]  select_number [4];
   logic [3:0]  select_wrapped;
-  logic        select_stored_full [4][STORED];
-  logic        select_stored_upper3 [4][STORED];
-  logic        select_stored_upper2 [4][STORED];
-  logic        select_group_full [4][4];
-  logic        select_group_upper3 [4][4];
-  logic        select_group_upper2 [4][4];
+  logic        select_stored_full [4][STORED-1:0];
+  logic        select_stored_upper3 [4][STORED-1:0];
+  logic        select_stored_upper2 [4][STORED-1:0];
+  logic        select_group_full [4][3:0];
+  logic        select_group_upper3 [4][3:0];
+  logic        select_group_upper2 [4][3:0];
 
-  logic [3:0]  candidate_number [4][CANDIDATES];
+  logic [3:0]  candidate_number [4][CANDIDATES-1:0];
   logic [CANDIDATES-1:0] match_full [4];
   logic [CANDIDATES-1:0] match_upper3 [4];
   logic [CANDIDATES-1:0] match_upper2 [4];
