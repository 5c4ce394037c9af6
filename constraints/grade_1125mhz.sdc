# Pembina-CSB speed grade: 1.125 GHz (releases 1.0 and 1.1)
# The clk_core period is the one input that differs between the grades. Read this file first, then
# constraints/pembina_csb_func.sdc. Times in ps.
set core_period 889.0
