# The stitched chains drive scan_out, which the RTL ties low. The copy keeps
# scan_out as an inner wire, so that eqcheck compares the functional outputs.
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set before [string length $text]
regsub {\(\s*scan_out\s*,} $text {(} text
regsub {,\s*scan_out\s*\)} $text {)} text
regsub {,\s*scan_out\s*,} $text {,} text
regsub {\moutput\s+(\[[^\]]+\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text
if {[string length $text] == $before || [regexp {\moutput\s+(\[[^\]]+\]\s*)?scan_out\M} $text]} {
    puts stderr "unscan: no scan_out port in $source"
    exit 1
}

set file [open $target w]
puts -nonewline $file $text
close $file
