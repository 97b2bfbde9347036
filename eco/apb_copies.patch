The core reset clears the APB domain's copies of STATUS and the counters, as the
interface gives them (Registers; Resets during a BIST session). Release 1.1 cleared
only STATUS.cfg_loaded, so the copies kept their values through a core reset.

--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -232,7 +232,14 @@
       shadow_rbg_cycles_max <= snap_rbg_cycles_max;
       shadow_phase <= snap_phase;
     end else if (!link_rst_n) begin
-      shadow_status[8] <= 1'b0;
+      shadow_status <= 9'd0;
+      shadow_order_errors <= 16'd0;
+      shadow_padded_rbgs <= 16'd0;
+      shadow_pivot_clamps <= 16'd0;
+      shadow_zero_norms <= 16'd0;
+      shadow_rbgs_done <= 32'd0;
+      shadow_rbg_cycles_max <= 16'd0;
+      shadow_phase <= 24'd0;
     end
   end
 
