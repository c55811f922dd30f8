# Lines of a metal change's patch list, as {line_number keyword field ...}. Fields are split on
# white space and kept as written, since names hold escaped brackets that a Tcl list would drop.
# A line of an unknown kind, or with the wrong number of fields, is an error, so that a misspelt
# line never passes as a comment.
proc read_patch_list { path } {
  if { ![file isfile $path] || ![file readable $path] } { error "$path is missing or unreadable" }
  set field_counts { use {3 -1} move {5 5} new {2 2} cut {3 -1} route {2 2} }
  set channel [open $path r]
  set lines {}
  set number 0
  while { [gets $channel line] >= 0 } {
    incr number
    set text [string trim [lindex [split $line #] 0]]
    if { $text eq "" } { continue }
    set fields [regexp -all -inline {\S+} $text]
    set keyword [lindex $fields 0]
    if { ![dict exists $field_counts $keyword] } {
      close $channel
      error "$path line $number is not a patch line: '$text'"
    }
    lassign [dict get $field_counts $keyword] least most
    if { [llength $fields] < $least || ($most > 0 && [llength $fields] > $most) } {
      close $channel
      error "$path line $number has [llength $fields] fields, which a $keyword line cannot have: '$text'"
    }
    lappend lines [list $number {*}$fields]
  }
  close $channel
  return $lines
}
