# Power grid of mdaq_top (doc/plan.rst, section 10).
#
# Current enters at the bumps on M9 (a 50 um array over the whole outline,
# VDD and VSS in turn; bumps.tcl). From there:
#   M9  vertical straps, VDD and VSS in pairs, under the bumps
#   M8  horizontal straps, VDD and VSS in pairs
#   M7  vertical straps over the whole die, down onto
#   M6  the partitions' supply pins (macro grid below), and the strip's own
#   M6  horizontal straps and
#   M5  vertical straps, down to
#   M1, M2 the rails of the standard-cell rows (strip, south band).
# M8 and M9 are wider and denser than the platform's grid, which ends on M6.
# The via cut pitches above M6 are those that `signoff help closing` gives
# for ASAP7: V6 and V7 at 0.078 um, V8 at 0.114 um.
#
# Sourced by floorplan.tcl after the partitions and taps are placed.

proc mdaq_top_grid {} {
  mdaq_top_connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
  # Rails of the standard-cell rows.
  add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  # The strip's and the south band's own straps, as the partition's.
  add_pdn_stripe -grid top -layer M5 -width $::TOP_M5_WIDTH -spacing $::TOP_M5_SPACING \
    -pitch $::TOP_M5_PITCH -offset 1.50
  add_pdn_stripe -grid top -layer M6 -width $::TOP_M6_WIDTH -spacing $::TOP_M6_SPACING \
    -pitch $::TOP_M6_PITCH -offset 1.504
  # M7 over the whole die, also over the partitions.
  add_pdn_stripe -grid top -layer M7 -width $::TOP_M7_WIDTH -spacing $::TOP_M7_SPACING \
    -pitch $::TOP_M7_PITCH -offset 1.0 -extend_to_boundary
  # M8 and M9: the bump mesh.
  add_pdn_stripe -grid top -layer M8 -width $::TOP_M8_WIDTH -spacing $::TOP_M8_SPACING \
    -pitch $::TOP_M8_PITCH -offset 1.0 -extend_to_boundary
  add_pdn_stripe -grid top -layer M9 -width $::TOP_M9_WIDTH -spacing $::TOP_M9_SPACING \
    -pitch $::TOP_M9_PITCH -offset 1.0 -extend_to_boundary

  add_pdn_connect -grid top -layers {M1 M2}
  add_pdn_connect -grid top -layers {M2 M5}
  add_pdn_connect -grid top -layers {M5 M6}
  add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $::TOP_CUT_PITCH_M6_M7
  add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $::TOP_CUT_PITCH_M7_M8
  add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $::TOP_CUT_PITCH_M8_M9

  # The partitions: the top's M7 straps pass over them and drop onto their
  # M6 supply pins.
  define_pdn_grid -macro -cells $::TOP_LANE_CELL -name lanes \
    -voltage_domains CORE -halo [list $::TOP_LANE_HALO $::TOP_LANE_HALO $::TOP_LANE_HALO $::TOP_LANE_HALO]
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $::TOP_CUT_PITCH_M6_M7

  pdngen
  mdaq_top_drop_nested_vias
  mdaq_top_check_grid
}

# Where a strap of the top's M6 ends under an M7 strap beside a partition,
# pdngen lays a full via array over the overlap and, at its edges, narrow
# arrays of single cuts that overlap it, whose cuts stand a few nm from the
# full array's (V6 cut spacing, seen by the router's checker on a routed
# top). A via that overlaps a larger via of the same net between the same
# layers lies on the same two straps and adds no connection: such vias are
# removed here, and their count is printed.
proc mdaq_top_drop_nested_vias {} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set vias {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set b [$sbox getBox]
        lappend vias [list $sbox [[$via getBottomLayer] getName] \
          [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      }
    }
    # Buckets of 5 um by the via's west edge, so that each via is compared
    # only with its neighbours: no via here is wider than 5 um, so one that
    # overlaps another starts at most one bucket to its west or east.
    set bucket {}
    set width [expr {5 * [$block getDbUnitsPerMicron]}]
    foreach v $vias {
      dict lappend bucket "[lindex $v 1],[expr {[lindex $v 2] / $width}]" $v
    }
    set dropped {}
    foreach a $vias {
      lassign $a sa la ax0 ay0 ax1 ay1
      set k [expr {$ax0 / $width}]
      set near {}
      foreach kk [list [expr {$k - 1}] $k [expr {$k + 1}]] {
        if {[dict exists $bucket "$la,$kk"]} {
          lappend near {*}[dict get $bucket "$la,$kk"]
        }
      }
      foreach b $near {
        lassign $b sb lb bx0 by0 bx1 by1
        if {$sa eq $sb} {
          continue
        }
        set overlap [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
        set smaller [expr {($ax1 - $ax0) * ($ay1 - $ay0) < ($bx1 - $bx0) * ($by1 - $by0)}]
        if {$overlap && $smaller} {
          lappend dropped $sa
          break
        }
      }
    }
    foreach sbox $dropped {
      odb::dbSBox_destroy $sbox
    }
    puts "pdn: $name [llength $dropped] vias that overlap larger vias removed"
  }
}

# Every partition's VDD and VSS pins carry vias from M7, and each supply net
# has straps on M9: otherwise the grid does not feed the partitions.
proc mdaq_top_check_grid {} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "pdn: no net $name"
    }
    set m9 0
    set v6_boxes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set lower [$via getBottomLayer]
          if {$lower ne "NULL" && [$lower getName] eq "M6"} {
            lappend v6_boxes [$sbox getBox]
          }
          continue
        }
        if {[[$sbox getTechLayer] getName] eq "M9"} {
          incr m9
        }
      }
    }
    if {$m9 == 0} {
      error "pdn: $name has no M9 strap"
    }
    foreach inst [mdaq_top_lanes_by_index] {
      set ibox [$inst getBBox]
      set n 0
      foreach b $v6_boxes {
        if {[$b xMin] >= [$ibox xMin] && [$b xMax] <= [$ibox xMax] && [$b yMin] >= [$ibox yMin] && [$b yMax] <= [$ibox yMax]} {
          incr n
        }
      }
      if {$n == 0} {
        error "pdn: $name reaches [$inst getName] with no M6-M7 via"
      }
      puts "pdn: $name [$inst getName] $n M6-M7 via arrays"
    }
    puts "pdn: $name $m9 M9 straps"
  }
}
