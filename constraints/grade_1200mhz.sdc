# Pembina-CSB speed grade: 1.2 GHz (release 2.0)
# The clk_core period is the one input that differs between the grades. Read this file first, then
# constraints/pembina_csb_func.sdc. Times in ps.
set core_period 833.0
