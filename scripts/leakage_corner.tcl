foreach name {LEAK_DB LEAK_CORNER} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set database $::env(LEAK_DB)
set corner $::env(LEAK_CORNER)
if {![file exists $database]} {
  puts "FAIL $database does not exist"
  exit 1
}
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) [file dirname $database]
}
source flow/settings/common.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# LIBERTY OF THE CORNER
# The kit's SRAM views exist at one corner only, so the macros keep their nominal leakage at every corner
suppress_message STA 1212
if {[catch {corner_libs $corner} cell_libs]} {
  puts "FAIL no $corner Liberty under $lib_dir: $cell_libs"
  exit 1
}
if {[llength $cell_libs] != 3 * 5} {
  puts "FAIL [llength $cell_libs] $corner cell libraries found under $lib_dir, 15 expected"
  exit 1
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# Operating point from each library's header, read without loading the whole file again
proc operating_point {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set header [read $channel 20000]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage] ||
      ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature]} {
    puts "FAIL no nominal voltage or temperature in $path"
    exit 1
  }
  return [format "%g V, %g C" $voltage $temperature]
}
set cell_points [lsort -unique [lmap lib $cell_libs {operating_point $lib}]]
set macro_points [lsort -unique [lmap lib $macro_libs {operating_point $lib}]]
if {[llength $cell_points] != 1} {
  puts "FAIL the $corner cell libraries disagree on their operating point: [join $cell_points {; }]"
  exit 1
}

# DESIGN
read_db $database
set db [ord::get_db]

# LEAKAGE BY INSTANCE
# Cells without Liberty must be fill or tap cells. A master is looked up once, and a block counts as a macro.
set scene [sta::cmd_scene]
set master_kinds [dict create]
set leakage [dict create cells 0.0 macros 0.0]
set counts [dict create cells 0 macros 0 physical 0]
set unmodelled [dict create]
foreach inst [sta::network_leaf_instances] {
  set ref [get_property $inst ref_name]
  if {![dict exists $master_kinds $ref]} {
    set master [$db findMaster $ref]
    if {$master eq "NULL"} {
      puts "FAIL instance [get_full_name $inst] has master $ref, which is in no LEF read"
      exit 1
    }
    set type [$master getType]
    if {[$master isBlock]} {
      dict set master_kinds $ref macros
    } elseif {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict set master_kinds $ref physical
    } else {
      dict set master_kinds $ref cells
    }
  }
  set kind [dict get $master_kinds $ref]
  dict incr counts $kind
  if {[$inst liberty_cell] eq "NULL"} {
    if {$kind ne "physical"} {
      dict incr unmodelled $ref
    }
    continue
  }
  set value [lindex [sta::instance_power $inst $scene] 2]
  if {![string is double -strict $value] || $value < 0 || $value != $value} {
    puts "FAIL leakage of [get_full_name $inst] ($ref) is $value"
    exit 1
  }
  dict set leakage $kind [expr {[dict get $leakage $kind] + $value}]
}
if {[dict size $unmodelled]} {
  dict for {ref number} $unmodelled {
    puts "FAIL $number instances of $ref have no Liberty at $corner"
  }
  exit 1
}
if {[dict get $counts cells] == 0 || [dict get $leakage cells] <= 0} {
  puts "FAIL no standard-cell leakage found in $database"
  exit 1
}

# REPORT
set cells_mw [expr {[dict get $leakage cells] * 1e3}]
set macros_mw [expr {[dict get $leakage macros] * 1e3}]
puts "Leakage of $database at $corner ([lindex $cell_points 0])"
puts [format "%-16s %8s %10s" part instances mW]
puts [format "%-16s %8d %10.3f" "standard cells" [dict get $counts cells] $cells_mw]
puts [format "%-16s %8d %10.3f  (views at [join $macro_points {; }], their only corner)" macros \
  [dict get $counts macros] $macros_mw]
puts [format "%-16s %8s %10.3f" total "" [expr {$cells_mw + $macros_mw}]]
puts "[dict get $counts physical] fill and tap cells carry no leakage in the kit's Liberty"
puts "LEAKAGE $corner cells_mw [format %.4f $cells_mw] macros_mw [format %.4f $macros_mw]"
