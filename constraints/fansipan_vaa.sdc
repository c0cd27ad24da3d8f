# Fansipan-VAA constraints for the func and shift modes (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $mode"
}

# Clocks
# Scan shift runs both clocks at 100 MHz.
if {$mode eq "func"} {
    set core_period 1000
    set cfg_period 4000
} else {
    set core_period 10000
    set cfg_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Functional mode holds scan and test mode off. Shift mode holds both on, so
# every clock gate is open and the resets follow their pins.
set test_value [expr {$mode eq "func" ? 0 : 1}]
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Channel input and grid output streams
set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set_input_delay {*}$core_outside -max 380 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 420 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan ports
# The tester gets 30% of the core_clk period on each side of the chains.
set scan_budget [expr {0.3 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Register-port crossing
# The crossing is a level handshake: only the request and the acknowledge
# pass, each through a two-flop synchronizer. Their paths are bounded to one
# core_clk period, with no hold check, so the level reaches its first stage
# within a cycle wherever the flops are placed.
set register_port register_port
set crossing_bound $core_period
set request_level [get_cells $register_port/request_level*]
set request_first_stage [get_pins $register_port/request_synchronizer/first_stage*/D]
set_max_delay -ignore_clock_latency $crossing_bound -from $request_level -to $request_first_stage
set_false_path -hold -from $request_level -to $request_first_stage
set core_acknowledge [get_cells $register_port/core_acknowledge*]
set acknowledge_first_stage [get_pins $register_port/acknowledge_synchronizer/first_stage*/D]
set_max_delay -ignore_clock_latency $crossing_bound -from $core_acknowledge -to $acknowledge_first_stage
set_false_path -hold -from $core_acknowledge -to $acknowledge_first_stage

# The held request (direction, address, write data) is loaded with the
# request level and stays stable until the acknowledge returns, and the core
# copies it two synchronizer stages after the level. The same bound keeps it
# ahead of the level, and hold is not checked because the data cannot change
# near the capturing edge.
set held_request [get_cells [list $register_port/held_write* $register_port/held_address* $register_port/held_data*]]
set_max_delay -ignore_clock_latency $crossing_bound -from $held_request -to [get_clocks core_clk]
set_false_path -hold -from $held_request -to [get_clocks core_clk]

# The read data hold register is set a core cycle before the acknowledge
# rises and held until the core performs the next access, and the cfg_clk
# side loads it two synchronizer stages after the acknowledge. It has no
# reset, so a cfg reset, whose core copy acts before the cfg_clk side's own,
# leaves it unchanged too. It is bounded and freed of hold for the same
# reason.
set read_hold [get_cells $register_port/read_hold*]
set_max_delay -ignore_clock_latency $crossing_bound -from $read_hold -to [get_clocks cfg_clk]
set_false_path -hold -from $read_hold -to [get_clocks cfg_clk]

# Resets
# core_rst_n and cfg_rst_n are asynchronous pins, each sampled only by the
# first stage of its reset synchronizers (and, in test mode, passed straight
# to the logic). They get no input delay, a bound of one core_clk period from
# the pin and no hold check, since the synchronizer settles their timing.
set reset_pins [get_ports {core_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_pins
set_false_path -hold -from $reset_pins
