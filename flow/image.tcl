# Aniso layout picture

set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set source_odb [expr {[info exists ::env(IMAGE_SOURCE)] ? $::env(IMAGE_SOURCE) : "$flow_build/3_place.odb"}]
read_db $source_odb

# Show cells, macros, pins and signal wires without the supply straps.
set picture [file normalize [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$flow_build/place.png"}]]
file delete $picture
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Scale\ bar true} \
  $picture
if {![file exists $picture]} {
  error "image: $picture was not written"
}
puts "saved $picture"
