# Mode constraints from the views

source scripts/accept_views_libs.tcl
set views $::env(ACCEPT_VIEWS)
set mode $::env(ACCEPT_MODE)

read_cell_libraries ss
read_verilog $views/aniso.v
link_design aniso
set file [open $views/aniso.$mode.sdc]
set sdc [read $file]
close $file
if {[regexp -line {^\s*source\s} $sdc]} {
  puts "sdc: FAIL aniso.$mode.sdc sources another file"
  exit 1
}
# Record the ports that each port delay names while the file is read.
set delayed {}
foreach command {set_input_delay set_output_delay} {
  rename $command accept_$command
  proc $command {args} [string map [list COMMAND $command] {
    foreach port [lindex $args end] {
      dict set ::delayed [get_full_name $port] 1
    }
    accept_COMMAND {*}$args
  }]
}
read_sdc $views/aniso.$mode.sdc
puts "sdc: read aniso.$mode.sdc"

# Check that every port but the clocks has a delay.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set bare {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [dict exists $delayed $name]} continue
  lappend bare $name
}
if {[llength $bare]} {
  puts "sdc: FAIL [llength $bare] ports have no delay: [lrange $bare 0 9]"
  exit 1
}
puts "sdc: every port has a delay ([dict size $delayed] ports)"

# Report ports without a delay, unclocked registers and unconstrained
# endpoints.
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
puts "sdc: clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"

# The spare flops' clock pins are tied low and take no clock. They are
# counted and left out of the list of unclocked register pins; any other
# pin on that list stays.
proc tied_spare_clock {name} {
  if {![regexp {^spare_c[^/]*/CLK$} $name]} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] -filter "direction == output"] {
    if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}
set kept {}
set spare_clocks 0
set section ""
foreach line [split [string trim $report] \n] {
  if {[regexp {^Warning: There (are|is) \d+ unclocked register/latch pins?\.$} $line]} {
    set section unclocked
    set listed {}
    continue
  }
  if {$section eq "unclocked" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {[tied_spare_clock $name]} {
      incr spare_clocks
    } else {
      lappend listed $line
    }
    continue
  }
  if {$section eq "unclocked"} {
    if {[llength $listed]} {
      lappend kept "Warning: There are [llength $listed] unclocked register/latch pins." {*}$listed
    }
    set section ""
  }
  lappend kept $line
}
if {$section eq "unclocked" && [llength $listed]} {
  lappend kept "Warning: There are [llength $listed] unclocked register/latch pins." {*}$listed
}
set report [join $kept \n]
puts "sdc: $spare_clocks spare flop clock pins tied low, left out of the unclocked list"
if {[string trim $report] ne ""} {
  foreach line [split [string trim $report] \n] {
    puts "sdc: $line"
  }
  puts "sdc: FAIL check_setup reports the lines above"
  exit 1
}
puts "sdc: check_setup clean, every port constrained in $mode"
