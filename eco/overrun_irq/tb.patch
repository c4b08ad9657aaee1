--- a/tb/tsc_tb.sv
+++ b/tb/tsc_tb.sv
@@ -29,6 +29,7 @@
   localparam int OP_RDLOOP   = 24;
   localparam int OP_POWERUP  = 25;
   localparam int OP_EDGE     = 26;
+  localparam int OP_IRQWR    = 27;
 
   localparam int KIND_REPEATED = 4;
   localparam int DMA_AIM       = 4;
@@ -53,6 +54,7 @@
   logic   test_mode = 1'b0;
   bit     bench_started = 1'b0;
   string  test_name;
+  string  case_dir = "tests/cases";
   longint watchdog_cycles = 3000000;
 
   // DUT pins
@@ -175,6 +177,7 @@
     int position;
     int frames;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    void'($value$plusargs("cases=%s", case_dir));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
@@ -183,11 +186,11 @@
     foreach (table_mem[i]) table_mem[i] = '0;
     foreach (event_mem[i]) event_mem[i] = 32'hFFFF_FFFF;
     foreach (expect_raw[i]) expect_raw[i] = '0;
-    $readmemh("tests/cases/sine.hex", sine);
-    $readmemh({"tests/cases/", test_name, ".prog.hex"}, program_mem);
-    $readmemh({"tests/cases/", test_name, ".table.hex"}, table_mem);
-    $readmemh({"tests/cases/", test_name, ".events.hex"}, event_mem);
-    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_raw);
+    $readmemh({case_dir, "/sine.hex"}, sine);
+    $readmemh({case_dir, "/", test_name, ".prog.hex"}, program_mem);
+    $readmemh({case_dir, "/", test_name, ".table.hex"}, table_mem);
+    $readmemh({case_dir, "/", test_name, ".events.hex"}, event_mem);
+    $readmemh({case_dir, "/", test_name, ".expect.hex"}, expect_raw);
 
     // Unpack expected frames and their masks
     position = 0;
@@ -206,8 +209,8 @@
       frames++;
     end
     expect_count = frames;
-    $display("case %s: %0d expected frames, clk_core %0.3f ns, pclk phase %0.1f ns", test_name, expect_count,
-             period_ns, pclk_phase_ns);
+    $display("case %s from %s: %0d expected frames, clk_core %0.3f ns, pclk phase %0.1f ns", test_name, case_dir,
+             expect_count, period_ns, pclk_phase_ns);
   end
 
   // Generate the clocks
@@ -677,6 +680,7 @@
   // APB master
   realtime apb_done_time = 0.0;
   bit      apb_after_reset = 1'b0;
+  logic    access_irq = 1'b0;
 
   task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                      output logic [31:0] read_data, output bit error);
@@ -690,6 +694,7 @@
     pwdata = write ? data : 32'd0;
     @(negedge pclk);
     penable = 1'b1;
+    access_irq = irq_frame;
     waits = 0;
     while (!pready) begin
       if (pclk_since_release >= 3 && presetn)
@@ -911,6 +916,16 @@
           if (value != argument[1][0]) fail($sformatf("pin %0d is %0d, expected %0d", argument[0], value,
                                                       argument[1][0]));
         end
+        OP_IRQWR: begin
+          // Write, then compare irq_frame in the access phase (old level) and one edge later (new level)
+          apb(1'b1, argument[0][11:0], argument[1], read_data, error);
+          if (error) fail($sformatf("write %03h = %08h: pslverr", argument[0][11:0], argument[1]));
+          else if (access_irq !== argument[2][0] || irq_frame !== argument[3][0])
+            fail($sformatf("write %03h = %08h: irq_frame %0d in the access phase and %0d after, expected %0d and %0d",
+                           argument[0][11:0], argument[1], access_irq, irq_frame, argument[2][0], argument[3][0]));
+          else $display("apb: write %03h = %08h, irq_frame %0d then %0d", argument[0][11:0], argument[1], access_irq,
+                        irq_frame);
+        end
         OP_MARK: begin
           $display("phase %0d at cycle %0d", argument[0], cycle);
         end
--- a/tb/xsim/tsc_xsim_tb.sv
+++ b/tb/xsim/tsc_xsim_tb.sv
@@ -8,7 +8,7 @@
   localparam real APB_PERIOD_NS = 20.0;
   localparam int RESET_CYCLES = 4;
   localparam int CHECK_CYCLES = 600;
-  localparam logic [31:0] ID_VALUE = 32'h5453_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5453_4302;
 
   logic        clk_core = 1'b0;
   logic        pclk = 1'b0;
