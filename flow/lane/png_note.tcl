# Adds a text note to a PNG file (a tEXt chunk named Comment before IEND),
# so that a copied picture says which run made it:
#   tclsh flow/lane/png_note.tcl FILE.png "text"
# Fails if the file is no PNG or is over the size limit given by
# PNG_MAX_BYTES (no limit if unset).

lassign $argv file text
set f [open $file rb]
set data [read $f]
close $f
if {[string range $data 0 7] ne "\x89PNG\r\n\x1a\n"} {
  error "png_note: $file is no PNG file"
}
set iend [string first "IEND" $data]
if {$iend < 4} {
  error "png_note: $file has no IEND chunk"
}
set at [expr {$iend - 4}]
set body "tEXtComment\x00[encoding convertto iso8859-1 $text]"
set crc [zlib crc32 $body]
set chunk [binary format I [expr {[string length $body] - 4}]]$body[binary format I $crc]
set out [string range $data 0 [expr {$at - 1}]]$chunk[string range $data $at end]
if {[info exists ::env(PNG_MAX_BYTES)] && [string length $out] > $::env(PNG_MAX_BYTES)} {
  error "png_note: $file would be [string length $out] bytes, over $::env(PNG_MAX_BYTES)"
}
set f [open $file wb]
puts -nonewline $f $out
close $f
puts "png_note: $file, [string length $out] bytes"
