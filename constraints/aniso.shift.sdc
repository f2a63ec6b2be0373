# Aniso scan shift mode

set_units -time ps -capacitance fF

# core clock at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register ring clock at the same rate
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers, 40% of
# the shift period on every port. scan_en is a timed input like the others:
# the tester drops it after the last shift edge, and its paths to the SE pin
# of every scan flop and of every clock gate get setup and hold checks here.
# No constant holds it, so the clock gates pass their clocks to the timer
# whatever their enables carry.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# core ports, with chains 0 to 15 on clk
set core_inputs {rst_n req_* res_ready prb_credit ret_* l1_in_* scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
set core_outputs {req_ready res_* prb_* l1_out_*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
set_input_delay {*}$core -max 4000 [get_ports -filter "direction == input" $core_inputs]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $core_inputs]
set_output_delay {*}$core -max 4000 [get_ports -filter "direction == output" $core_outputs]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $core_outputs]

# ring ports, with chain 16 on ring_clk
set_input_delay {*}$ring -max 4000 [get_ports {ring_rst_n ring_in_* scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_in_* scan_in[16]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_* scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_* scan_out[16]}]

# scan_en reaches the flops of both clocks, chains 0 to 15 on clk and chain
# 16 on ring_clk, and the tester drops it within the budget of each. Against
# clk alone its paths to chain 16 would be crossings, with no hold check.
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]

# The core reset pin is asynchronous to clk and is sampled by a two-stage
# reset synchronizer. Bound it to its synchronizer by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]

# The reset pin has no hold relation to the clock that samples it.
set_false_path -hold -from [get_ports rst_n]

# The clocks stay asynchronous in shift, since no chain mixes them. Bound the
# configuration crossing to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The error flags and the reload toggle cross to the ring through two-flop
# synchronizers. Bound them to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
