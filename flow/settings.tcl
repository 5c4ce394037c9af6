# Pembina-CSB layout settings

# Design
set DESIGN_NAME pembina_csb
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set VT_TAGS {R L SL}

# Technology and cells
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEFS {}
foreach vt $VT_TAGS {
  lappend SC_LEFS $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set MACRO_LEFS [list \
  $PLATFORM_DIR/lef/fakeram7_256x256.lef \
  $PLATFORM_DIR/lef/fakeregfile_128x64.lef]

# Slow corner views
set LIB_DIR $PLATFORM_DIR/lib/NLDM
set LIB_FILES {}
foreach vt {RVT LVT SLVT} {
  lappend LIB_FILES \
    $LIB_DIR/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $LIB_DIR/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $LIB_DIR/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend LIB_FILES $LIB_DIR/fakeram7_256x256.lib $LIB_DIR/fakeregfile_128x64.lib
set SET_RC_TCL $PLATFORM_DIR/setRC.tcl
set MAKE_TRACKS $PLATFORM_DIR/openRoad/make_tracks.tcl

# Cells kept from repair
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# Floorplan
set CORE_UTILIZATION 53
set DIE_ASPECT_RATIO 1.25
set CORE_MARGIN 2.16

# Outline frozen with the RTL: 920 rows of 5,773 sites, a core of 311.742 x 248.400 um
# It was derived at 53% from the netlist of the frozen RTL (4,739.1 um2 of cells), and later
# netlists keep it.
set CORE_ROWS 920
set CORE_SITES 5773
set PLACE_SITE asap7sc7p5t
set DATA_BANK_MASTER fakeram7_256x256
set INDEX_MASTER fakeregfile_128x64
set NORTH_GROUP u_even_group
set SOUTH_GROUP u_odd_group
set NORTH_BANK_ORIENT MX
set SOUTH_BANK_ORIENT R0
set INDEX_ORIENT R0
set BANK_CHANNEL 14.0
set INDEX_CHANNEL 6.0
set READ_PIN_DEPTH 37.0
set INDEX_X_GRID 0.432
set INDEX_X_PHASE 0.270
set MACRO_ROWS_HALO_X 1.08
set MACRO_ROWS_HALO_Y 1.08

# Taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# Routing layers
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4
set POWER_ONLY_LAYERS {M8 M9}

# Pins
set IO_PLACER_H {M4 M6}
set IO_PLACER_V {M5 M7}
set CLOCK_PORTS {clk_core rst_core_n rst_reg_n}
set CLOCK_PIN_REACH 10.0
set SOUTH_PIN_SPAN 60.0

# Power grid
set PDN_PIN_LAYER M9
set PDN_RAIL_WIDTH 0.018
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 5.4
set PDN_M5_OFFSET 0.3
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 0.096
set PDN_M6_PITCH 5.4
set PDN_M6_OFFSET 0.513
set PDN_MESH_WIDTH 1.6
set PDN_MESH_SPACING 2.4
set PDN_MESH_PITCH 21.6
set PDN_MESH_OFFSET 4.0
set PDN_UPPER_CUT_PITCH 0.114
set PDN_M7_WIDTH 0.608
set PDN_M7_SPACING 3.392
set PDN_M7_OFFSET 4.496
set PDN_M7_PITCH 10.8
set PDN_MID_CUT_PITCH 0.078
set PDN_MACRO_HALO 1.0

# Placement
set PLACE_DENSITY 0.40
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1
set PLACE_SEED 7

# Scan
set SCAN_CHAINS 8
set SCAN_ENABLE_PORT scan_en
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_FLOP_MAP {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set SCAN_TAIL_EXCLUDE {u_clock_reset.* *sync*}

# Fast corner views
# The memories have a typical view only, so the same one serves both corners.
set FAST_LIB_FILES {}
foreach vt {RVT LVT SLVT} {
  lappend FAST_LIB_FILES \
    $LIB_DIR/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $LIB_DIR/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $LIB_DIR/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
    $LIB_DIR/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}
lappend FAST_LIB_FILES $LIB_DIR/fakeram7_256x256.lib $LIB_DIR/fakeregfile_128x64.lib

# Clock tree
set CLOCK_PORT clk_core
set CLOCK_WIRE_LAYER M5
set CLOCK_TRUNK_CELL BUFx16f_ASAP7_75t_SL
set CLOCK_TREE_CELLS {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set CLOCK_LEAF_SINKS 24
set CLOCK_LEAF_DIAMETER 40
set CLOCK_SRAM_CELL BUFx4_ASAP7_75t_SL
set CLOCK_SRAM_FAST_CELL BUFx8_ASAP7_75t_SL
set CLOCK_DELAY_CELL BUFx2_ASAP7_75t_SL
set CLOCK_FLOP_WINDOW 12
set CLOCK_CHAIN_BIN 10
set CLOCK_TAP_LEVELS 3
set CLOCK_TRUNK_NDR clock_trunk
set CLOCK_TRUNK_LAYERS {M6 M7}
set CLOCK_MAX_SKEW 30
set CLOCK_MAX_SLEW 50
set SRAM_CLOCK_LEAD 40
set SRAM_CLOCK_TOLERANCE 5
set CLOCK_GATE_SIZES {8 ICGx2_ASAP7_75t_SL 24 ICGx3_ASAP7_75t_SL 1000000 ICGx5_ASAP7_75t_SL}

# Timing repair after the tree, in ps
set SETUP_MARGIN 5
set HOLD_MARGIN 5
set HOLD_BUFFER_PERCENT 10
set SLEW_MARGIN 10
# The routed repair keeps a wider margin, since the sign-off's extraction read inputs up to
# 0.3465 ns against the 0.32 ns limit where the flow's own read them inside a 10 to 25% margin.
set ECO_SLEW_MARGIN 40

# Global and detailed routing
# The global router already takes the straps' tracks out of its capacity. M6 and M7 carry no cell pins,
# and their vias and the trunk's double spacing take under 2% of their tracks, so a tenth is held back.
set ROUTING_LAYER_ADJUSTMENT {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.1 M7 0.1}
set ROUTE_ITERATIONS 64

# Fill
set FILL_CELLS {}
foreach vt $VT_TAGS {
  lappend FILL_CELLS FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}

# Stream-out
set KLAYOUT_TECH $PLATFORM_DIR/KLayout/asap7.lyt
set GDS_FILES {}
foreach vt $VT_TAGS {
  lappend GDS_FILES $PLATFORM_DIR/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set GDS_ALLOW_EMPTY {fake.*}
