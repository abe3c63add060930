diff -ru a/tb/checks/mf_xcheck_tb.sv b/tb/checks/mf_xcheck_tb.sv
--- a/tb/checks/mf_xcheck_tb.sv
+++ b/tb/checks/mf_xcheck_tb.sv
@@ -187,6 +187,14 @@
     end
   endtask
 
+  // +netlist leaves the scan outputs out. In a stitched netlist they show
+  // the last flop of each chain, which no reset sets, and they carry no
+  // control in functional operation.
+  bit netlist_run;
+
+  initial
+    netlist_run = $test$plusargs("netlist");
+
   always @(posedge clk) begin
     cycle <= cycle + 1;
     if (core_judged) begin
@@ -195,7 +203,8 @@
       unknown("m_axis_tvalid", 512'(m_axis_tvalid), cycle);
       unknown("m_axis_tlast", 512'(m_axis_tlast), cycle);
       unknown("m_axis_tdest", 512'(m_axis_tdest), cycle);
-      unknown("scan_out", 512'(scan_out), cycle);
+      if (!netlist_run)
+        unknown("scan_out", 512'(scan_out), cycle);
       if (m_axis_tvalid === 1'b1)
         unknown("m_axis_tdata", 512'(m_axis_tdata), cycle);
 
@@ -210,7 +219,8 @@
         unknown({prefix, "sts_busy"}, 512'(engine_sts_busy[k]), cycle);
         unknown({prefix, "sts_steps"}, 512'(engine_sts_steps[k]), cycle);
         unknown({prefix, "sts_cycles"}, 512'(engine_sts_cycles[k]), cycle);
-        unknown({prefix, "scan_out"}, 512'(engine_scan_out[k]), cycle);
+        if (!netlist_run)
+          unknown({prefix, "scan_out"}, 512'(engine_scan_out[k]), cycle);
         if (engine_out_valid[k] === 1'b1)
           unknown({prefix, "out_data"}, 512'(engine_out_data[k]), cycle);
       end
