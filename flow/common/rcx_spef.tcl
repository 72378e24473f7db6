# Parasitics of a routed layout by OpenROAD's extractor (OpenRCX), for the
# top's ECO stage: the layout router's own extraction reads the long clock
# nets of the top (the partition trunk, the register tree's upper levels)
# 4 to 6 ps faster at each corner than OpenRCX does with the same rules
# and cut resistances, which is what sign-off reads (runs/release_3_1.rst,
# "Correlation"). Runs in openroad:
#
#   env RCX_LEFS="tech.lef cells.lef ..." RCX_DEF=layout.def \
#       RCX_LIB=one.lib RCX_SETRC=setRC.tcl RCX_RULES=rcx_patterns.rules \
#       RCX_OUT=out.spef openroad -exit flow/common/rcx_spef.tcl
#
# RCX_LIB is any Liberty file of the kit: read first, it sets the units in
# which the platform's setRC.tcl gives the cut layers' resistance (kilo-ohm),
# which the extractor then reads in ohms. The script stops if V1's
# resistance is not between 1 and 100 ohms.

proc rcx_need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rcx_spef: $name is not set"
  }
  return $::env($name)
}

foreach lef [rcx_need RCX_LEFS] {
  read_lef $lef
}
read_liberty [rcx_need RCX_LIB]
read_def [rcx_need RCX_DEF]
source [rcx_need RCX_SETRC]
set v1 [[[ord::get_db_tech] findLayer V1] getResistance]
if {$v1 < 1.0 || $v1 > 100.0} {
  error "rcx_spef: V1 has $v1 ohms after [rcx_need RCX_SETRC]; expected 1 to 100"
}
puts "rcx_spef: V1 [format %.2f $v1] ohms"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [rcx_need RCX_RULES]
write_spef [rcx_need RCX_OUT]
puts "rcx_spef: wrote [rcx_need RCX_OUT]"
