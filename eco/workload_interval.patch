--- a/tb/melitaea_msc_tb.sv
+++ b/tb/melitaea_msc_tb.sv
@@ -527,7 +527,7 @@
         fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
       $display("FIGURE latency_cycles %0d", latency_max);
     end
-    if (test_name == "workload") begin
+    if (test_name == "workload" || test_name == "eco_workload") begin
       if (latency_count < 2)
         fail("fewer than two complete crossings, interval not measured");
       else
