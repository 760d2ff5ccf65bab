diff -ru a/rtl/command_intake.sv b/rtl/command_intake.sv
--- a/rtl/command_intake.sv
+++ b/rtl/command_intake.sv
@@ -49,7 +49,9 @@
   logic         snoop_offered;
 
   assign snoop_ready = snoop_ready_reg & ~bist_active & ~reset;
-  assign cmd_ready = command_ready_reg & ~bist_active & ~reset & ~(snoop_valid & ~snoop_ready);
+  // command_ready_reg is loaded with every term of snoop_ready_reg and the phase, so the command port is
+  // ready only while the snoop port is, and cmd_ready comes from registers alone.
+  assign cmd_ready = command_ready_reg & ~bist_active & ~reset;
 
   always_ff @(posedge clk) begin
     if (reset) begin
diff -ru a/rtl/ia_pkg.sv b/rtl/ia_pkg.sv
--- a/rtl/ia_pkg.sv
+++ b/rtl/ia_pkg.sv
@@ -49,7 +49,7 @@
   localparam logic [9:0] REG_DIR_CLEAR = 10'h005;
   localparam logic [9:0] REG_DROP_COUNT = 10'h006;
 
-  localparam logic [31:0] AGENT_ID = 32'h4941_0100;
+  localparam logic [31:0] AGENT_ID = 32'h4941_0101;
   localparam logic [23:0] TIMEOUT_RESET = 24'h00_4000;
 
   // macros in BIST order
