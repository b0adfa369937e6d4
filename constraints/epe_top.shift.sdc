# clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan_en is left free in this mode and timed like every other input, a quarter of the
# period from the mean clock arrival: its paths to every scan flop's enable and every
# clock gate's test enable are checked at the slow and fast corners, and so are both the
# shift paths (scan_en high) and the capture paths (scan_en low) at this period. a case
# analysis here would leave its buffer tree untimed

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

# every port, a quarter of the period
set budget [expr {0.25 * 40.0}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
