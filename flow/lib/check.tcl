source flow/lib/common.tcl
set mode $::env(CHECK_MODE)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [sdc_file $mode]}]
read_views
read_db $database

set results {}
proc record {name failures} {
  global results
  if {[llength $failures] == 0} {
    lappend results "PASS $name"
  } else {
    lappend results "FAIL $name: [llength $failures]: [lrange $failures 0 9]"
  }
}

# CONSTRAINTS MATCH THE DESIGN
utl::teeStringBegin
set read_error [catch {read_sdc $sdc} message]
set messages [utl::teeStringEnd]
set failures [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
if {$read_error} {
  lappend failures $message
}
record "constraints $sdc" $failures

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every
# gated flop unclocked in shift mode. The scan enable is freed here, as in the flow, so that
# those flops are checked; the timing in that mode is judged at sign-off.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $scan_enable]
}

# EVERY ENDPOINT CONSTRAINED
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks
set messages [string trim [utl::teeStringEnd]]
record "constrained endpoints" [expr {$messages eq "" ? {} : [split $messages "\n"]}]

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
set failures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "$name outside the die"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend failures "$name off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
record "macro placement ([llength $macros] macros)" $failures

# CELL PLACEMENT
utl::teeStringBegin
set placement_error [catch {check_placement -verbose} message]
set messages [utl::teeStringEnd]
record "cell placement" [expr {$placement_error ? [list $message] : {}}]

# SUPPLY CONNECTIONS
set failures {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
record "supply pins on VDD and VSS" $failures

foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net} message]
  record "power grid $net" [expr {$grid_error ? [list $message] : {}}]
}

# RESULT
set file [open $reports/check_$mode.txt w]
puts $file [join $results "\n"]
close $file
puts [join $results "\n"]
set failed [llength [lsearch -all $results FAIL*]]
if {$failed > 0} {
  utl::error FLW 30 "$failed checks failed"
}
