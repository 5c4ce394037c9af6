Clock report of the release run
===============================

Written by ``scripts/clock_report.py`` in the release run (``make signoff`` on commit
f524bc5, ``build/checks/clock_report.rst``) and copied here unchanged below this
paragraph. The hand-off view ``pembina_csb_clock.rst`` gives the same figures, read from
the hand-off SPEF, which is a copy of the same parasitics.

This report was made from ``build/layout/final.def`` (189800 instances) with the functional constraints and the SS and FF Liberty. Parasitics were read from build/signoff/pembina_csb/parasitics/SS.spef at SS and read from build/signoff/pembina_csb/parasitics/FF.spef at FF.

Every arrival is the mean of the early and late arrival of the rising edge at the pin, counted from the clk_core port, so the 5% derates cancel. The memories have a typical view only, so every figure that includes them is an estimate.

SS corner
---------

===================================  ====  ========  =========  ========  =========
Sink class                           Pins  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
===================================  ====  ========  =========  ========  =========
Registers on clk_core                8784  279.7     297.3      312.2     32.6     
Data bank clock pins (clk)           12    250.8     263.0      276.8     26.0     
Index macro clock pins (rclk, wclk)  20    247.8     256.5      277.9     30.2     
Registers on clk_reg                 53    285.8     286.2      286.6     0.9      
All clk_core sinks                   8816  247.8     297.1      312.2     64.5     
===================================  ====  ========  =========  ========  =========

Offsets of the memory clock pins ahead of the mean register arrival (297.3 ps). A positive offset means the pin is clocked earlier.

===================================  =================  ====================
Sink class                           Least offset (ps)  Greatest offset (ps)
===================================  =================  ====================
Data bank clock pins (clk)           20.4               46.4                
Index macro clock pins (rclk, wclk)  19.3               49.5                
===================================  =================  ====================

===================================  ========================================  ============  =============================================  ============
Sink class                           Earliest pin                              Arrival (ps)  Latest pin                                     Arrival (ps)
===================================  ========================================  ============  =============================================  ============
Registers on clk_core                u_compress.hold_data[379]$_DFFE_PP_/CLK   279.7         u_even_group.bank_address[2][7]$_DFFE_PP_/CLK  312.2       
Data bank clock pins (clk)           u_odd_group.g_bank[0].u_sram.u_macro/clk  250.8         u_even_group.g_bank[4].u_sram.u_macro/clk      276.8       
Index macro clock pins (rclk, wclk)  u_index.g_macro[4].u_sram.u_macro/rclk    247.8         u_index.g_macro[8].u_sram.u_macro/wclk         277.9       
Registers on clk_reg                 u_regs.axil_rdata[19]$_SDFFE_PP0P_/CLK    285.8         u_regs.gth_enable$_SDFFE_PP1P_/CLK             286.6       
===================================  ========================================  ============  =============================================  ============

FF corner
---------

===================================  ====  ========  =========  ========  =========
Sink class                           Pins  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
===================================  ====  ========  =========  ========  =========
Registers on clk_core                8784  192.0     209.7      222.6     30.6     
Data bank clock pins (clk)           12    175.3     183.9      196.1     20.8     
Index macro clock pins (rclk, wclk)  20    173.8     180.1      190.5     16.8     
Registers on clk_reg                 53    203.2     203.6      204.1     0.9      
All clk_core sinks                   8816  173.8     209.6      222.6     48.9     
===================================  ====  ========  =========  ========  =========

Offsets of the memory clock pins ahead of the mean register arrival (209.7 ps). A positive offset means the pin is clocked earlier.

===================================  =================  ====================
Sink class                           Least offset (ps)  Greatest offset (ps)
===================================  =================  ====================
Data bank clock pins (clk)           13.6               34.4                
Index macro clock pins (rclk, wclk)  19.2               35.9                
===================================  =================  ====================

===================================  =========================================  ============  ========================================  ============
Sink class                           Earliest pin                               Arrival (ps)  Latest pin                                Arrival (ps)
===================================  =========================================  ============  ========================================  ============
Registers on clk_core                u_compress.hold_data[379]$_DFFE_PP_/CLK    192.0         u_out.g_entry[2].stored[398]$_DFF_P_/CLK  222.6       
Data bank clock pins (clk)           u_even_group.g_bank[2].u_sram.u_macro/clk  175.3         u_odd_group.g_bank[3].u_sram.u_macro/clk  196.1       
Index macro clock pins (rclk, wclk)  u_index.g_macro[4].u_sram.u_macro/rclk     173.8         u_index.g_macro[8].u_sram.u_macro/wclk    190.5       
Registers on clk_reg                 u_regs.axil_rdata[19]$_SDFFE_PP0P_/CLK     203.2         u_regs.gth_enable$_SDFFE_PP1P_/CLK        204.1       
===================================  =========================================  ============  ========================================  ============

Sign-off
--------

The register arrivals are compared pin by pin with the sign-off run in ``build/signoff/pembina_csb``, which times the same layout with the same parasitics in one session a corner. The pins column gives the registers found in both, and in brackets those found only here and only in sign-off. Sign-off counts no memory clock pin among its sinks, so the memory classes are not compared. Sign-off prints each arrival in ns to six digits, so 0.001 ps is the closest agreement that can be read. It reads the layout from a database and clock gate views whose clock arc has no state condition, where this report reads the DEF and the platform's views. In mode func no gate's enable is held, so neither difference moves an arrival.

======================  ===========  ==============  =====================  ===============  ======================
Registers               Pins         Mean here (ps)  Mean in sign-off (ps)  Mean apart (ps)  Largest pin apart (ps)
======================  ===========  ==============  =====================  ===============  ======================
clk_core registers, SS  8784 (0, 0)  297.251         297.251                0.000            0.001                 
clk_reg registers, SS   53 (0, 0)    286.167         286.167                0.000            0.000                 
clk_core registers, FF  8784 (0, 0)  209.700         209.700                0.000            0.001                 
clk_reg registers, FF   53 (0, 0)    203.619         203.619                0.000            0.000                 
======================  ===========  ==============  =====================  ===============  ======================

Sign-off gives a clock latency of 297.3 ps and a register skew of 32.6 ps, against a mean of 297.3 ps and a largest clk_core register spread of 32.6 ps here.

Limits
------

The specification's limits hold at both corners and decide the check.

===================================  ==========  ===========  ======
Figure                               Value (ps)  Limit (ps)   Result
===================================  ==========  ===========  ======
insertion delay, clk_core sinks, SS  312.2       at most 350  met   
insertion delay, clk_reg sinks, SS   286.6       at most 420  met   
skew, all clk_core sinks, SS         64.5        at most 80   met   
insertion delay, clk_core sinks, FF  222.6       at most 350  met   
insertion delay, clk_reg sinks, FF   204.1       at most 420  met   
skew, all clk_core sinks, FF         48.9        at most 80   met   
===================================  ==========  ===========  ======

Plan
----

The plan sets the memory clock pins early, for the memories' read paths and input hold, and keeps the registers close to their mean, for the skew limit. These figures are reported only and do not decide the check.

================================================  ============  ==========  ======
Figure                                            Value (ps)    Plan (ps)   Result
================================================  ============  ==========  ======
memory clock pins ahead of the mean register, SS  19.3 to 49.5  15 to 50    met   
registers from their mean, SS                     17.6          at most 20  met   
================================================  ============  ==========  ======
