--- a/rtl/tsc_apb_regs.sv
+++ b/rtl/tsc_apb_regs.sv
@@ -50,12 +50,13 @@
   localparam logic [9:0]  WORD_FRAMES = 10'h009;
   localparam logic [9:0]  WORD_TOUCH  = 10'h00A;
   localparam logic [9:0]  WORD_ID     = 10'h00B;
-  localparam logic [31:0] ID_VALUE    = 32'h5453_4301;
+  localparam logic [31:0] ID_VALUE    = 32'h5453_4302;
   localparam logic [2:0]  STATUS_WAIT = 3'd4;
 
   // Registers of the pclk domain
   logic         ctrl_run_q;
   logic         ctrl_irq_en_q;
+  logic         ctrl_ovr_irq_en_q;
   logic [3:0]   step_log2_q;
   logic [7:0]   delay_q;
   logic [31:0]  freq1_q;
@@ -142,7 +143,7 @@
 
   always_comb begin
     case (word)
-      WORD_CTRL:   read_value = {23'd0, ctrl_irq_en_q, 7'd0, ctrl_run_q};
+      WORD_CTRL:   read_value = {22'd0, ctrl_ovr_irq_en_q, ctrl_irq_en_q, 7'd0, ctrl_run_q};
       WORD_STEP:   read_value = {16'd0, delay_q, 4'd0, step_log2_q};
       WORD_FREQ1:  read_value = freq1_q;
       WORD_FREQ2:  read_value = freq2_q;
@@ -169,7 +170,7 @@
       pready <= respond;
       pslverr <= respond & error;
       prdata <= (respond & ~pwrite & ~error) ? read_value : 32'd0;
-      irq_frame <= irq_q & ctrl_irq_en_q;
+      irq_frame <= (irq_q & ctrl_irq_en_q) | (overrun_q & ctrl_ovr_irq_en_q);
     end
   end
 
@@ -187,9 +188,11 @@
     if (!preset_n) begin
       ctrl_run_q <= 1'b0;
       ctrl_irq_en_q <= 1'b0;
+      ctrl_ovr_irq_en_q <= 1'b0;
     end else begin
       ctrl_run_q <= pwdata[0];
       ctrl_irq_en_q <= pwdata[8];
+      ctrl_ovr_irq_en_q <= pwdata[9];
     end
   end
 
