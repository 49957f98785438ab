--- rtl/rsl_port_cfg.sv
+++ rtl/rsl_port_cfg.sv
@@ -76,7 +76,7 @@
 
   always_ff @(posedge clk) begin
     if (start && request_drop) begin
-      cfg_rdata <= {32'b0, drop_count};
+      cfg_rdata <= {31'b0, request_write, drop_count};
     end else if (tbl_done) begin
       cfg_rdata <= tbl_rdata;
     end
