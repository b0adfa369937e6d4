# mode func of the 160 MHz grade (6.250 ns, a sixteenth of the 2.56 GS/s DAC rate). It is
# the release 1.0 constraints of this mode with the period changed. The top's
# port budgets stay in nanoseconds: they are the sequencer's and the DAC interface's
# timing, which does not scale with this clock
# clock
create_clock -name clk -period 6.250 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan_en is held low in this mode, so the scan multiplexers of the flops and the test
# enables of the clock gates are out of every timed path
set_case_analysis 0 [get_ports scan_en]

# on-chip variation, then aging and the end-of-life limits
set timing_derate_late 1.05
set_timing_derate -early 0.95
set_timing_derate -late $timing_derate_late
source [file join [file dirname [info script]] eol_derate.tcl]

# drivers and loads at the pins, without drivers for the timing views (no_driving_cell),
# where a driving cell on the clock port would enter every arc
if {![info exists ::no_driving_cell] || !$::no_driving_cell} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# marker stream and reset, north
set markers [get_ports {rst_n mk_data[*] mk_tag[*]}]
set_input_delay {*}$outside -max 2.9 $markers
set_input_delay {*}$outside -min 0.0 $markers

# sample bus, north to south
set_input_delay {*}$outside -max 3.2 [get_ports {sbus_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {sbus_in[*]}]
set_output_delay {*}$outside -max 3.6 [get_ports {sbus_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {sbus_out[*]}]

# shaped samples, south
set shaped [get_ports {sh_data[*] sh_run[*] sh_err[*]}]
set_output_delay {*}$outside -max 3.6 $shaped
set_output_delay {*}$outside -min 0.0 $shaped

# scan ports, a quarter of the period
set scan_budget [expr {0.25 * 6.250}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
