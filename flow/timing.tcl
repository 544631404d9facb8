# While the SDC is read, an object query that matches nothing is an error, so such a constraint stops the flow.
# The tools' own queries are lenient again afterwards.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
namespace eval ::lenient {}
foreach command $queries {
  rename ::$command ::lenient::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::lenient::COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}

set mode [lindex $sdc_modes 0]
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set ::scan_package $scan_package
set failed [catch {
  foreach sdc [dict get $sdc_modes $mode] {
    read_sdc $sdc
  }
} message]

foreach command $queries {
  rename ::$command {}
  rename ::lenient::$command ::$command
}
if {$failed} {
  error $message
}

# The endpoints that check_setup finds untimed in this mode
proc unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set lines [split [sta::redirect_string_end] \n]
  set listing [lsearch -all -inline -regexp $lines {^\s+\S}]
  return [lmap line $listing {string trim $line}]
}
