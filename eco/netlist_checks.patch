--- /dev/null
+++ b/tests/cases/ungated_memory.tcl
@@ -0,0 +1,84 @@
+# ECO database with TAP2's port-B enable ungated
+
+foreach name {ANCD_ECO_ODB ANCD_BAD_ODB} {
+    if {![info exists ::env($name)]} {
+        puts "ungated_memory: set $name"
+        exit 1
+    }
+}
+read_db $::env(ANCD_ECO_ODB)
+set block [ord::get_db_block]
+set memory [$block findInst {identifier.lanes\[2\].lane.memory.macro}]
+if {$memory eq "NULL"} {
+    puts "ungated_memory: no instance identifier.lanes\[2\].lane.memory.macro in $::env(ANCD_ECO_ODB)"
+    exit 1
+}
+set pin "identifier.lanes\[2\].lane.memory.macro/B_MEN"
+
+# Collect scan_en and the nets that buffers and inverters drive from it
+set scan_nets [dict create]
+set pending [list [[$block findBTerm scan_en] getNet]]
+while {[llength $pending] > 0} {
+    set pending [lassign $pending net]
+    if {[dict exists $scan_nets $net]} {
+        continue
+    }
+    dict set scan_nets $net 1
+    foreach iterm [$net getITerms] {
+        set inst [$iterm getInst]
+        if {[$iterm getIoType] ne "INPUT" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
+            continue
+        }
+        foreach output [$inst getITerms] {
+            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
+                lappend pending [$output getNet]
+            }
+        }
+    }
+}
+
+# Find the gate in front of B_MEN, through any buffers, and its input that is not on scan_en
+set enable [$memory findITerm B_MEN]
+set gated [$enable getNet]
+set net $gated
+while 1 {
+    set gate ""
+    foreach iterm [$net getITerms] {
+        if {[$iterm getIoType] eq "OUTPUT"} {
+            set gate [$iterm getInst]
+        }
+    }
+    if {$gate eq ""} {
+        puts "ungated_memory: no driver on [$net getName], in front of $pin"
+        exit 1
+    }
+    if {![regexp {^sg13g2_(buf|dlygate)} [[$gate getMaster] getName]] || [[$gate findITerm A] getNet] eq "NULL"} {
+        break
+    }
+    set net [[$gate findITerm A] getNet]
+}
+set scan_inputs 0
+set ungated {}
+foreach iterm [$gate getITerms] {
+    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
+        continue
+    }
+    if {[dict exists $scan_nets [$iterm getNet]]} {
+        incr scan_inputs
+    } else {
+        lappend ungated [$iterm getNet]
+    }
+}
+if {$scan_inputs != 1 || [llength $ungated] != 1} {
+    puts "ungated_memory: no enable gate in front of $pin: its net [$gated getName] comes from [$gate getName] ([[$gate getMaster] getName]), which does not gate one enable with scan_en"
+    exit 1
+}
+
+# Connect B_MEN straight to the ungated enable
+set ungated [lindex $ungated 0]
+$enable disconnect
+$enable connect $ungated
+puts "ungated_memory: $pin moved from [$gate getName] ([[$gate getMaster] getName]) to its input net [$ungated getName]"
+
+write_db $::env(ANCD_BAD_ODB)
+puts "ungated_memory: wrote $::env(ANCD_BAD_ODB)"
--- a/tests/netlist/break.tcl
+++ b/tests/netlist/break.tcl
@@ -48,5 +48,19 @@
 [$east findITerm D] disconnect
 puts "break: [$east getName] has no data input"
 
+# Feed TAP2's port-B MEN from its write enable, the ungated enable net
+set memory [$block findInst {identifier.lanes\[2\].lane.memory.macro}]
+set enable [$memory findITerm B_MEN]
+set ungated [[$memory findITerm B_WEN] getNet]
+$enable disconnect
+$enable connect $ungated
+puts "break: [$memory getName]/B_MEN now on [$ungated getName], the net of B_WEN"
+
+# Put bus_if.own_tag[0] back on scan_en, the scan enable of the first swapped register
+set strap [$block findInst {bus_if.own_tag\[0\]$_DFF_P_}]
+[$strap findITerm SCE] disconnect
+[$strap findITerm SCE] connect [[$first findITerm SCE] getNet]
+puts "break: [$strap getName] now shifts with scan_en"
+
 write_db $::env(NETSIM_BROKEN)
 puts "break: wrote $::env(NETSIM_BROKEN)"
--- a/tests/netlist/run.sh
+++ b/tests/netlist/run.sh
@@ -2,10 +2,8 @@
 # Netlist simulations of ancd
 set -euo pipefail
 
-cd "$(dirname "$0")/../.."
-
 usage() {
-    echo "usage: tests/netlist/run.sh [--self-test] DATABASE [PLACEMENT_LOG]" >&2
+    echo "usage: $0 [--self-test] DATABASE CHAIN_LENGTHS" >&2
     exit 2
 }
 
@@ -14,12 +12,17 @@
     self_test=1
     shift
 fi
-[ $# -ge 1 ] && [ $# -le 2 ] || usage
+[ $# = 2 ] || usage
 database=$1
-placement_log=${2:-}
+chain_lengths=$2
 
-here=tests/netlist
-top_build=build/netsim
+# Run from the repository root, with the benches beside this script
+if [ ! -f Makefile ] || [ ! -d eco ]; then
+    echo "netsim: run $0 from the repository root" >&2
+    exit 2
+fi
+here=$(dirname "$0")
+top_build=${NETSIM_BUILD:-build/eco/netsim}
 timeout_seconds=${NETSIM_TIMEOUT:-600}
 platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
 sram_dir=${PDK_ROOT:-/missing-pdk-root}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
@@ -32,16 +35,6 @@
 )
 checks=(chains scan latency reset)
 
-# Take the placement log beside the database unless one is given
-if [ -z "$placement_log" ]; then
-    for candidate in "$(dirname "$database")/3_place.log" "$(dirname "$database")/place.log"; do
-        if [ -f "$candidate" ]; then
-            placement_log=$candidate
-            break
-        fi
-    done
-fi
-
 # Record the verdict of one check
 verdict() {
     echo "$2 $3" > "$build/$1.verdict"
@@ -92,23 +85,23 @@
             missing=1
         fi
     done
-    for file in "$database" "$placement_log" "$platform/verilog/sg13g2_stdcell.v" "${srams[@]}"; do
+    for file in "$database" "$chain_lengths" "$platform/verilog/sg13g2_stdcell.v" "${srams[@]}"; do
         if [ ! -f "$file" ]; then
-            echo "netsim: missing file ${file:-(placement log beside the database)}"
+            echo "netsim: missing file $file"
             missing=1
         fi
     done
     [ $missing = 0 ] || return 0
 
-    # Read the chain lengths that the placement stitched
+    # Read the chain lengths
     local lengths
-    lengths=$(grep -E '^Scan chain [0-9]+: [0-9]+ registers$' "$placement_log" | tail -n 8 |
+    lengths=$(grep -E '^Scan chain [0-9]+: [0-9]+ registers$' "$chain_lengths" | tail -n 8 |
         awk '{ sub(":", "", $3); if ($3 != NR - 1) exit 1; print $4 }' | xargs) || true
     if [ "$(echo "$lengths" | wc -w)" != 8 ]; then
-        echo "netsim: no lengths of chains 0 to 7 in $placement_log"
+        echo "netsim: no lengths of chains 0 to 7 in $chain_lengths"
         return 0
     fi
-    echo "netsim: chain lengths from $placement_log: $lengths"
+    echo "netsim: chain lengths from $chain_lengths: $lengths"
 
     # Write the netlist and trace the chains
     echo "netsim: writing the netlist of $database"
@@ -197,7 +190,10 @@
 # Every check must fail, and for the fault that it is meant to find
 expected=(
     "chains:^chains: chain [0-7] (has|ends|reaches|forks)"
+    "chains:^chains: bus_if\.own_tag\[0\]\S* (is on chain|has its scan enable on)"
     "scan:^scan: chain [0-7] failed"
+    "scan:^scan: MEN of identifier\.lanes\[2\]\.lane\.memory\.macro/B_MEN high in [1-9]"
+    "scan:^scan: bus_if\.own_tag\[0\] differs from inst_tag\[0\]"
     "scan:^scan: bus chain to smp_out\[10\] failed"
     "latency:^latency: smp_out\[10\] wrong"
     "latency:^latency: res_out\[20\] wrong"
--- a/tests/netlist/scan_tb.sv
+++ b/tests/netlist/scan_tb.sv
@@ -9,6 +9,7 @@
     localparam int BUS_STAGES = 3;
     localparam int TAIL = 64;
     localparam int MAX_CYCLES = 8192;
+    localparam int ENABLES = 12;
 
     logic        clk = 1'b0;
     logic        rst_n = 1'b1;
@@ -48,6 +49,42 @@
     int reported;
     int seed;
     int given;
+    logic [1:0] strap [MAX_CYCLES];
+    int tag_errors [2];
+    int enable_high [ENABLES];
+    int enable_unknown [ENABLES];
+    wire [ENABLES-1:0] enable;
+    wire [1:0] own_tag;
+    string enable_name [ENABLES] = '{
+        "identifier.lanes[0].lane.memory.macro/A_MEN",
+        "identifier.lanes[0].lane.memory.macro/B_MEN",
+        "identifier.lanes[1].lane.memory.macro/A_MEN",
+        "identifier.lanes[1].lane.memory.macro/B_MEN",
+        "identifier.lanes[2].lane.memory.macro/A_MEN",
+        "identifier.lanes[2].lane.memory.macro/B_MEN",
+        "identifier.lanes[3].lane.memory.macro/A_MEN",
+        "identifier.lanes[3].lane.memory.macro/B_MEN",
+        "identifier.hist_spk.macro/A_MEN",
+        "identifier.hist_ff.macro/A_MEN",
+        "band_stats.spec_memory.macro/A_MEN",
+        "scheduler.coef_memory.macro/A_MEN"
+    };
+
+    // Reach the memory enables and the strap registers by their netlist names
+    assign enable[0] = dut.\identifier.lanes[0].lane.memory.macro .A_MEN;
+    assign enable[1] = dut.\identifier.lanes[0].lane.memory.macro .B_MEN;
+    assign enable[2] = dut.\identifier.lanes[1].lane.memory.macro .A_MEN;
+    assign enable[3] = dut.\identifier.lanes[1].lane.memory.macro .B_MEN;
+    assign enable[4] = dut.\identifier.lanes[2].lane.memory.macro .A_MEN;
+    assign enable[5] = dut.\identifier.lanes[2].lane.memory.macro .B_MEN;
+    assign enable[6] = dut.\identifier.lanes[3].lane.memory.macro .A_MEN;
+    assign enable[7] = dut.\identifier.lanes[3].lane.memory.macro .B_MEN;
+    assign enable[8] = dut.\identifier.hist_spk.macro .A_MEN;
+    assign enable[9] = dut.\identifier.hist_ff.macro .A_MEN;
+    assign enable[10] = dut.\band_stats.spec_memory.macro .A_MEN;
+    assign enable[11] = dut.\scheduler.coef_memory.macro .A_MEN;
+    assign own_tag[0] = dut.\bus_if.own_tag[0]$_DFF_P_ .Q;
+    assign own_tag[1] = dut.\bus_if.own_tag[1]$_DFF_P_ .Q;
 
     function automatic string bus_name(input int bit_index);
         if (bit_index < 78)
@@ -86,6 +123,15 @@
         end
         for (int b = 0; b < BUS_BITS; b++)
             bus_errors[b] = 0;
+        for (int e = 0; e < ENABLES; e++) begin
+            enable_high[e] = 0;
+            enable_unknown[e] = 0;
+        end
+        tag_errors = '{0, 0};
+
+        // Change the strap halfway, so that each own_tag bit must follow it both ways
+        for (int m = 0; m < cycles; m++)
+            strap[m] = m < cycles / 2 ? 2'd1 : 2'd2;
 
         // Shift at 25 MHz, checking the outputs of each edge before the next input
         $display("scan: shifting %0d cycles in mode shift", cycles);
@@ -101,10 +147,25 @@
                 for (int b = 0; b < BUS_BITS; b++)
                     if (bus_out[b] !== bus[m - BUS_STAGES][b])
                         bus_errors[b]++;
+            if (m >= 1)
+                for (int t = 0; t < 2; t++)
+                    if (own_tag[t] !== strap[m - 1][t])
+                        tag_errors[t]++;
 
             scan_in = pattern[m];
             {res_in, smp_in} = bus[m];
-            #10 clk = 1'b1;
+            inst_tag = strap[m];
+            #10;
+
+            // Sample the enables that the memories take at this edge
+            for (int e = 0; e < ENABLES; e++) begin
+                if (enable[e] === 1'b1)
+                    enable_high[e]++;
+                else if (enable[e] !== 1'b0)
+                    enable_unknown[e]++;
+            end
+
+            clk = 1'b1;
             #20 clk = 1'b0;
             #10;
             if (m % 256 == 255)
@@ -144,6 +205,33 @@
             $display("scan: %0d of %0d bus chains failed", reported, BUS_BITS);
         failures += reported;
 
+        // Report the memory enables
+        reported = 0;
+        for (int e = 0; e < ENABLES; e++) begin
+            if (enable_high[e] + enable_unknown[e] != 0) begin
+                $display("scan: MEN of %s high in %0d of %0d shift cycles, unknown in %0d",
+                         enable_name[e], enable_high[e], cycles, enable_unknown[e]);
+                reported++;
+            end
+        end
+        if (reported == 0)
+            $display("scan: MEN of all %0d memory ports low in each of the %0d shift cycles", ENABLES, cycles);
+        else
+            $display("scan: MEN of %0d of %0d memory ports not held low in shift", reported, ENABLES);
+        failures += reported;
+
+        // Report the strap registers
+        for (int t = 0; t < 2; t++) begin
+            if (tag_errors[t] != 0) begin
+                $display("scan: bus_if.own_tag[%0d] differs from inst_tag[%0d] in %0d of %0d shift cycles",
+                         t, t, tag_errors[t], cycles - 1);
+                failures++;
+            end
+        end
+        if (tag_errors[0] + tag_errors[1] == 0)
+            $display("scan: bus_if.own_tag followed inst_tag in each of the %0d shift cycles after the first, through a change from 1 to 2",
+                     cycles - 1);
+
         $display("scan: %s", failures == 0 ? "PASS" : "FAIL");
         $finish;
     end
--- a/tests/netlist/write_netlist.tcl
+++ b/tests/netlist/write_netlist.tcl
@@ -5,6 +5,7 @@
 set expected $::env(NETSIM_CHAIN_LENGTHS)
 set chains 8
 set bus_stages 348
+set strap_registers {bus_if.own_tag[0]$_DFF_P_ bus_if.own_tag[1]$_DFF_P_}
 
 read_db $database
 set block [ord::get_db_block]
@@ -92,7 +93,7 @@
         set fault "ends at \"[join $ports]\" after $length registers"
     }
     if {$fault eq "" && $length != $want} {
-        set fault "has $length registers, the placement stitched $want"
+        set fault "has $length registers, the chain lengths give $want"
     }
     if {$fault eq ""} {
         puts "chains: chain $chain has $length registers from scan_in\[$chain\] to scan_out\[$chain\]"
@@ -102,15 +103,36 @@
     }
 }
 
-# Every register except the bus stages and the first synchronizer stage is on a chain
+# Find the register or tie cell behind a net, through buffers
+proc driving_cell {net} {
+    foreach iterm [$net getITerms] {
+        if {[$iterm getIoType] ne "OUTPUT"} {
+            continue
+        }
+        set inst [$iterm getInst]
+        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
+            set input [[$inst findITerm A] getNet]
+            return [expr {$input eq "NULL" ? "" : [driving_cell $input]}]
+        }
+        return $inst
+    }
+    return ""
+}
+
+# Every register is on a chain except the bus stages, the first synchronizer stage
+# and the two strap registers of bus_if.own_tag
 set scan_registers 0
 set other_registers 0
 set missing {}
+set straps {}
 foreach inst [$block getInsts] {
     set master [[$inst getMaster] getName]
+    set name [string map {\\ {}} [$inst getName]]
     if {[string match sg13g2_sdf* $master]} {
         incr scan_registers
-        if {![dict exists $on_chain [$inst getName]]} {
+        if {$name in $strap_registers} {
+            lappend straps $inst
+        } elseif {![dict exists $on_chain [$inst getName]]} {
             lappend missing [$inst getName]
         }
     } elseif {[string match sg13g2_df* $master]} {
@@ -123,7 +145,38 @@
     incr failures
 }
 if {$other_registers != $bus_stages + 1} {
-    puts "chains: expected [expr {$bus_stages + 1}] registers off the chains (bus stages and synchronizer)"
+    puts "chains: expected [expr {$bus_stages + 1}] plain registers (bus stages and synchronizer)"
+    incr failures
+}
+
+# Check that the strap registers hold inst_tag through a shift
+set off_chains $other_registers
+if {[llength $straps] != [llength $strap_registers]} {
+    puts "chains: found [llength $straps] of the [llength $strap_registers] scan registers of bus_if.own_tag"
+    incr failures
+}
+foreach inst $straps {
+    set name [string map {\\ {}} [$inst getName]]
+    if {[dict exists $on_chain [$inst getName]]} {
+        puts "chains: $name is on chain [dict get $on_chain [$inst getName]]"
+        incr failures
+        continue
+    }
+    set enable [[$inst findITerm SCE] getNet]
+    set tie [expr {$enable eq "NULL" ? "" : [driving_cell $enable]}]
+    if {$tie eq "" || ![string match sg13g2_tielo* [[$tie getMaster] getName]]} {
+        puts "chains: $name has its scan enable on [expr {$enable eq "NULL" ? "no net" : [$enable getName]}], not tied low"
+        incr failures
+        continue
+    }
+    puts "chains: $name is off the chains with its scan enable tied low"
+    incr off_chains
+}
+set want [expr {$bus_stages + 1 + [llength $strap_registers]}]
+if {$off_chains == $want} {
+    puts "chains: $off_chains registers off the chains (bus stages, first synchronizer stage, bus_if.own_tag)"
+} else {
+    puts "chains: $off_chains registers off the chains, expected $want (bus stages, first synchronizer stage, bus_if.own_tag)"
     incr failures
 }
 
