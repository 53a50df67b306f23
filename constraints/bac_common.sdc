# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only, so their delays carry twice the derate
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# clock crossings
# clk and hclk are asynchronous. Every path between them ends on a synchroniser or on data that is held
# until a synchronised handshake reads it, so only its length is bounded, to one core period of the mode.
# In shift the ports carry 4 ns of input delay, which a bound of the functional period would not hold.
set crossing_bound [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $crossing_bound

# hold is not checked on the same paths, because a synchroniser takes any arrival and held data
# stays stable for at least two receiving cycles before it is read
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
