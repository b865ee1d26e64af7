deliberate test bug: the DMA return error is never held, so STATUS.DMA_ERROR
never sets. The core_reset run must fail on its STATUS reads after the short
and the long return (steps 22 and 23).

--- a/build/eco/src/rtl/txs_cfg.sv
+++ b/build/eco/src/rtl/txs_cfg.sv
@@ -152,7 +152,7 @@
     if (rst) begin
       dma_error <= 1'b0;
     end else if (return_error) begin
-      dma_error <= 1'b1;
+      dma_error <= 1'b0;
     end
   end
 
