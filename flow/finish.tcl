# Aniso fill, final database and GDS

source flow/common.tcl
set source_odb [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "$flow_build/5_route.odb"}]
set stem [expr {[info exists ::env(FINISH_STEM)] ? $::env(FINISH_STEM) : "$flow_build/6_final"}]
read_db $source_odb
set block [ord::get_db_block]

# Fill every row. Decap cells are left out because they can break spacing
# to wires that are already routed. A metal revision keeps the base's fill.
if {![info exists ::env(FINISH_FILL)] || $::env(FINISH_FILL)} {
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
}
check_placement -verbose

# report the filled share of the rows
set site_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr site_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
puts "finish: rows [format %.3f [expr {double($cell_area) / $site_area}]] filled"

# database and DEF
save_stage $stem.odb
write_def $stem.def
puts "saved $stem.def"

# Build the KLayout technology from the platform's template, with LEF paths
# that count from the DEF's folder. Streamed with paths that don't resolve,
# the GDS loses its vias with only a warning.
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $flow_build/klayout.lyt \
  --lef-files {*}$lef_files \
  --reference-dir $flow_build >@ stdout 2>@ stderr

# Stream the GDS. The register file has no layout, so its cell stays empty
# and is kept as a black box.
set gds_files [list \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_128x64}
exec klayout -zz \
  -rd design_name=[$block getName] \
  -rd in_def=$stem.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$stem.gds \
  -rd tech_file=$flow_build/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "saved $stem.gds"
