# Pembina-CSB 1.2 GHz grade settings

# Pins: release 1.0's, so that the grade drops into the same place
set PIN_PLACEMENT grade/pins_release_1_0.txt
