read_db $::env(SCAN_FLUSH_ODB)

# Every buffer stays in, because the chains run through the port and repair buffers.
write_verilog $::env(SCAN_FLUSH_NETLIST)
