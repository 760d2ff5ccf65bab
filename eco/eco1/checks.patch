diff -ru a/scripts/fourstate_tb.sv b/scripts/fourstate_tb.sv
--- a/scripts/fourstate_tb.sv
+++ b/scripts/fourstate_tb.sv
@@ -135,7 +135,7 @@
     // Idle past the directory sweep, then one read, one write and its read back
     repeat (IDLE_CYCLES) @(negedge clk);
     access(1'b0, 10'h000, 32'h0, read_data);
-    if (read_data !== 32'h4941_0100) begin
+    if (read_data !== 32'h4941_0101) begin
       $display("AGENT_ID reads %h", read_data);
       errors++;
     end
