Release 1.2 bench change: the reference model, the testbench and the
netlist benches for IDCODE version 2 and configuration bit 9. Generated
by git diff --no-index from a patched copy of tb/ and tests/. make
applies it with patch -p1 to copies of the sources only.

diff --git a/tb/hje_ref_model.sv b/tb/hje_ref_model.sv
index d1a36e3..881082d 100644
--- a/tb/hje_ref_model.sv
+++ b/tb/hje_ref_model.sv
@@ -289,9 +289,10 @@ package hje_ref_model;
         close_packet();
     endfunction
 
+    // Bit 9 is ignored. Any other reserved bit makes the beat bad.
     function void take_config(logic [255:0] data, bit last);
       bit bad;
-      bad = !last || data[31:9] != 0 || data[255:96] != 0;
+      bad = !last || data[31:10] != 0 || data[255:96] != 0;
 
       // late configuration beat
       if (in_packet) begin
diff --git a/tb/neuquen_hje_tb.sv b/tb/neuquen_hje_tb.sv
index f32be39..dd83247 100644
--- a/tb/neuquen_hje_tb.sv
+++ b/tb/neuquen_hje_tb.sv
@@ -9,7 +9,7 @@ module neuquen_hje_tb;
   import hje_ref_model::*;
 
   // ---------------------------------------------------------------- constants
-  localparam logic [31:0] IDCODE_VALUE = 32'h14A45001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24A45001;
 
   localparam logic [3:0]  IR_IDCODE    = 4'h1;
   localparam logic [3:0]  IR_SCAN_MODE = 4'h4;
@@ -52,6 +52,8 @@ module neuquen_hje_tb;
   longint      watchdog_limit = 200000;
   int          failures       = 0;
   bit          finished       = 0;
+  string       case_name      = "";
+  int          case_failures  = 0;
 
   hje_model    model;
   hje_random   stimulus;
@@ -480,15 +482,29 @@ module neuquen_hje_tb;
     tb_count    = item_count;
   endfunction
 
-  // tlast low or a reserved bit
+  // bit 9 set, applied as any other configuration beat
+  function automatic void send_config_bit_9(int width, bit encoding, bit phase, int item_count,
+                                            bit clear = 0, bit set_base = 0,
+                                            logic [31:0] base_row = '0);
+    logic [255:0] word;
+    word    = config_word(width, encoding, phase, clear, set_base, base_row, item_count);
+    word[9] = 1'b1;
+    push_beat(word, 1, 1);
+    tb_width    = width;
+    tb_encoding = encoding;
+    tb_count    = item_count;
+  endfunction
+
+  // tlast low or a reserved bit, with or without bit 9
   function automatic void send_bad_config(int kind, int width, bit encoding, bit phase,
-                                          int item_count, bit clear);
+                                          int item_count, bit clear, bit bit_9 = 0);
     logic [255:0] word;
-    word = config_word(width, encoding, phase, clear, 0, '0, item_count);
+    word    = config_word(width, encoding, phase, clear, 0, '0, item_count);
+    word[9] = bit_9;
     case (kind)
       0: push_beat(word, 0, 1);
       1: begin
-        word[9 + stimulus.range(0, 22)] = 1'b1;
+        word[10 + stimulus.range(0, 21)] = 1'b1;
         push_beat(word, 1, 1);
       end
       default: begin
@@ -1250,6 +1266,108 @@ module neuquen_hje_tb;
     items.push_back(item(table_key(3)));
     send_items(items);
     wait_idle();
+
+    // reserved bit 9
+    bit_9_alone();
+    bit_9_with_reserved();
+    wait_idle();
+  endtask
+
+  // ---------------------------------------------------------------- reserved bit 9
+  // Each starts from a cleared table, flags and row counter.
+  task automatic bit_9_alone();
+    item_t items[$];
+    send_config(32, 0, 0, 64, 1, 1, '0);
+    for (int i = 0; i < 64; i++)
+      items.push_back(item(table_key(i)));
+    send_items(items);
+
+    // the same fields again, so only a flag could differ
+    send_config(32, 0, 1, 8);
+    send_config_bit_9(32, 0, 1, 8);
+    items.delete();
+    for (int i = 0; i < 8; i++)
+      items.push_back(item(table_key(i)));
+    send_items(items);
+
+    // new fields and row base
+    send_config_bit_9(32, 1, 1, 3, 0, 1, 32'h0001_0000);
+    items.delete();
+    for (int i = 0; i < 3; i++)
+      items.push_back(item(table_key(8 + i), 2));
+    send_items(items);
+
+    // clear after a short packet
+    send_config(32, 0, 1, 16);
+    items.delete();
+    for (int i = 0; i < 16; i++)
+      items.push_back(item(table_key(i)));
+    send_items(items, 0, 0, 1, 1);
+    send_config_bit_9(32, 0, 1, 4, 1);
+    items.delete();
+    for (int i = 0; i < 4; i++)
+      items.push_back(item(table_key(i)));
+    send_items(items);
+  endtask
+
+  task automatic bit_9_with_reserved();
+    item_t items[$];
+    send_config(32, 0, 0, 64, 1, 1, '0);
+    for (int i = 0; i < 64; i++)
+      items.push_back(item(table_key(i)));
+    send_items(items);
+
+    send_config(32, 0, 1, 8);
+    items.delete();
+    for (int i = 0; i < 8; i++)
+      items.push_back(item(table_key(i)));
+    for (int kind = 0; kind < 3; kind++) begin
+      send_bad_config(kind, 16, 1, 0, 3, 1, 1);
+      send_items(items);
+    end
+    send_config(32, 0, 1, 8, 1);
+    send_items(items);
+  endtask
+
+  // ---------------------------------------------------------------- test: release 1.2 cases
+  // Every case prints its own verdict, so that a run on the release 1.1
+  // RTL shows which cases the revision changes.
+  function automatic void begin_case(string name);
+    case_name     = name;
+    case_failures = failures;
+  endfunction
+
+  task automatic end_case();
+    wait_idle();
+    $display("CASE %s %s", case_name, failures == case_failures ? "PASS" : "FAIL");
+  endtask
+
+  task automatic test_revision();
+    bit out;
+
+    watchdog_limit = 40000;
+    tck_run = 1;
+    begin_case("idcode_after_trst");
+    check_idcode("after trst_n");
+    end_case();
+
+    begin_case("idcode_after_tms_reset");
+    tap_ir(IR_BYPASS);
+    check_bypass("BYPASS");
+    repeat (5)
+      tap_step(1, 0, out);
+    tap_step(0, 0, out);
+    check_idcode("after Test-Logic-Reset");
+    end_case();
+    tck_run = 0;
+
+    begin_case("bit_9_alone");
+    bit_9_alone();
+    end_case();
+
+    begin_case("bit_9_with_reserved");
+    bit_9_with_reserved();
+    end_case();
   endtask
 
   // ---------------------------------------------------------------- test: runs
@@ -1808,6 +1926,7 @@ module neuquen_hje_tb;
       "tap":         test_tap();
       "mbist_fault": test_mbist_fault();
       "random":      test_random();
+      "revision":    test_revision();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tests/tap_access.svh b/tests/tap_access.svh
index e0867b1..b8b0556 100644
--- a/tests/tap_access.svh
+++ b/tests/tap_access.svh
@@ -13,7 +13,7 @@
   localparam logic [3:0]  IR_CAPTURE   = 4'b0001;
   localparam int          MBIST_BITS   = 21;
 
-  logic [31:0] idcode_expected = 32'h14A45001;
+  logic [31:0] idcode_expected = 32'h24A45001;
 
   initial
     void'($value$plusargs("idcode=%h", idcode_expected));
