# The lane's floorplan and the top's flow read this one pin order, so that
# the top's lane ports and wires line up with the partition's pins.
#
# Source: doc/interface.rst, section 12 (partition ports) and sections 6 to 8
# and 11 (the lane buses). All pins lie on the north and south edges, on M3
# and M5, which are the vertical layers of the ASAP7 technology LEF
# (asap7_tech_1x_201209.lef). Each group runs from west to east with its bits
# in ascending order, so bit i of a lane bus sits at the same offset in every
# partition, and lane L's bits [W*L +: W] of a top-level bus follow one
# another in the same order.
#
# Why the groups lie where they do:
# - The west macro column holds LDQ0 (low, high) and the SDQ low half; the
#   east column holds LDQ1 (low, high) and the SDQ high half. ret0_* go over
#   the west half, ret1_* over the east half (M5, north).
# - drn_data[63:0] and drn_mask[7:0] leave from the SDQ low half (west);
#   drn_data[127:64] and drn_mask[15:8] from the SDQ high half (east). The
#   drain control, alc_*, cfg_lane, rst_core_n, rel_*, evt_* and scan_* sit
#   between them at the centre (M3, north).
# - clk_core is alone at the centre of the north edge (M5).
# - South: exl0_* under the west half and exl1_* under the east half (M5);
#   exs_data[63:0] west, exs_valid, exs_ready and exs_mask at the centre,
#   exs_data[127:64] east (M3).
# - The macros block M1 to M4, so pins stay off the macro columns: every
#   group lies between PIN_MARGIN from the west and east die edges.
#
# Offsets are from the lane's west die edge, in um, on the layer's track
# (M3: 0.009 + 0.036 k; M5: 0.012 + 0.048 k, the platform's make_tracks).
# They stay on the top's tracks when the top places each lane's origin at a
# multiple of 0.432 um (the 0.054 um site, 0.036 um M3 and 0.048 um M5
# pitches).

namespace eval mdaq_lane_pins {
  # Distance from the west and east die edges that stays free of pins (um):
  # the macro width (8.36 um) plus the macro halo (1.0 um) and a margin.
  variable PIN_MARGIN 10.0

  # Layer tracks: offset and pitch in um, from the die origin.
  variable TRACK
  array set TRACK {M3 {0.009 0.036} M5 {0.012 0.048}}

  # Least distance between two pins of one layer, in tracks.
  variable MIN_TRACKS 2

  # Release 3.0 (MDAQ_RELEASE 3 or later) widens evt_proto to two bits and
  # adds rel_busy (doc/interface.rst, section 12); earlier releases keep
  # their one-bit evt_proto.
  proc status_ports {} {
    if {[info exists ::env(MDAQ_RELEASE)] && $::env(MDAQ_RELEASE) >= 3} {
      return [concat [bits evt_proto 1] rel_busy]
    }
    return [list evt_proto]
  }

  proc bits {name msb {lsb 0}} {
    set out {}
    for {set i $lsb} {$i <= $msb} {incr i} {
      lappend out "${name}\[$i\]"
    }
    return $out
  }

  # Groups: edge layer from_fraction to_fraction ports. Fractions are of the
  # span between the two margins, 0 at the west end.
  proc groups {} {
    set g {}
    # North, M5: load returns over their queue's half, the clock between.
    lappend g [list north M5 0.00 0.49 [concat \
      ret0_valid [bits ret0_slot 6] [bits ret0_data 127]]]
    lappend g [list north M5 0.50 0.50 [list clk_core]]
    lappend g [list north M5 0.51 1.00 [concat \
      ret1_valid [bits ret1_slot 6] [bits ret1_data 127]]]
    # North, M3: drain data low half, control at the centre, high half.
    lappend g [list north M3 0.00 0.33 [concat \
      [bits drn_data 63] [bits drn_mask 7]]]
    lappend g [list north M3 0.35 0.65 [concat \
      drn_valid [bits drn_slot 6] drn_credit drn_rst \
      alc_valid [bits alc_queue 1] [bits alc_first 6] [bits alc_rows 5] \
      [bits alc_off 3] [bits alc_eew 1] [bits alc_sew 1] alc_sext \
      [bits alc_vl 8] alc_null alc_perm [bits cfg_lane 2] rst_core_n \
      [bits rel_rows_ldq0 7] [bits rel_rows_ldq1 7] [bits rel_rows_sdq 7] \
      [bits rel_desc_ldq0 5] [bits rel_desc_ldq1 5] [bits rel_desc_sdq 5] \
      evt_ret0 evt_ret1 evt_exl0 evt_exl1 evt_exs evt_drn [status_ports] \
      scan_en scan_mode [bits scan_in 7] [bits scan_out 7]]]
    lappend g [list north M3 0.67 1.00 [concat \
      [lrange [bits drn_mask 15] 8 end] [lrange [bits drn_data 127] 64 end]]]
    # South, M5: load elements to execution under their stream's half.
    lappend g [list south M5 0.00 0.49 [concat \
      exl0_valid exl0_ready exl0_last [bits exl0_data 127]]]
    lappend g [list south M5 0.51 1.00 [concat \
      exl1_valid exl1_ready exl1_last [bits exl1_data 127]]]
    # South, M3: store data, low half west, control centre, high half east.
    lappend g [list south M3 0.00 0.40 [bits exs_data 63]]
    lappend g [list south M3 0.42 0.58 [concat \
      exs_valid exs_ready [bits exs_mask 15]]]
    lappend g [list south M3 0.60 1.00 [lrange [bits exs_data 127] 64 end]]
    return $g
  }

  proc snap {layer x} {
    variable TRACK
    lassign $TRACK($layer) off pitch
    set k [expr {round(($x - $off) / $pitch)}]
    return [format %.3f [expr {$off + $k * $pitch}]]
  }

  # Every pin: {port edge layer x_offset}. Fails when two pins of one edge
  # and layer come closer than MIN_TRACKS tracks, or a port is listed twice.
  proc table {width} {
    variable PIN_MARGIN
    variable TRACK
    variable MIN_TRACKS
    set x0 $PIN_MARGIN
    set span [expr {$width - 2.0 * $PIN_MARGIN}]
    if {$span <= 0} {
      error "mdaq_lane_pins: die width $width um leaves no room for pins"
    }
    set out {}
    array set seen {}
    array set used {}
    foreach grp [groups] {
      lassign $grp edge layer f0 f1 ports
      set n [llength $ports]
      set a [expr {$x0 + $f0 * $span}]
      set b [expr {$x0 + $f1 * $span}]
      for {set i 0} {$i < $n} {incr i} {
        set p [lindex $ports $i]
        if {[info exists seen($p)]} {
          error "mdaq_lane_pins: port $p is listed twice"
        }
        set seen($p) 1
        if {$n == 1} {
          if {$p eq "clk_core"} {
            set x [expr {$width / 2.0}]
          } else {
            set x [expr {($a + $b) / 2.0}]
          }
        } else {
          set x [expr {$a + ($i + 0.5) * ($b - $a) / $n}]
        }
        set xs [snap $layer $x]
        lappend used($edge,$layer) $xs
        lappend out [list $p $edge $layer $xs]
      }
    }
    foreach key [array names used] {
      lassign [split $key ,] edge layer
      set pitch [lindex $TRACK($layer) 1]
      set xs [lsort -real $used($key)]
      for {set i 1} {$i < [llength $xs]} {incr i} {
        set d [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]
        if {$d < $MIN_TRACKS * $pitch - 1e-6} {
          error "mdaq_lane_pins: pins on $edge $layer only $d um apart\
            at width $width um"
        }
      }
    }
    return $out
  }

  # Places every pin of the table in the current design of the router session. Fails when a
  # port of the design is missing from the table or the table names a port
  # that the design lacks.
  proc place {width height} {
    set block [ord::get_db_block]
    array set design_ports {}
    foreach bt [$block getBTerms] {
      set design_ports([$bt getName]) 1
    }
    set missing {}
    foreach row [table $width] {
      lassign $row p edge layer x
      if {![info exists design_ports($p)]} {
        lappend missing "table port $p is not in the design"
        continue
      }
      unset design_ports($p)
      # Pin centre 0.15 um inside the edge; the shape reaches the edge.
      if {$edge eq "north"} {
        set y [expr {$height - 0.15}]
      } else {
        set y 0.15
      }
      place_pin -pin_name $p -layer $layer -location [list $x $y] \
        -pin_size [list [expr {$layer eq "M3" ? 0.018 : 0.024}] 0.3] \
        -force_to_die_boundary
    }
    foreach p [lsort [array names design_ports]] {
      if {$p in {VDD VSS}} {
        continue
      }
      lappend missing "design port $p is not in the table"
    }
    if {[llength $missing] > 0} {
      error "mdaq_lane_pins: [join $missing {; }]"
    }
  }
}
