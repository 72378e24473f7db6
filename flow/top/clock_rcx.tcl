# OpenRCX's parasitics of the top's clock nets, laid over the router's own
# extraction in the ECO stage (flow/top/eco.tcl, release 3.0).
#
# The router's extraction and OpenRCX read the same wires with the same
# rules file and cut resistances, and agree on each net's total resistance
# and capacitance, but OpenRCX's network (coarser resistors, couplings kept)
# gives the long clock nets more delay: on release 3.0's first release
# layout the partitions' clock pins came 3.5 to 6.2 ps later at SS and FF
# with OpenRCX's parasitics, and the strip registers' mean arrival 1 to
# 3.6 ps earlier, so that the flow read the inputs into the partitions
# about 6 ps better in hold at FF and 10 ps worse in setup at SS than
# sign-off, whose timing reads OpenRCX's SPEF (runs/release_3_0.rst,
# "Correlation"). The data nets agreed within 0.3 ps on those paths.
#
# refresh writes the layout as DEF, runs flow/common/rcx_spef.tcl in
# openroad on it, and keeps the clock nets' sections
# (flow/common/spef_keep_nets.py); overlay reads them again after each
# extraction of the router, as long as no clock net has changed since the
# last refresh. A clock net here is one reached from a clock port through
# buffers, inverters and clock gates (their gated output).

namespace eval mdaq_top_clock_rcx {
  variable spef ""
  variable count 0
}

# The clock nets: from the ports clk_core and clk_fab, forward through
# buffers, inverters and the clock gates' GCLK outputs.
proc mdaq_top_clock_rcx::nets {} {
  set block [ord::get_db_block]
  set todo {}
  foreach port {clk_core clk_fab} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock_rcx: no net on the port $port"
    }
    lappend todo [$bterm getNet]
  }
  set seen [dict create]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set name [$net getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} {
        continue
      }
      set inst [$it getInst]
      set master [[$inst getMaster] getName]
      set out ""
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set out [$inst findITerm Y]
      } elseif {[string match ICG* $master] && [[$it getMTerm] getName] eq "CLK"} {
        set out [$inst findITerm GCLK]
      }
      if {$out ne "" && $out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend todo [$out getNet]
      }
    }
  }
  return [dict keys $seen]
}

# Extracts the layout as it stands with OpenRCX and keeps the clock nets'
# parasitics in DIR/clock.spef; reads them at once (overlay).
proc mdaq_top_clock_rcx::refresh {dir} {
  variable spef
  variable count
  file mkdir $dir
  incr count
  set def $dir/layout_$count.def
  set full $dir/full_$count.spef
  set list $dir/clock_nets_$count.txt
  set kept $dir/clock_$count.spef
  write_def $def
  set names [nets]
  set f [open $list w]
  puts $f [join $names \n]
  close $f
  set lefs [concat $::TOP_LEFS [list [mdaq_top_lane_lef]]]
  set lib [lindex $::TOP_LIBS_SS 0]
  set env_args [list RCX_LEFS=[join $lefs " "] RCX_DEF=$def RCX_LIB=$lib \
    RCX_SETRC=$::KIT_PLATFORM/setRC.tcl RCX_RULES=$::KIT_PLATFORM/rcx_patterns.rules \
    RCX_OUT=$full]
  set log $dir/rcx_$count.log
  if {[catch {exec env {*}$env_args openroad -no_init -exit flow/common/rcx_spef.tcl >& $log} err]} {
    error "clock_rcx: openroad's extraction failed (see $log): $err"
  }
  if {[catch {exec python3 flow/common/spef_keep_nets.py $full $list $kept} msg]} {
    error "clock_rcx: $msg"
  }
  puts "clock_rcx: $msg"
  file delete $def $full
  set spef $kept
  overlay
  return [llength $names]
}

# Reads the clock nets' parasitics of the last refresh, if any.
proc mdaq_top_clock_rcx::overlay {} {
  variable spef
  if {$spef ne ""} {
    read_spef $spef
  }
}

# Forgets the last refresh (a clock net is about to change).
proc mdaq_top_clock_rcx::drop {} {
  variable spef
  set spef ""
}
