# Pembina-CSB release 2.1 settings: the 1.2 GHz grade with a clock gate on each memory clock pin

# Pins: release 1.0's, as in release 2.0
set PIN_PLACEMENT grade/pins_release_1_0.txt

# Each memory gate takes the place of the buffer that hangs its memory pin on the trunk tap
# It is sized by its one load to the delay of that buffer (BUFx4, 41 ps at SS), and a pin behind its
# window gets the stronger gate, as a buffered pin gets BUFx8.
set CLOCK_SRAM_GATE_CELL ICGx5_ASAP7_75t_SL
set CLOCK_SRAM_GATE_FAST_CELL ICGx8DC_ASAP7_75t_SL

# A tap whose stretch of the band holds fewer sinks gives them to its nearest neighbour, since the
# tree builder left a lone register on a tap unbuffered, 120 ps ahead of the mean
set CLOCK_TAP_MIN_SINKS 10

# The registers that come more than this ahead of the latest one are delayed towards it, since the
# registers behind the aligner's gates come up to 30 ps after the mean of the others
set CLOCK_FLOP_SPREAD 26

