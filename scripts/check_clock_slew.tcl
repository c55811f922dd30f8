set files $::env(SLEW_SDCS)

proc finish { verdict message } {
  puts "$verdict $message"
  exit [expr { $verdict eq "FAIL" }]
}

if { [llength $files] == 0 } { finish FAIL "clock-pin slew: no constraints were given" }

# CLOCK SLEW LIMITS
# Continued lines are joined first, so that a split command is still found.
set limits {}
foreach path $files {
  if { ![file readable $path] } { finish FAIL "clock-pin slew: $path is missing" }
  set source [open $path]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set number 0
  foreach line [split $text \n] {
    incr number
    set command [string trim [lindex [split $line #] 0]]
    if { [regexp {^set_max_transition\s} $command] && [regexp -- {-clock_path\M} $command] } {
      lappend limits "[file tail $path] ($command)"
    }
  }
}

# A limit needs a measure at every corner and mode on the final layout, which this project
# does not have yet, so a limit fails here until one is written.
if { [llength $limits] > 0 } {
  finish FAIL "clock-pin slew: the constraints limit clock slew but no measure is written: [join $limits {; }]"
}
finish N/A "clock-pin slew: no set_max_transition -clock_path in [join [lmap path $files { file tail $path }] {, }], so the constraints set no clock slew limit and the check does not apply"
