--- a/rtl/vcp_pkg.sv
+++ b/rtl/vcp_pkg.sv
@@ -116,13 +116,18 @@
   } head_t;
 
   // Bank and read cycle of each source, one-hot
-  // A register named by two fields is read twice, once for each field.
+  // A register named by two or three fields is read once, at the edge of the
+  // first field that names it, and only distinct registers in one bank
+  // serialize.
   function automatic head_t decode_head(operation_t op);
     head_t      head;
     logic       arithmetic;
     logic       reads_a;
     logic       reads_b;
     logic       reads_c;
+    logic       equal_ab;
+    logic       equal_ac;
+    logic       equal_bc;
     logic       same_ab;
     logic       same_ac;
     logic       same_bc;
@@ -148,15 +153,23 @@
     head.bank_b = reads_b ? 8'd1 << op.vb[2:0] : 8'd0;
     head.bank_c = reads_c ? 8'd1 << op.vc[2:0] : 8'd0;
 
-    same_ab = reads_a & reads_b & (op.va[2:0] == op.vb[2:0]);
-    same_ac = reads_a & reads_c & (op.va[2:0] == op.vc[2:0]);
-    same_bc = reads_b & reads_c & (op.vb[2:0] == op.vc[2:0]);
+    // Same register, and distinct registers in one bank
+    equal_ab = reads_a & reads_b & (op.va == op.vb);
+    equal_ac = reads_a & reads_c & (op.va == op.vc);
+    equal_bc = reads_b & reads_c & (op.vb == op.vc);
+    same_ab  = reads_a & reads_b & (op.va[2:0] == op.vb[2:0]) & ~equal_ab;
+    same_ac  = reads_a & reads_c & (op.va[2:0] == op.vc[2:0]) & ~equal_ac;
+    same_bc  = reads_b & reads_c & (op.vb[2:0] == op.vc[2:0]) & ~equal_bc;
 
     head.cycle_a = reads_a ? 3'b001 : 3'b000;
     head.cycle_b = reads_b ? (same_ab ? 3'b010 : 3'b001) : 3'b000;
     if (!reads_c) begin
       head.cycle_c = 3'b000;
-    end else if (same_ac & same_bc) begin
+    end else if (equal_ac) begin
+      head.cycle_c = head.cycle_a;
+    end else if (equal_bc) begin
+      head.cycle_c = head.cycle_b;
+    end else if (same_ac & same_bc & ~equal_ab) begin
       head.cycle_c = 3'b100;
     end else if (same_ac | same_bc) begin
       head.cycle_c = 3'b010;
