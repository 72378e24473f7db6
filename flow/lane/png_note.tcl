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
# A tEXt chunk named Comment before IEND, so that a copied picture says
# which run made it.
set at [expr {$iend - 4}]
set body "tEXtComment\x00[encoding convertto iso8859-1 $text]"
set crc [zlib crc32 $body]
set chunk [binary format I [expr {[string length $body] - 4}]]$body[binary format I $crc]
set out [string range $data 0 [expr {$at - 1}]]$chunk[string range $data $at end]
# PNG_MAX_BYTES caps the file's size; unset, there is no cap.
if {[info exists ::env(PNG_MAX_BYTES)] && [string length $out] > $::env(PNG_MAX_BYTES)} {
  error "png_note: $file would be [string length $out] bytes, over $::env(PNG_MAX_BYTES)"
}
set f [open $file wb]
puts -nonewline $f $out
close $f
puts "png_note: $file, [string length $out] bytes"
