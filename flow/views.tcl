# Aniso hand-off views

source flow/common.tcl
set views $flow_build/views
file mkdir $views
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "abstract"}]
set ::clock_tree_built 1

# abstract, netlist and constraints
if {$view eq "abstract"} {
  load_stage $flow_build/7_eco_final.odb
  write_abstract_lef -bloat_occupied_layers $views/aniso.lef
  write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $views/aniso.v
  write_sdc -no_timestamp $views/aniso.sdc
  puts "views: wrote aniso.lef, aniso.v and aniso.sdc"
  exit
}

# Load one corner only. With two loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
set suffix [string toupper $view]
define_corners $view
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${suffix}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $flow_build/7_eco_final.odb

# extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/aniso_$view.spef
read_spef $views/aniso_$view.spef

# Read the constraints without the port driving cells. The model would
# otherwise count the clock port's driver into every arc, and the top
# would read hold from the block about 25 ps too optimistic.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name aniso_$view -cell_name aniso $views/aniso_$view.lib
puts "views: wrote aniso_$view.lib and aniso_$view.spef"
