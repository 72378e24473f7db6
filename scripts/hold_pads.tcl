# =============================================================================
# hold_pads.tcl: where each hold pad of a routed layout sits, by path class
# =============================================================================
#
#   env PADS_ODB=final.odb PADS_OUT=pads.tsv openroad -no_init -exit scripts/hold_pads.tcl
#   (or PADS_DEF=final.def with PADS_LEFS="tech.lef cells.lef ...")
#
# A hold pad is a leaf instance whose name is hold<N> (the repair's own
# name). From each pad the script follows the net backwards through buffers
# and delay cells (masters BUF*, HB*) to the first other driver, and forwards
# through them to every other load. A driver or load is a port, a pin of a
# hardened block, a clock gate (ICG*), a register (a master with a clock
# pin) or logic.
# The table (tab-separated) has one row a pad:
#   pad, master, start, end
# where start and end are KIND:NAME, with NAME the port or block pin with
# its bit indices and lane numbers taken out, the register's first level of
# hierarchy, or the logic cell's first level of hierarchy.
# Exits 1 when no pad is found or an input is missing.

proc pads_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc pads_is_pad {inst} {
  set leaf [lindex [split [$inst getName] "/"] end]
  return [regexp {^hold[0-9]+$} $leaf]
}

proc pads_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|HB)} $master]
}

proc pads_plain {name} {
  regsub -all {\[[0-9]+\]} $name "" name
  regsub -all {[0-9]+} $name "" name
  return $name
}

proc pads_hier {name} {
  set first [lindex [split $name "/."] 0]
  regsub -all {\[[0-9]+\]} $first "" first
  regsub -all {[0-9]+} $first "N" first
  return $first
}

# KIND:NAME of an instance terminal that is not a buffer's.
proc pads_iterm_label {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "block:[pads_plain [[$iterm getMTerm] getName]]"
  }
  if {[regexp {^ICG} [$master getName]]} {
    return "gate:[pads_hier [$inst getName]]"
  }
  set sequential 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [regexp {^(CLK|CK)$} [$mterm getName]]} {
      set sequential 1
    }
  }
  if {$sequential} {
    return "register:[pads_hier [$inst getName]]"
  }
  return "logic:[pads_hier [$inst getName]]"
}

proc pads_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc pads_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc pads_start {inst} {
  set seen 0
  while {1} {
    set net [pads_input_net $inst]
    if {$net eq "NULL"} {
      return "none:"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        return "port:[pads_plain [$bterm getName]]"
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return "none:"
    }
    set inst [$driver getInst]
    if {![pads_is_buffer $inst] || [incr seen] > 1000} {
      return [pads_iterm_label $driver]
    }
  }
}

proc pads_ends {inst} {
  set ends [dict create]
  set todo [list $inst]
  set seen 0
  while {[llength $todo] && [incr seen] < 10000} {
    set todo [lassign $todo here]
    set net [pads_output_net $here]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        dict set ends "port:[pads_plain [$bterm getName]]" 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[pads_is_buffer $load]} {
        lappend todo $load
      } else {
        dict set ends [pads_iterm_label $iterm] 1
      }
    }
  }
  return [lsort [dict keys $ends]]
}

proc pads_main {} {
  set out [pads_env PADS_OUT]
  if {$out eq ""} {
    error "PADS_OUT is not set"
  }
  if {[pads_env PADS_ODB] ne ""} {
    read_db [pads_env PADS_ODB]
  } else {
    foreach lef [pads_env PADS_LEFS] {
      read_lef $lef
    }
    read_def [pads_env PADS_DEF]
  }
  set block [ord::get_db_block]
  set stream [open $out w]
  puts $stream "pad\tmaster\tstart\tend"
  set count 0
  foreach inst [$block getInsts] {
    if {![pads_is_pad $inst]} {
      continue
    }
    incr count
    puts $stream [join [list [$inst getName] [[$inst getMaster] getName] [pads_start $inst] [join [pads_ends $inst] ","]] \t]
  }
  close $stream
  if {$count == 0} {
    error "no hold pad (an instance named hold<N>) in the layout"
  }
  puts "hold_pads: $count pads written to $out"
}

if {[catch {pads_main} message]} {
  puts "hold_pads: ERROR: $message"
  exit 1
}
exit 0
