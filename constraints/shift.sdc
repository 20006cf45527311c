# Test mode: scan shift and capture at the tester's 200 MHz clock.
# Units are ps and fF, as in the ASAP7 libraries.

# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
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
# Scan enable comes from the tester like the scan inputs and is timed, not held: high, flops load SI
# and every clock gate passes the clock; low, they capture D at the test clock. So the scan-enable
# tree meets setup and hold against every register and clock gate in each shift and capture cycle,
# and the mode has no exception.

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tester
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports are held by the tester and take the same budget.
set_input_delay {*}$outside -max 1000 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser[*] rst_n}]
set_output_delay {*}$outside -max 1000 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast m_status_*}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast m_status_*}]
