--- a/scripts/run_own_checks.sh
+++ b/scripts/run_own_checks.sh
@@ -12,7 +12,7 @@
     [four_state]="python3 scripts/run_four_state.py"
     [accumulate_loop]="make -C flow accumulate_loop DATABASE=6_final.odb"
     [floorplan]="$openroad_python scripts/check_floorplan.py --placed build/flow/6_final.odb --chains 8"
-    [timing_model]="python3 scripts/check_timing_model.py"
+    [timing_model]="python3 scripts/check_timing_model.py --early-and-shift"
 )
 order=(scan_shift four_state accumulate_loop floorplan timing_model)
 
