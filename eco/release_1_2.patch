diff --git a/rtl/vcp_pkg.sv b/rtl/vcp_pkg.sv
index 6a20d48..e6c3ecb 100644
--- a/rtl/vcp_pkg.sv
+++ b/rtl/vcp_pkg.sv
@@ -116,13 +116,18 @@ package vcp_pkg;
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
@@ -148,15 +153,23 @@ package vcp_pkg;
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
diff --git a/tb/vcp_ref.sv b/tb/vcp_ref.sv
index 348d7a6..3ce5306 100644
--- a/tb/vcp_ref.sv
+++ b/tb/vcp_ref.sv
@@ -79,6 +79,42 @@ package vcp_ref_pkg;
     return opcode_of(op) == OP_QMADD || opcode_of(op) == OP_MADDW;
   endfunction
 
+  // Read edge of each source (a, b, c), counted from 1, or 0 where the field
+  // is not read. A register is read once, at the edge of the first field that
+  // names it, and each further register of one bank takes the next edge. The
+  // result is the number of read edges, and 1 for an operation that reads
+  // nothing, since it still spends one cycle in the read stage.
+  function automatic int read_edges(operation_t op, output int read_edge [3]);
+    logic [5:0] register [3];
+    bit         read     [3];
+    int         named;
+    int         deepest;
+    int         count;
+    register[0] = va_of(op);
+    register[1] = vb_of(op);
+    register[2] = vc_of(op);
+    read[0]     = reads_va(op);
+    read[1]     = reads_vb(op);
+    read[2]     = reads_vc(op);
+    count       = 1;
+    for (int f = 0; f < 3; f++) begin
+      read_edge[f] = 0;
+      if (read[f]) begin
+        named   = 0;
+        deepest = 0;
+        for (int g = 0; g < f; g++)
+          if (read[g] && register[g] == register[f])
+            named = read_edge[g];
+          else if (read[g] && register[g][2:0] == register[f][2:0] && read_edge[g] > deepest)
+            deepest = read_edge[g];
+        read_edge[f] = named != 0 ? named : deepest + 1;
+        if (read_edge[f] > count)
+          count = read_edge[f];
+      end
+    end
+    return count;
+  endfunction
+
   function automatic string describe(operation_t op);
     string names[7] = '{"QMADD", "QMUL", "ADDS", "SUBS", "MADDW", "LOAD", "STORE"};
     string name;
diff --git a/tb/vcp_tb.sv b/tb/vcp_tb.sv
index 1599ce6..9a154e2 100644
--- a/tb/vcp_tb.sv
+++ b/tb/vcp_tb.sv
@@ -41,6 +41,7 @@ module vcp_tb;
   localparam int LOAD_WRITE_LIMIT  = 32;
   localparam int STARVE_AGE        = 32;
   localparam int STARVE_LIMIT      = LANES == 16 ? 100 : 200;
+  localparam int PASSES            = 16 / LANES;
   localparam int HELD_LIMIT        = QUEUE_DEPTH + 10;
 
   localparam logic [11:0] ADDRESS_ENABLE   = 12'h000;
@@ -420,8 +421,18 @@ module vcp_tb;
     return encode(OP_QMADD, bsrc, sum, va, sum, vb, scalar);
   endfunction
 
+  // Share in percent of random operations whose sources name one register in
+  // two or three fields, beyond the chance draws
+  int repeat_percent = 0;
+  int random_total   = 0;
+  int random_repeats = 0;
+
   function automatic operation_t random_op(bit with_memory);
     logic [3:0] opcode;
+    operation_t op;
+    logic [5:0] va;
+    logic [5:0] vc;
+    logic [5:0] vb;
     int         pick;
     pick = $urandom_range(0, 99);
     if (with_memory && pick < 8)
@@ -432,8 +443,28 @@ module vcp_tb;
       opcode = 4'($urandom_range(7, 15));
     else
       opcode = 4'($urandom_range(0, 4));
-    return encode(opcode, 2'($urandom_range(0, 3)), 6'($urandom), 6'($urandom), 6'($urandom),
-                  6'($urandom), 16'($urandom));
+    op = encode(opcode, 2'($urandom_range(0, 3)), 6'($urandom), 6'($urandom), 6'($urandom),
+                6'($urandom), 16'($urandom));
+
+    va = va_of(op);
+    vc = vc_of(op);
+    vb = vb_of(op);
+    if (repeat_percent > 0 && $urandom_range(0, 99) < repeat_percent) begin
+      case ($urandom_range(0, 3))
+        0:       vb = va;
+        1:       vc = va;
+        2:       vc = vb;
+        default: begin
+          vb = va;
+          vc = va;
+        end
+      endcase
+      op = encode(opcode, bsrc_of(op), vd_of(op), va, vc, vb, scalar_of(op));
+    end
+    random_total++;
+    if (va == vb || va == vc || vb == vc)
+      random_repeats++;
+    return op;
   endfunction
 
   // Reads in banks 0 and 1 and writes in banks 4 to 7 never meet, so each
@@ -1755,6 +1786,8 @@ module vcp_tb;
   // the starved head has issued. Their last retire before its own is
   // therefore STARVE_AGE - 1 cycles after the retire that the head would
   // have had with the bank free, and CONFLICT counts every cycle it waited.
+  // At 8 lanes picks and counted cycles fall in every other cycle, so the
+  // same holds in steps of two cycles.
   int starve_waited [CORES];
 
   task automatic starvation_probe(int core);
@@ -1788,7 +1821,7 @@ module vcp_tb;
           if (order[i].at > last_other)
             last_other = order[i].at;
         end
-      for (longint t = free_retire; t <= last_other && gap < 0; t++)
+      for (longint t = free_retire; t <= last_other && gap < 0; t += PASSES)
         if (!seen.exists(t))
           gap = t;
       starve_waited[core] = int'(last_retire[core] - free_retire);
@@ -1797,14 +1830,274 @@ module vcp_tb;
       if (gap >= 0)
         fail($sformatf("the streams beside core %0d left cycle %0d without a retire, so its age is not exact", core,
                        gap));
-      else if (last_other != free_retire + STARVE_AGE - 1)
+      else if (last_other != free_retire + PASSES * (STARVE_AGE - 1))
         fail($sformatf("core %0d head starved after %0d counted cycles, expected %0d", core,
-                       last_other - free_retire + 1, STARVE_AGE));
+                       (last_other - free_retire) / PASSES + 1, STARVE_AGE));
     end
     stop_streams();
     wait_idle();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Repeated registers
+  // --------------------------------------------------------------------------
+
+  localparam int WRITE_OFFSET = 5 + PASSES;
+
+  // Issue cycles are not seen at the ports. An operation that issues in cycle
+  // t with n read edges writes at the edge that ends cycle
+  // t + WRITE_OFFSET + n - 1 and retires a fixed time after that edge, so its
+  // retire pulse gives t + n - 1. The prediction below follows the rules of
+  // read edges, spacing, same-bank block and write reservations for one core
+  // whose operations wait at the head one behind the other, and counts the
+  // cycles that CONFLICT must count. Times count from the first issue.
+  function automatic int predict_retires(operation_t ops [$], output int retire_at [$]);
+    logic [7:0] reserved [int];
+    int         read_edge [3];
+    logic [5:0] register  [3];
+    logic [7:0] banks     [4];
+    logic [5:0] vd;
+    logic [7:0] written;
+    int         reads;
+    int         previous;
+    int         previous_reads;
+    int         open;
+    int         issue;
+    int         slot;
+    int         conflicts;
+    bit         free;
+    bit         done;
+
+    conflicts      = 0;
+    previous       = 0;
+    previous_reads = 1;
+    retire_at.delete();
+    foreach (ops[k]) begin
+      reads       = read_edges(ops[k], read_edge);
+      register[0] = va_of(ops[k]);
+      register[1] = vb_of(ops[k]);
+      register[2] = vc_of(ops[k]);
+      for (int e = 0; e < 4; e++)
+        banks[e] = 8'h00;
+      for (int f = 0; f < 3; f++)
+        if (read_edge[f] != 0)
+          banks[read_edge[f]] |= 8'h01 << register[f][2:0];
+      vd      = vd_of(ops[k]);
+      written = opcode_of(ops[k]) <= OP_MADDW ? 8'h01 << vd[2:0] : 8'h00;
+
+      // Head from the cycle after the last issue, open after its spacing and block
+      issue = 0;
+      if (k > 0) begin
+        open  = previous + PASSES + previous_reads - 1;
+        issue = previous + 1;
+        done  = 0;
+        while (!done) begin
+          slot = issue + WRITE_OFFSET + reads - 1;
+          free = !(reserved.exists(slot) && (reserved[slot] & written) != 0);
+          for (int e = 1; e <= reads; e++)
+            if (reserved.exists(issue + e) && (reserved[issue + e] & banks[e]) != 0)
+              free = 0;
+          if (!free && (PASSES == 1 || issue >= open))
+            conflicts++;
+          if (free && issue >= open)
+            done = 1;
+          else
+            issue++;
+        end
+      end
+
+      slot = issue + WRITE_OFFSET + reads - 1;
+      if (!reserved.exists(slot))
+        reserved[slot] = 8'h00;
+      reserved[slot] |= written;
+      retire_at.push_back(issue + reads - 1);
+      previous       = issue;
+      previous_reads = reads;
+    end
+    return conflicts;
+  endfunction
+
+  // Register pools of one case. Sources that share a bank lie in bank
+  // shared, the other sources in the three banks 0 to 3 besides it, and every
+  // result in banks 4 to 7, so no read meets a write but the one planned.
+  int         shared;
+  int         plain_banks [3];
+  int         result_next;
+
+  function automatic void choose_banks(int index);
+    int next;
+    shared = index % 4;
+    next   = 0;
+    for (int bank = 0; bank < 4; bank++)
+      if (bank != shared) begin
+        plain_banks[next] = bank;
+        next++;
+      end
+  endfunction
+
+  function automatic logic [5:0] plain_register(int which);
+    return {3'($urandom_range(0, 7)), 3'(plain_banks[which])};
+  endfunction
+
+  function automatic logic [5:0] next_result();
+    result_next++;
+    return {3'((result_next / 4) % 8), 3'(4 + result_next % 4)};
+  endfunction
+
+  function automatic operation_t plain_op();
+    return encode(OP_QMUL, B_VECTOR, next_result(), plain_register(0), 6'd0, plain_register(1), 16'h0000);
+  endfunction
+
+  // Source registers of each pattern: rows 1, 2 and 4 of the shared bank, or
+  // a register of another bank. Rows whose OR is a third row make a read at
+  // the wrong edge show in the data as well.
+  localparam int PATTERNS = 11;
+  string pattern_name [PATTERNS] = '{"va=vb", "va=vc", "vb=vc", "va=vb=vc", "va=vb, vc", "va=vc, vb",
+                                     "vb=vc, va", "va, vb, vc", "va, vb", "va, vc", "vb, vc"};
+  int    pattern_rows [PATTERNS][3] = '{'{1, 1, 0}, '{1, 0, 1}, '{0, 1, 1}, '{1, 1, 1}, '{1, 1, 2}, '{1, 2, 1},
+                                       '{2, 1, 1}, '{1, 2, 4}, '{1, 2, 0}, '{1, 0, 2}, '{0, 1, 2}};
+
+  function automatic logic [5:0] pattern_register(int pattern, int field);
+    int row;
+    row = pattern_rows[pattern][field];
+    return row == 0 ? plain_register(2) : {3'(row), 3'(shared)};
+  endfunction
+
+  // One case on one core. Two dependent operations hold the head while the
+  // queue fills, so the rest issue one behind the other. A write to the
+  // shared bank falls on the second read edge that the case would have with
+  // each field read at its own edge, four picks after it at 16 lanes, or two
+  // picks with a two-read operation between at 8 lanes. The result of the
+  // case is stored afterwards.
+  task automatic repeat_case(int core, string name, operation_t test);
+    operation_t  steps [$];
+    operation_t  op;
+    int          expected [$];
+    int          seen     [$];
+    int          read_edge [3];
+    int          reads;
+    int          conflicts;
+    int          position;
+    int          gap_in;
+    int          gap_out;
+    int          held;
+    logic [5:0]  gate;
+    logic [2:0]  row;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    string       expected_text;
+    string       seen_text;
+
+    wait_idle();
+    read_register(ADDRESS_CONFLICT + 12'(4 * core), count_before);
+
+    op = plain_op();
+    push(core, op);
+    gate = vd_of(op);
+    steps.push_back(encode(OP_QMUL, B_VECTOR, next_result(), gate, 6'd0, plain_register(0), 16'h0000));
+    steps.push_back(encode(OP_QMUL, B_VECTOR, {3'd7, 3'(shared)}, plain_register(0), 6'd0, plain_register(1),
+                           16'h0000));
+    if (PASSES == 1) begin
+      for (int i = 0; i < 3; i++)
+        steps.push_back(plain_op());
+    end else begin
+      row = 3'($urandom_range(0, 6));
+      steps.push_back(encode(OP_QMUL, B_VECTOR, next_result(), {row, 3'(plain_banks[0])}, 6'd0,
+                             {row + 3'd1, 3'(plain_banks[0])}, 16'h0000));
+    end
+    position = steps.size();
+    steps.push_back(test);
+    steps.push_back(plain_op());
+    steps.push_back(plain_op());
+    conflicts = predict_retires(steps, expected);
+
+    order.delete();
+    record_order = 1;
+    foreach (steps[k])
+      push(core, steps[k]);
+    wait_idle();
+    record_order = 0;
+    read_register(ADDRESS_CONFLICT + 12'(4 * core), count_after);
+
+    foreach (order[i])
+      if (order[i].core == core)
+        seen.push_back(int'(order[i].at));
+    expected_text = "";
+    seen_text     = "";
+    for (int k = 0; k < steps.size(); k++) begin
+      expected_text = {expected_text, $sformatf(" %0d", expected[k] - expected[0])};
+      if (k + 1 < seen.size())
+        seen_text = {seen_text, $sformatf(" %0d", seen[k + 1] - seen[1])};
+    end
+
+    // Held cycles of the case are CONFLICT cycles here, so the retire gaps
+    // around it give its write slot offset and its block.
+    reads = read_edges(test, read_edge);
+    if (seen.size() != steps.size() + 1) begin
+      fail($sformatf("core %0d %s: %0d retires, expected %0d", core, name, seen.size(), steps.size() + 1));
+    end else begin
+      gap_in  = seen[position + 1] - seen[position];
+      gap_out = seen[position + 2] - seen[position + 1];
+      held    = int'(count_after - count_before);
+      $display("repeat %-20s edges a%0d b%0d c%0d n%0d, retire gaps %0d %0d, CONFLICT +%0d, %s", name,
+               read_edge[0], read_edge[1], read_edge[2], reads, gap_in, gap_out, held,
+               $sformatf("write slot +%0d, block +%0d", gap_in - PASSES - held, gap_out + gap_in - held - 2 * PASSES));
+      if (seen_text != expected_text)
+        fail($sformatf("core %0d %s: retires at%s cycles after the first, expected%s", core, name, seen_text,
+                       expected_text));
+    end
+    if (count_after - count_before != 32'(conflicts))
+      fail($sformatf("core %0d %s: CONFLICT[%0d] rose by %0d, expected %0d", core, name, core,
+                     count_after - count_before, conflicts));
+
+    if (opcode_of(test) <= OP_LOAD)
+      push_store(core, vd_of(test));
+  endtask
+
+  // Every pattern of sources in one bank, each operand b source, arithmetic
+  // with and without c, STORE and LOAD
+  task automatic repeated_registers();
+    logic [3:0]  opcode;
+    logic [3:0]  no_addend [3] = '{OP_QMUL, OP_ADDS, OP_SUBS};
+    logic [5:0]  source [3];
+    int          index;
+    int          core;
+    string       names [7] = '{"QMADD", "QMUL", "ADDS", "SUBS", "MADDW", "LOAD", "STORE"};
+
+    set_credit_delay(1);
+    result_next = 0;
+    index       = 0;
+    for (int pattern = 0; pattern < PATTERNS; pattern++)
+      for (int kind = 0; kind < 3; kind++)
+        for (int bsrc = 0; bsrc < 4; bsrc++) begin
+          opcode = kind == 0 ? OP_QMADD : kind == 1 ? OP_MADDW : no_addend[(pattern + bsrc) % 3];
+          core   = index % cores;
+          choose_banks(index);
+          for (int f = 0; f < 3; f++)
+            source[f] = pattern_register(pattern, f);
+          repeat_case(core, $sformatf("%s %s bsrc %0d", pattern_name[pattern], names[opcode], bsrc),
+                      encode(opcode, 2'(bsrc), next_result(), source[0], source[2], source[1],
+                             16'($urandom_range(0, 15))));
+          index++;
+        end
+
+    // Memory operations with every field in the shared bank
+    for (int pattern = 3; pattern < 8; pattern += 4)
+      for (int kind = 0; kind < 2; kind++) begin
+        core   = index % cores;
+        choose_banks(index);
+        for (int f = 0; f < 3; f++)
+          source[f] = pattern_register(pattern, f);
+        opcode = kind == 0 ? OP_STORE : OP_LOAD;
+        repeat_case(core, $sformatf("%s %s", pattern_name[pattern], names[opcode]),
+                    encode(opcode, B_VECTOR, kind == 0 ? 6'd0 : next_result(), source[0], source[2], source[1],
+                           16'h0000));
+        index++;
+      end
+    wait_idle();
+    set_credit_delay(4);
+  endtask
+
   task automatic run_banks();
     preload(8'hff, 14);
     calibrate();
@@ -1831,6 +2124,9 @@ module vcp_tb;
         push(c, two_bank_op(c % 8, (c + 3) % 8));
     wait_idle();
 
+    // Sources named twice or three times, one core at a time
+    repeated_registers();
+
     // Head starvation on each core in turn, while the streams of the others
     // find their banks free
     wait_quiet();
@@ -1839,7 +2135,7 @@ module vcp_tb;
       starvation_probe(c);
     wait_quiet();
     for (int c = 0; c < cores; c++)
-      expect_register(ADDRESS_CONFLICT + 12'(4 * c), starve_waited[c],
+      expect_register(ADDRESS_CONFLICT + 12'(4 * c), (starve_waited[c] + PASSES - 1) / PASSES,
                       $sformatf("CONFLICT[%0d] after its head starved", c));
     dump_registers(8'hff);
   endtask
@@ -3008,6 +3304,7 @@ module vcp_tb;
   task automatic run_random();
     logic [7:0] disabled;
     axi_ready_percent = 60;
+    repeat_percent    = 40;
     preload(8'hff, 16);
     for (int round = 0; round < 8; round++) begin
       for (int c = 0; c < cores; c++)
@@ -3035,6 +3332,9 @@ module vcp_tb;
     end
     stop_streams();
     st_ready_percent = 100;
+    repeat_percent   = 0;
+    $display("%0d of %0d random operations name one register in two or three source fields", random_repeats,
+             random_total);
     wait_quiet();
     dump_registers(8'hff);
   endtask
