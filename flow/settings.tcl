# Layout settings of maritsa_vaf, by stage

# Design and kit
set DESIGN_NAME maritsa_vaf
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEFS [list \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set MACRO_LEFS [list \
  $PLATFORM_DIR/lef/fakeram_256x128.lef \
  $PLATFORM_DIR/lef/fakeram7_64x28.lef \
  $PLATFORM_DIR/lef/fakeregfile_64x64.lef]

set LIB_DIR $PLATFORM_DIR/lib/NLDM
set SLOW_LIBS {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend SLOW_LIBS [lindex [lsort [glob $LIB_DIR/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
set MACRO_LIBS [list $LIB_DIR/fakeram_256x128.lib $LIB_DIR/fakeram7_64x28.lib $LIB_DIR/fakeregfile_64x64.lib]
set THREADS 8

# Floorplan
# The core of the outline frozen with the RTL: 54% starting utilization of the
# scan netlist at the freeze, 1.6:1. Its corners sit on a 2.16 um grid, which is
# 8 rows and 45 M4 tracks, so that rows and the macros' M4 pins line up with the
# tracks. CORE_UTILIZATION is the target that the floorplan check holds the
# starting utilization to.
set CORE_UTILIZATION 54
set FROZEN_CORE {264.384 162.0}
set CORE_MARGIN 2.16
set PLACE_SITE asap7sc7p5t
set MACRO_GRID_X 0.432
set MACRO_GRID_Y 0.048

# Macros
set BANK_MASTER fakeram_256x128
set TAG_MASTER fakeram7_64x28
set QUEUE_MASTER fakeregfile_64x64
set BANK_CHANNEL 20.0
set QUEUE_CHANNEL 20.0
set TAG_QUEUE_GAP 24.0
# Abutted tags left router spacing markers between the pins at their shared
# edge, so the stack keeps 25 M4 tracks between neighbours.
set TAG_STACK_GAP 1.2
# The 256-bit fill bus needs about 7 um of M4 and M6 tracks, and the band
# above the queue gives it twice that.
set FILL_BUS_BAND 14.0
set MACRO_HALO 2.16
set ROW_MIN_WIDTH 14.0

# Pins
set SOUTH_PIN_LAYERS {M5}
set WEST_PIN_LAYERS {M4}
set PIN_DEPTH 0.5
set PIN_CORNER_SPACE 4.32

# Power grid
set RAIL_WIDTH 0.018
set M5_STRAP {0.12 2.16}
# The first grid (M6 at 4.32, M7 at 10.8, M8 and M9 1.6 at 8.0) dropped 3.1% on
# VDD and 3.8% on VSS. Most of it was the spread from each bump through M8 and
# M9, and the rest the few M5 to M7 straps over the tag and queue macros. M8 and
# M9 now take 1.92 um at 6.0, which leaves the 1.0 um their wide-wire spacing asks.
set M6_STRAP {0.288 2.16}
set M7_STRAP {0.544 5.4}
set M8_STRAP {1.92 6.0}
set M9_STRAP {1.92 6.0}
# pdngen's default cut arrays between M6 and M7 and between M8 and M9 break
# the cut spacing rules, so these pitches are given.
set M6_M7_CUT_PITCH 0.078
set M8_M9_CUT_PITCH 0.114
set BUMP_PITCH 50.0
set BUMP_PAD 16.0

# Scan
set SCAN_ENABLE_PORT scan_en
set SCAN_TIE_CELL {TIELOx1_ASAP7_75t_R L}
# The TAP, the reset synchronizers and the clock-switch synchronizers stay unscanned
set SCAN_EXCLUDE {^(u_tap|u_core_reset|u_apb_reset|u_core_switch|u_apb_switch)\.}

# Placement
set TAP_CELL TAPCELL_ASAP7_75t_R
# Select and write-bit registers of each macro's BIST multiplexer
set MACRO_BIST_REGISTERS {^(.*)\.(?:sel_q|wbit_q)\$}
# The kit's step of 25 um keeps every cell within 25 um of a tap in its row
set TAP_DISTANCE 25
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set PLACE_DENSITY 0.62
# The kit's list less the scan flops, which repair may size, and DFFHQx4,
# which has no scan twin. The clock inverters are kept for the trees, since
# repair had put them on data nets.
set DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* CKINVDC*}
# The delay cells fall under *xp* but are freed for hold repair alone: each
# gives two to three times a BUFx2's delay, so a hold path needs fewer cells.
set HOLD_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
