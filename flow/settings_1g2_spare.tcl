# release 1.4: the 1.2 GHz grade with spare cells, read over flow/settings.tcl
source [file join [file dirname [info script]] settings_1g2.tcl]

# spare cells
# Clusters are placed and fixed after the taps: 32 full clusters on a grid
# south of the macro band, two in the APB area, gate clusters in the lane and
# row-store channels and beside the end registers of the tightest classes.
set SPARE_TCL flow/spares.tcl
set SPARE_GRID {8 4}
set SPARE_FLOP_MASTER SDFHx1_ASAP7_75t_R
set SPARE_CLASS_REGISTERS {
  {^u_fetch\.(free_rows|fetch_ready)\\?\[}
  {^u_pack\.(first|second|slot)_}
  {^u_credit\.counter\\?\[}
  {\.u_pointers\.read_(row|hot|slot)\\?\[}
}

# repair
# With the clusters beside the tightest classes, setup repair on the routed
# base stopped 5.6 ps short with 29% of the core free, judging further sizing
# not worth its area at the default price. Every repair stage here values
# 1% of the period at 10% of cell area.
set AREA_PER_PERIOD 10

# engineering change stage
# Hold repair on the routed base put a BUFx2 in front of a row-store write
# data net that runs to all four row stores, 351 ps of slew against 320, so
# the round ends with a repair of slew and capacitance.
set ECO_REPAIR_DESIGN 1
