# ancd synthesis

# Map each module by itself, then flatten
# With the whole design in one mapping, ABC recovers area on every cone up to the
# depth of the deepest one, and the adders of the multipliers, lanes and dividers came
# out as ripple chains. Mapped module by module, each cone keeps its own module's
# depth. Flattening afterwards gives the flat instance names that the floorplan,
# the constraints and the tests use.
source $::env(SCRIPTS_DIR)/synth.tcl
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $::env(REPORTS_DIR)/synth_stat_flat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
