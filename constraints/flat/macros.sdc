# DERATES
# The top's own SDC has no register file macro, and flat timing sees the forty inside the slices. They get the slice
# constraints' 10% derate, because the macro has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
