A deliberate test bug for the fault runs of sign-off: a read of SOURCE
returns the local and remote masks in each other's field.

--- a/build/eco1/src/rtl/tsync_regs.sv
+++ b/build/eco1/src/rtl/tsync_regs.sv
@@ -198,7 +198,7 @@
         read_value = {31'd0, enable};
       end
       ADDRESS_SOURCE: begin
-        read_value = {2'd0, remote_mask, 2'd0, local_mask, 2'd0, remote_source, 2'd0, local_source};
+        read_value = {2'd0, local_mask, 2'd0, remote_mask, 2'd0, remote_source, 2'd0, local_source};
       end
       ADDRESS_ACQUIRE: begin
         rules_ok   = acquire_allowed;
