# The top's OCV derates, as its constraints set them. top_timing.tcl applies them after writing the view, to
# measure what each input's check arcs lose under them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
