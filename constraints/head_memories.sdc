# Head memories

# The memories have one timing view for every corner, so their delays get
# 10% each way in place of the usual 5%
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
