--- a/rtl/prs_parser.sv
+++ b/rtl/prs_parser.sv
@@ -62,7 +62,7 @@
     assign is_ipv6[place] = field == 16'h86DD;
 
     if (place < 2) begin : g_tag
-      assign is_tpid[place] = field == 16'h8100 || field == 16'h88A8;
+      assign is_tpid[place] = field == 16'h8100 || field == 16'h88A8 || field == 16'h9100;
     end
   end
 
--- a/model/prs_model_pkg.sv
+++ b/model/prs_model_pkg.sv
@@ -200,7 +200,8 @@
 
       // vlan tags
       p = 12;
-      while (vlan_count < 2 && (field_at(p) == 16'h8100 || field_at(p) == 16'h88A8)) begin
+      while (vlan_count < 2 &&
+             (field_at(p) == 16'h8100 || field_at(p) == 16'h88A8 || field_at(p) == 16'h9100)) begin
         if (!fits(p, 6)) begin
           truncated = 1'b1;
           return;
--- a/tb/eumeces_prs_tb.sv
+++ b/tb/eumeces_prs_tb.sv
@@ -560,19 +560,33 @@
 
     function bit [15:0] other_ethertype();
       bit [15:0] value;
-      case ($urandom_range(3))
+      case ($urandom_range(4))
         0: value = 16'h0806;
         1: value = 16'h88CC;
+        // one bit away from a tpid, so that a tag compare that skips a bit is seen
+        2: begin
+          value = tpid() ^ 16'(1 << $urandom_range(15));
+          while (value == 16'h8100 || value == 16'h9100)
+            value = tpid() ^ 16'(1 << $urandom_range(15));
+        end
         default: begin
           value = 16'($urandom);
-          while (value == 16'h8100 || value == 16'h88A8 || value == 16'h8847 || value == 16'h8848 ||
-                 value == 16'h0800 || value == 16'h86DD)
+          while (value == 16'h8100 || value == 16'h88A8 || value == 16'h9100 || value == 16'h8847 ||
+                 value == 16'h8848 || value == 16'h0800 || value == 16'h86DD)
             value = 16'($urandom);
         end
       endcase
       return value;
     endfunction
 
+    function bit [15:0] tpid();
+      case ($urandom_range(2))
+        0: return 16'h8100;
+        1: return 16'h88A8;
+        default: return 16'h9100;
+      endcase
+    endfunction
+
     function int other_nibble();
       int value;
       value = $urandom_range(15);
@@ -638,7 +652,7 @@
       built_l4 = ABSENT;
       at = 12;
       for (int tag = 0; tag < stack.tags; tag++) begin
-        put16(at, $urandom_range(1) ? 16'h8100 : 16'h88A8);
+        put16(at, tpid());
         at += 4;
       end
       if (stack.tags >= 3) return 22 + stack.other_length;
