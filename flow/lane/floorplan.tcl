source flow/lane/config.tcl
source flow/lane/outline.tcl
source flow/lane/pin_order.tcl
source flow/lane/macros.tcl
source flow/lane/pdn.tcl
source flow/lane/scan.tcl

set out $LANE_BUILD
file mkdir $out/reports
set_thread_count $LANE_THREADS

foreach lef $LANE_LEFS {
  read_lef $lef
}
foreach lib $LANE_LIBS_SS {
  read_liberty $lib
}
read_verilog $out/synth/1_synth.v
link_design $LANE_TOP

# The flow times the scan paths too: scan_en and scan_mode stay free.
set ::MDAQ_SCAN_FREE 1
read_sdc $LANE_SDC
source $KIT_PLATFORM/setRC.tcl
set_dont_use $LANE_DONT_USE

# Outline: die from outline.tcl, core inset at the north and south edges.
set core_y0 $LANE_CORE_MARGIN_Y
set core_y1 [expr {$LANE_DIE_H - $LANE_CORE_MARGIN_Y}]
initialize_floorplan -site $LANE_SITE \
  -die_area [list 0 0 $LANE_DIE_W $LANE_DIE_H] \
  -core_area [list 0 $core_y0 $LANE_DIE_W $core_y1]
source $KIT_PLATFORM/openRoad/make_tracks.tcl

# Utilization that the netlist gives in this outline, with the scan swap's
# growth (each DFFHQNxN becomes an SDFHxN) counted in.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set a [expr {[$m getWidth] * double([$m getHeight]) / $dbu / $dbu}]
  if {[$m isBlock]} {
    set macro_area [expr {$macro_area + $a}]
  } else {
    set cell_area [expr {$cell_area + $a}]
    foreach {from to} $LANE_SCAN_MAP {
      if {[$m getName] eq $from} {
        set t [$db findMaster $to]
        set scan_growth [expr {$scan_growth + ([$t getWidth] - [$m getWidth]) \
          * double([$m getHeight]) / $dbu / $dbu}]
      }
    }
  }
}
set core_area [expr {$LANE_DIE_W * ($core_y1 - $core_y0)}]
set util [expr {($cell_area + $scan_growth + $macro_area) / $core_area}]
set fp_report [list \
  "die_um [format %.3f $LANE_DIE_W] x [format %.3f $LANE_DIE_H]" \
  "core_um [format %.3f $LANE_DIE_W] x [format %.3f [expr {$core_y1 - $core_y0}]]" \
  "core_area_um2 [format %.1f $core_area]" \
  "cell_area_um2 [format %.1f $cell_area]" \
  "scan_growth_um2 [format %.1f $scan_growth]" \
  "macro_area_um2 [format %.1f $macro_area]" \
  "utilization_before_taps [format %.3f $util]" \
  "outline_for_target_um2 [format %.1f [expr {($cell_area + $scan_growth + $macro_area) / $LANE_UTIL_TARGET}]]"]
puts "floorplan: [join $fp_report {; }]"
if {$util < $LANE_UTIL_MIN || $util > $LANE_UTIL_MAX} {
  error "floorplan: utilization [format %.3f $util] is outside\
    $LANE_UTIL_MIN..$LANE_UTIL_MAX: size flow/lane/outline.tcl anew"
}

# Macros, their halos, then the pins.
mdaq_lane_macros::place
mdaq_lane_pins::place $LANE_DIE_W $LANE_DIE_H

# Taps: TAPCELL every 25 um in each row (the ASAP7 rule is 30 um to a tap
# along each well), rows cut around the macros with their halo.
tapcell -tapcell_master $LANE_TAP -endcap_master $LANE_TAP -distance 25 \
  -halo_width_x $mdaq_lane_macros::HALO_X -halo_width_y $mdaq_lane_macros::HALO_Y
mdaq_lane_macros::block_halos

# Power grid.
mdaq_lane_pdn::build

# Scan swap: before placement, so that placement sees the scan flops.
mdaq_lane_scan::swap $LANE_SCAN_MAP

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $LANE_TAP} {
    incr taps
  }
}
lappend fp_report "taps $taps"
set f [open $out/reports/2_floorplan.txt w]
puts $f [join $fp_report \n]
close $f

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
puts "floorplan: done"
