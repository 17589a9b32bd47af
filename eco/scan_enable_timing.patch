--- /dev/null
+++ b/scripts/check_scan_enable.tcl
@@ -0,0 +1,113 @@
+# ancd release 1.6: scan_en through the memory enable gates, at one corner
+#
+# Sign-off holds scan_en constant in both of its modes (0 in func, 1 in shift), so no
+# sign-off mode times a change of scan_en. Since the ECO, scan_en reaches every memory
+# enable pin in use through its gate (MEN = enable and not scan_en). This check times the
+# flow's own mode (scan_en and test_mode free, ancd.sdc's budget of 0 ns from the mean
+# register clock arrival, the func period) from the scan_en port to each memory enable
+# pin in use, with the routed parasitics of one corner: setup and hold at that corner.
+# It fails if an enable in use has no path from scan_en, or if a slack is negative.
+#
+# ANCD_ROUTED_ODB  the final database (default build/eco/flow/6_final.odb)
+# ANCD_CORNER      slow or fast; the parasitics are the database's 6_final.CORNER.spef
+# ANCD_SCAN_EN_MAX a later scan_en budget in ns than the constraints' (the self-test)
+
+set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
+set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
+set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
+set database [expr {[info exists ::env(ANCD_ROUTED_ODB)] ? $::env(ANCD_ROUTED_ODB) : "build/eco/flow/6_final.odb"}]
+set corner [expr {[info exists ::env(ANCD_CORNER)] ? $::env(ANCD_CORNER) : "slow"}]
+set views {slow {stdcell_slow_1p08V_125C slow_1p08V_125C} fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
+if {![dict exists $views $corner]} {
+    puts "FAIL input: unknown corner $corner"
+    exit 1
+}
+set parasitics [file join [file dirname $database] 6_final.$corner.spef]
+foreach file [list $database $parasitics] {
+    if {![file exists $file]} {
+        puts "FAIL input: $file is missing"
+        exit 1
+    }
+}
+
+# One corner a session, in the flow's mode
+lassign [dict get $views $corner] cell_view memory_view
+read_liberty $platform_dir/lib/sg13g2_$cell_view.lib
+foreach sram $srams {
+    read_liberty $sram_dir/lib/${sram}_$memory_view.lib
+}
+read_db $database
+set ::ANCD_MODE flow
+set ::clock_tree_built 1
+read_sdc flow/ancd.sdc
+set_propagated_clock [all_clocks]
+read_spef $parasitics
+puts "Read $database and $parasitics, mode flow (scan_en and test_mode free)"
+if {[info exists ::env(ANCD_SCAN_EN_MAX)]} {
+    set_input_delay {*}[at_mean_arrival clk] -max $::env(ANCD_SCAN_EN_MAX) [get_ports scan_en]
+    puts "scan_en's late budget set to $::env(ANCD_SCAN_EN_MAX) ns after the mean clock arrival"
+}
+
+set failures 0
+set checked 0
+set worst {max {} min {}}
+set scan_en [get_ports scan_en]
+foreach pin [lsort [lmap object [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_MEN"] {get_full_name $object}]] {
+    # Ports not in use have their enable tied low
+    set net [get_nets -quiet -of_objects [get_pins $pin]]
+    if {$net eq ""} {
+        puts "FAIL $pin: on no net"
+        incr failures
+        continue
+    }
+    set drivers [lmap object [get_pins -quiet -of_objects $net -filter "direction == output"] {get_full_name $object}]
+    if {[llength $drivers] == 1 && [string match "*/L_LO" [lindex $drivers 0]]} {
+        continue
+    }
+    incr checked
+    # A search frees the path ends of the one before, so read each slack at once
+    set line [format "%-48s" $pin]
+    set passed 1
+    foreach delay {max min} {
+        set paths [sta::find_timing_paths -path_delay $delay -from $scan_en -to [get_pins $pin]]
+        if {[llength $paths] == 0} {
+            append line " no $delay path from scan_en"
+            set passed 0
+            continue
+        }
+        set slack [get_property [lindex $paths 0] slack]
+        if {$slack eq "" || $slack eq "INF"} {
+            append line " $delay path from scan_en unconstrained"
+            set passed 0
+            continue
+        }
+        append line [format " %s %7.3f ns" [dict get {max setup min hold} $delay] $slack]
+        if {$slack < 0} {
+            set passed 0
+        }
+        if {[dict get $worst $delay] eq "" || $slack < [dict get $worst $delay]} {
+            dict set worst $delay $slack
+        }
+    }
+    if {$passed} {
+        puts "PASS $line"
+    } else {
+        puts "FAIL $line"
+        incr failures
+    }
+}
+if {$checked == 0} {
+    puts "FAIL enables: no memory enable pin in use found"
+    incr failures
+}
+set summary "$checked memory enables in use at the $corner corner"
+foreach {delay name} {max setup min hold} {
+    if {[dict get $worst $delay] ne ""} {
+        append summary [format ", worst %s %.3f ns" $name [dict get $worst $delay]]
+    }
+}
+if {$failures > 0} {
+    puts "check_scan_enable: FAIL, $failures of $summary"
+    exit 1
+}
+puts "check_scan_enable: PASS, $summary"
