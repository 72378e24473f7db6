# Runs one report procedure of flow/top/report_late.tcl in tclsh and prints
# its result; an error of the procedure exits 1 with its message. Used by
# tests/scripts/test_report_late.sh, from the repository's root.
#
#   tclsh tests/scripts/report_late_read.tcl overflow FILE ADJUSTMENT
#   tclsh tests/scripts/report_late_read.tcl drc_count FILE
source flow/top/report_late.tcl
puts [mdaq_top_report::[lindex $argv 0] {*}[lrange $argv 1 end]]
