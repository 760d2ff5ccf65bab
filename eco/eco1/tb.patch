diff -ru a/tb/invalidation_agent_tests.svh b/tb/invalidation_agent_tests.svh
--- a/tb/invalidation_agent_tests.svh
+++ b/tb/invalidation_agent_tests.svh
@@ -724,7 +724,7 @@
     mix = default_mix();
     enable_range(0, 9, mix);
 
-    read_expect(AGENT_ID_ADDRESS, 32'h4941_0100, '1, "AGENT_ID");
+    read_expect(AGENT_ID_ADDRESS, 32'h4941_0101, '1, "AGENT_ID");
     read_expect(10'h007, 0, '1, "unmapped 0x007");
     read_expect(10'h03f, 0, '1, "unmapped 0x03f");
     read_expect(10'h080, 0, '1, "unmapped 0x080");
@@ -1370,7 +1370,7 @@
       @(negedge cfg_clk);
     if (reg_ack !== 1'b1)
       fail("reg_req held through the register port reset starts no access");
-    else if (reg_rdata !== 32'h4941_0100)
+    else if (reg_rdata !== 32'h4941_0101)
       fail($sformatf("access started by reg_req held through the reset reads 0x%08h, expected AGENT_ID", reg_rdata));
     reg_req = 1'b0;
     for (int i = 0; i < 60 && reg_ack !== 1'b0; i++)
@@ -1405,7 +1405,7 @@
     cfg_rst_n = 1'b1;
     @(negedge cfg_clk);
     reg_lock = 1'b0;
-    read_expect(AGENT_ID_ADDRESS, 32'h4941_0100, '1, "AGENT_ID after the register port reset");
+    read_expect(AGENT_ID_ADDRESS, 32'h4941_0101, '1, "AGENT_ID after the register port reset");
     for (int f = 0; f < 6; f++)
       if (f != 3)
         read_expect(FUNCTION_ADDRESS + 10'(f), {15'd0, 1'b1, default_rid(f)}, '1, "FUNCTION after register port reset");
@@ -1462,7 +1462,7 @@
           @(negedge cfg_clk);
         if (reg_ack !== 1'b1)
           fail("read started at the register port reset release never acknowledged");
-        else if (reg_rdata !== 32'h4941_0100)
+        else if (reg_rdata !== 32'h4941_0101)
           fail($sformatf("read started at the register port reset release returns 0x%08h, expected AGENT_ID", reg_rdata));
         else
           read_ok = 1'b1;
@@ -1477,7 +1477,7 @@
     wait_cycles(400);
     model.clear_end(44);
     model.clear_end(45);
-    read_expect(AGENT_ID_ADDRESS, 32'h4941_0100, '1, "AGENT_ID after the register port reset beside a clear");
+    read_expect(AGENT_ID_ADDRESS, 32'h4941_0101, '1, "AGENT_ID after the register port reset beside a clear");
   endtask
 
   // -------------------------------------------------------------------------------------------
