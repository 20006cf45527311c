# Units are ps and fF, as in the ASAP7 libraries.

# CLOCK
# The period is the level's: 909 ps for fde_slice, and 800 ps for its 1.25 GHz grade fde_slice_1g25,
# whose flow and sign-off configuration set CLOCK_PERIOD_PS.
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
  set clock_period $::env(CLOCK_PERIOD_PS)
} else {
  set clock_period 909
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the standard-cell derate. The pattern
# takes the 32-bit single-port memory of every level and the parity derivative's 34-bit one.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# TEST CONTROL
# Scan enable is low in functional operation: flops capture D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Front end
set_input_delay {*}$outside -max 330 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser[*]}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser[*]}]
set_input_delay {*}$outside -max 330 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Decoder
set_output_delay {*}$outside -max 360 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast m_status_*}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast m_status_*}]

# Scan ports keep the functional budgets so that no port is left open.
set_input_delay {*}$outside -max 330 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 360 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
