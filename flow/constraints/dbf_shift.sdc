# ---------------------------------------------------------------------------
# dbf_shift.sdc : scan shift mode constraints, clk at 200 MHz
# ---------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the ASAP7 Liberty files.

# ===========================================================================
# Clock clk
# ===========================================================================

create_clock -name clk -period 5000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays and their setup and
# hold checks take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x128]

# ===========================================================================
# Mode
# ===========================================================================

# Every scan flip-flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ===========================================================================
# Drivers and loads
# ===========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers, so they follow
# the tree once it is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ===========================================================================
# Scan chains, north edge
# ===========================================================================

# The test controller sits across the die, as the register hub does. A fifth
# of the shift period on each side leaves 3 ns for the first and last links.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$outside -max 1000 $scan_inputs
set_input_delay  {*}$outside -min    0 $scan_inputs
set_output_delay {*}$outside -max 1000 $scan_outputs
set_output_delay {*}$outside -min    0 $scan_outputs

# ===========================================================================
# Sample and parameter streams, west and east edges
# ===========================================================================

# The functional ports keep their external delays in ps, since those come
# from the neighbours' registers and wires, not from the period.
set stream_inputs  [get_ports {pix_in_valid pix_in_data* par_in_valid par_in_data* pix_out_ready}]
set stream_outputs [get_ports {pix_in_ready par_in_ready pix_out_valid pix_out_data*}]

set_input_delay  {*}$outside -max 380 $stream_inputs
set_input_delay  {*}$outside -min   0 $stream_inputs
set_output_delay {*}$outside -max 380 $stream_outputs
set_output_delay {*}$outside -min   0 $stream_outputs

# ===========================================================================
# Register port, north edge
# ===========================================================================

set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$outside -max 520 $register_inputs
set_input_delay  {*}$outside -min   0 $register_inputs
set_output_delay {*}$outside -max 520 $register_outputs
set_output_delay {*}$outside -min   0 $register_outputs

# ===========================================================================
# Reset
# ===========================================================================

# rst_n is asynchronous and enters through a two-stage synchronizer. It keeps
# the functional bound of one 952 ps period, and has no hold check because
# it has no clock.
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
