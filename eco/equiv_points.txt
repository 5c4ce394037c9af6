# Release 1.1 registers that may differ from release 1.0

# Counters, write-to-subtract
changed u_status.desc_errors
changed u_status.ing_errors
changed u_status.ing_symbols

# Write readys, also gated by rst_core_n
changed u_regs.axil_awready
changed u_regs.axil_wready

# Counter write registers
new u_regs.counter_write_value
new u_regs.counter_write_request
