--- a/rtl/cmd_port.v
+++ b/rtl/cmd_port.v
@@ -85,6 +85,7 @@
     wire more_bytes = cmd_valid & (byte_index != 3'd6);
     wire present = more_bytes | fetched;
     wire [2:0] next_index = more_bytes ? byte_index + 3'd1 : 3'd0;
+    wire flag_byte = more_bytes & (byte_index == 3'd5);
 
     always @(*) begin
         case (next_index[1:0])
@@ -141,8 +142,10 @@
             cmd_valid <= 1'b0;
         end else if (advance) begin
             cmd_valid <= present;
-            cmd_start <= fetched & ~more_bytes & record_first;
-            cmd_end <= more_bytes & (byte_index == 3'd5) & record_word[1];
+            // A TRUNCATED record raises cmd_start again with cmd_end on its
+            // last byte, a pair that a whole CLTU never shows.
+            cmd_start <= (fetched & ~more_bytes & record_first) | (flag_byte & record_word[2]);
+            cmd_end <= flag_byte & record_word[1];
             if (present) begin
                 cmd_data <= next_byte;
                 cmd_user <= record_user;
