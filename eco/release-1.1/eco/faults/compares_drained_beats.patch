deliberate test bug: the return check also compares the beats that the block
drains while disabled with no request outstanding, against the aligner's
remaining-beat count left from before the core reset (design review E1). The
core_reset run must fail on its STATUS read after the stale returns have
drained (step 11).

--- a/build/eco/src/rtl/picabo_txs.sv
+++ b/build/eco/src/rtl/picabo_txs.sv
@@ -452,6 +452,7 @@
     .pld_data       (pld_data),
     .pld_keep       (pld_keep),
     .pld_last       (pld_last),
+    .pld_drained    (pld_valid & pld_drain),
     .return_error   (return_error),
     .abeat_valid    (abeat_valid),
     .abeat_ready    (abeat_ready),
--- a/build/eco/src/rtl/txs_align.sv
+++ b/build/eco/src/rtl/txs_align.sv
@@ -19,6 +19,7 @@
   input  logic [511:0] pld_data,
   input  logic [63:0]  pld_keep,
   input  logic         pld_last,
+  input  logic         pld_drained,
 
   // a taken beat whose last flag disagrees with its request's end
   output logic         return_error,
@@ -242,7 +243,7 @@
   // while the block is disabled never reach here, and head_remaining is
   // loaded by the take that sets head_valid, so nothing from before a
   // reset takes part.
-  assign return_error = beat_fire && (pld_last != (head_remaining == 7'd0));
+  assign return_error = (beat_fire || pld_drained) && (pld_last != (head_remaining == 7'd0));
 
   assign beat_start   = head_first ? head_lane : 6'd0;
   assign beat_end     = {1'b0, offset} + {1'b0, beat_count} + 7'd1;
