Release 1.2: take a configuration set at a window boundary

Under back-to-back windows the core is never idle with no beat offered, so a
received set waited as long as the windows kept coming. The boundary cycle (window_clear, the cycle after
the window's last result is accepted) now allows the take as well. No beat is
accepted in that cycle, and ready rises at its end, so the next window starts
with the new set and the stream loses no cycle.

--- a/rtl/window_ctrl.sv
+++ b/rtl/window_ctrl.sv
@@ -78,7 +78,7 @@
   end
 
   assign config_ok = has_config & host_reset_clk_n;
-  assign config_allowed = phase == PHASE_IDLE && !input_valid && !beat_accept;
+  assign config_allowed = ((phase == PHASE_IDLE && !input_valid) || window_clear) && !beat_accept;
 
   // step through the phases
   assign window_close = input_valid & input_last;
