# runs
# The thread count is pinned so that a run repeats whatever the machine.
set THREAD_COUNT 4

# platform
set PLATFORM_DIR $::env(PLATFORM_DIR)
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF [list \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set ADDITIONAL_LEFS [list \
  $PLATFORM_DIR/lef/fakeregfile_32x46.lef \
  $PLATFORM_DIR/lef/fakeregfile_64x64.lef]
set LIB_SLOW {}
foreach vt {RVT LVT SLVT} {
  lappend LIB_SLOW \
    $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend LIB_SLOW \
  $PLATFORM_DIR/lib/NLDM/fakeregfile_32x46.lib \
  $PLATFORM_DIR/lib/NLDM/fakeregfile_64x64.lib
set PLACE_SITE asap7sc7p5t
set MAKE_TRACKS $PLATFORM_DIR/openRoad/make_tracks.tcl
set SET_RC_TCL $PLATFORM_DIR/setRC.tcl
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7*}

# floorplan
set CORE_UTILIZATION 62
set CORE_ASPECT_RATIO 2.2
# The outline is held at release 1.0's, a core of 339 rows of 3,821 sites,
# which these two settings size from 1.0's netlist. Left empty, the outline
# follows CORE_UTILIZATION and CORE_ASPECT_RATIO.
set CORE_ROWS 339
set CORE_SITES 3821
set CORE_MARGIN 2.16
set MACRO_HALO 2.0
set MACRO_CHANNEL_MAX 10.0
set MACRO_CHANNEL_MIN 6.0
set ROW_STORE_CHANNEL 6.0
# The row stores keep clear of the last lane bank, whose edge metal would
# otherwise sit closer than the spacing rule allows.
set ROW_STORE_GAP 1.0
set APB_WIDTH 10.0
set MACRO_MASTERS {fakeregfile_32x46 fakeregfile_64x64}

# pins
set IO_LAYERS {M5 M7}
set IO_CLOCK_LAYER M7
set IO_PIN_LENGTH 0.5
set SOUTH_PIN_ORDER flow/south_pins.txt
set NORTH_PIN_ORDER {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata \
  scan_en apb_prdata apb_pready apb_pslverr}
set NORTH_PIN_PITCH 0.2

# taps and grid
set TAPCELL_MASTER TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4
set PDN_PIN_LAYER M9

# scan
set SCAN_CHAIN_COUNT 16
set SCAN_CORE_CHAINS 15
set SCAN_SWAP_TCL flow/scan_swap.tcl
set SCAN_STITCH_TCL flow/scan_stitch.tcl

# placement
set PLACE_DENSITY 0.76
set SETUP_SLACK_TARGET -45
set REPORT_PATH_COUNT 20

# hold repair
# Every repair keeps 15 ps of hold slack at SS and FF, so that at least 10 ps
# remain after sign-off's extraction and inside the core's flat timing, which
# reads hold inside a block a few ps worse than the block alone.
set HOLD_MARGIN 15

# constraints
# Checks that time the layout read constraints/MODE$SDC_SUFFIX.sdc.
set SDC_SUFFIX ""

# speed grade
# A grade's own settings, named by GRADE_SETTINGS relative to the project's
# root, are read over these. Releases 1.1 and 1.2 leave it unset.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(GRADE_SETTINGS)]
}
