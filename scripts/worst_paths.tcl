#!/usr/bin/env tclsh
# usage: worst_paths.tcl OUT... (folders of sign-off timing runs)

set modes {func shift mbist}
set checks {setup slow_1p08V_125C hold fast_1p32V_m40C}

# report rows as {delay time description}
proc rows {lines} {
  set found {}
  foreach line $lines {
    set numbers {}
    set text [string trim $line]
    while {[regexp {^(-?[0-9]+\.[0-9]+|[0-9]+)\s+(.*)$} $text -> number rest]} {
      lappend numbers $number
      set text $rest
    }
    if {[llength $numbers] < 2} continue
    lappend found [list [lindex $numbers end-1] [lindex $numbers end] $text]
  }
  return $found
}

proc pin_rows {section} {
  lmap row $section { if {![regexp {^[v^] } [lindex $row 2]]} continue; set row }
}

proc value {section label} {
  foreach row $section {
    if {[regsub {^[v^] } [lindex $row 2] {}] eq $label} { return [lindex $row 0] }
  }
  return ""
}

# one path: names, slack and the pieces of its arrival and required times
proc path {block} {
  set lines [split $block \n]
  regexp -line {^Startpoint: (\S+)} $block -> start
  regexp -line {^Endpoint: (\S+)} $block -> end
  regexp -line {^Path Group: (\S+)} $block -> group
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $block -> slack]} { error "no slack in path to $end" }
  set arrival_at [lsearch -regexp $lines {data arrival time$}]
  set required_at [lsearch -regexp $lines {data required time$}]
  if {$arrival_at < 0 || $required_at < 0} { error "no arrival or required time in path to $end" }
  set launch [rows [lrange $lines 0 $arrival_at-1]]
  set capture [rows [lrange $lines $arrival_at+1 $required_at-1]]
  set launch_pins [pin_rows $launch]
  set capture_pins [pin_rows $capture]
  set edge [lindex $launch 0 1]
  set capture_edge [lindex $capture 0 1]

  # the launch clock ends at the startpoint's clock pin, or for a port where its outside delay begins
  set outside [value $launch "input external delay"]
  if {$outside ne ""} {
    set at [lsearch -regexp -index 2 $launch {input external delay$}]
    lassign [lindex $launch $at] delay time
    set launch_clock [expr {$time - $delay - $edge}]
    set data_start $time
    set data_rows [pin_rows [lrange $launch $at+1 end]]
  } else {
    set at -1
    foreach row $launch {
      incr at
      set name [regsub {^[v^] } [lindex $row 2] {}]
      if {[string first "$start/" $name] == 0} break
    }
    if {[string first "$start/" $name] != 0} { error "no clock pin of $start in path to $end" }
    set time [lindex $launch $at 1]
    set launch_clock [expr {$time - $edge}]
    set data_start $time
    set data_rows [pin_rows [lrange $launch $at+1 end]]
  }
  set data [expr {[lindex $launch_pins end 1] - $data_start}]
  set largest [lrange [lsort -real -decreasing -index 0 $data_rows] 0 2]

  set capture_clock [expr {[llength $capture_pins] ? [lindex $capture_pins end 1] - $capture_edge : 0.0}]
  dict create start $start end $end group $group slack $slack \
    pin [regsub { \(.*$} [lindex $launch_pins end 2] {}] \
    launch_clock $launch_clock data $data stages [expr {[llength $data_rows] - 1}] largest $largest outside $outside \
    capture_clock $capture_clock capture_pin [regsub {^[v^] } [regsub { \(.*$} [lindex $capture_pins end 2] {}] {}] \
    uncertainty [value $capture "clock uncertainty"] crpr [value $capture "clock reconvergence pessimism"] \
    library [concat [value $capture "library setup time"] [value $capture "library hold time"]] \
    output [value $capture "output external delay"]
}

proc paths {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach block [lrange [split [regsub -all -line {^Startpoint: } $text "\x01Startpoint: "] \x01] 1 end] {
    lappend found [path $block]
  }
  if {![llength $found]} { error "no path in $file" }
  return $found
}

proc ns {value} { format %.3f $value }

proc show {path} {
  set stages [lmap row [dict get $path largest] {
    set name [regsub {^[v^] } [lindex $row 2] {}]
    format "%s %s" [ns [lindex $row 0]] $name
  }]
  puts "  [ns [dict get $path slack]]  [dict get $path start]"
  puts "         -> [regsub {^[v^] } [dict get $path pin] {}]"
  set launch "launch clock [ns [dict get $path launch_clock]]"
  if {[dict get $path outside] ne ""} { append launch ", input delay [ns [dict get $path outside]]" }
  set cells [dict get $path stages]
  puts "         $launch, data [ns [dict get $path data]] through $cells [expr {$cells == 1 ? "cell" : "cells"}]"
  foreach stage $stages { puts "           $stage" }
  set capture "capture clock [ns [dict get $path capture_clock]] at [dict get $path capture_pin]"
  foreach {key label} {library "library check" output "output delay" uncertainty "uncertainty" crpr "CRPR"} {
    if {[dict get $path $key] ne ""} { append capture ", $label [ns [dict get $path $key]]" }
  }
  puts "         $capture"
}

# Recovery and removal checks (the asynchronous group) are shown apart, since they are neither setup nor hold.
if {![llength $argv]} { error "usage: worst_paths.tcl OUT..." }
foreach out $argv {
  foreach mode $modes {
    foreach {check corner} $checks {
      set file [file join $out timing $mode $corner $check.rpt]
      if {![file exists $file]} { error "missing $file" }
      set all [lsort -real -index 1 [lmap path [paths $file] { list $path [dict get $path slack] }]]
      set timed [lmap entry $all { if {[dict get [lindex $entry 0] group] eq "asynchronous"} continue; lindex $entry 0 }]
      set reset [lmap entry $all { if {[dict get [lindex $entry 0] group] ne "asynchronous"} continue; lindex $entry 0 }]
      puts "[file tail $out] $mode $corner $check"
      foreach path [lrange $timed 0 2] { show $path }
      if {[llength $reset]} {
        set worst [lindex $reset 0]
        puts "  asynchronous: [ns [dict get $worst slack]] from [dict get $worst start] to [dict get $worst end]"
      }
      puts ""
    }
  }
}
