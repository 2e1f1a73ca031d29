# every corner at once, so that each port budget's reference register is the one nearest the mean at all three
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(OUTPUT).part.raw

# With several corners loaded the writer names the slow library of each driving cell, which no session at
# another corner holds, so the cell is left to be found in the library of the corner that is loaded.
set file [open $::env(OUTPUT).part.raw]
set text [read $file]
close $file
file delete $::env(OUTPUT).part.raw
set lines {}
foreach line [split $text \n] {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library [^ ]+} $line {} line
  }
  lappend lines $line
}
set text [join $lines \n]
set file [open $::env(OUTPUT).part w]
puts -nonewline $file $text
close $file

# The written file must stand alone, and every port budget must keep its reference register, or the budget
# would count from the bare clock edge and lose the tree's latency.
set commands [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*#}] \n]
foreach word {source at_mean_arrival mean_clock_arrival} {
  if {[regexp "\\m$word\\M" $commands]} {
    error "$::env(OUTPUT): the written constraints still hold '$word'"
  }
}
set budgets 0
foreach line [split $commands \n] {
  if {[regexp {^set_(input|output)_delay .*-clock } $line]} {
    incr budgets
    if {![string match "*-reference_pin*" $line]} {
      error "$::env(OUTPUT): a port budget without its reference register: $line"
    }
  }
}
if {$budgets == 0} {
  error "$::env(OUTPUT): no port budget written"
}
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
puts "handoff_sdc: $mode, $budgets port budgets, each against its reference register"
