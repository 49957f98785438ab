--- rtl/rsl_port_cfg.sv
+++ rtl/rsl_port_cfg.sv
@@ -88,7 +88,7 @@
     if (!rst_n) begin
       drop_count <= '0;
     end else if (start && request_drop && request_write) begin
-      drop_count <= {31'b0, drop};
+      drop_count <= tbl_wdata[31:0];
     end else if (drop && !(&drop_count)) begin
       drop_count <= drop_count + 32'd1;
     end
