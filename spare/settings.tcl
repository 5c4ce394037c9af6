# Release 2.2 spare cell settings, read after the release 2.1 settings

# Cells of one cluster, biggest first
# The hold spare is the flow's own delay buffer, since every delay cell of the kit is on the don't-use
# list. The two ties split the inputs between them.
set SPARE_RECIPE {
  dff0 SDFHx1_ASAP7_75t_R
  dff1 SDFHx1_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R
  nor1 NOR2x1_ASAP7_75t_R
  xor XOR2x2_ASAP7_75t_R
  xnor XNOR2x2_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  inv0 INVx2_ASAP7_75t_R
  inv1 INVx2_ASAP7_75t_R
  buf0 BUFx4_ASAP7_75t_R
  buf1 BUFx4_ASAP7_75t_R
  delay BUFx2_ASAP7_75t_R
  tie0 TIELOx1_ASAP7_75t_R
  tie1 TIELOx1_ASAP7_75t_R
}
set SPARE_TIE_OF {dff0 tie0 dff1 tie0 nand0 tie0 nand1 tie0 nor0 tie0 nor1 tie0}

# Reach, in um
# Anchors are scored 4 um inside the rule, and a cluster counts for a register only where every one
# of its cells lies within the rule.
set SPARE_REACH 25
set SPARE_PLAN_REACH 21
set SPARE_GRID 2.5

# Control zones and the complete clusters that each register of the zone must reach
set SPARE_ZONES {
  slave {u_regs. u_status.}
  gather {u_gather_seq.}
  write {u_write_stage.}
}
set SPARE_ZONE_CLUSTERS {slave 8 gather 4 write 4}
set SPARE_CLOCK_ZONE slave

# Clocks of the spare flops, and the spare clock wire that a leaf takes, in um
set SPARE_REG_CLOCK_GATE u_clock_reset.u_reg_clock_gate.u_icg
set SPARE_LEAF_WIRE 15
set SPARE_WEAK_LEAF_FLOPS 2
