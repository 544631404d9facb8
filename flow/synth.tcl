yosys -import
source flow/settings/common.tcl
source flow/settings/synth.tcl

# LIBRARIES AS BLACK BOXES
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# READ RTL
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_top {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# COARSE AND FINE SYNTHESIS WITH HIERARCHY
set synth_args [list -top $design_top -noabc -extra-map $synth_extra_map]
if {$synth_booth} {
  lappend synth_args -booth
}
synth {*}$synth_args -run :fine
synth {*}$synth_args -run fine:
opt -purge

# Flops are renamed after the registers they hold, before mapping, so netlists and reports keep the RTL names
splitnets
yosys rename -wire t:*DFF*

# FLOPS
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints_file $build_dir/abc.constr
set handle [open $constraints_file w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_ff"
close $handle

set lib_args {}
foreach lib $slow_libs {
  foreach vt $synth_vt_flavours {
    if {[string match *_${vt}VT_* [file tail $lib]]} {
      lappend lib_args -liberty $lib
    }
  }
}
abc -D $synth_period_ps -script $abc_script -constr $constraints_file {*}$lib_args {*}$dont_use_args
opt_clean -purge

# WIDENED ARRAYS
# Memory inference packs some register arrays into wider words, and their flops then carry the word's index
# and bit. Each such flop is named here after its register of the RTL: word w, bit b of an array whose
# elements are n bits wide is element w * (word width / n) + b / n, bit b % n. The renaming comes after
# mapping, so that the mapped logic is the same as without it.
foreach {module array elements element_width word_width} $synth_widened_arrays {
  yosys cd $module
  set renamed {}
  foreach line [split [tee -q -s result.string select -list "c:${array}\\\[*"] "\n"] {
    set name [lindex [split $line /] end]
    if {![regexp "^[string map {[ \\[ ] \\]} $array]\\\[(\\d+)\\\]\\\[(\\d+)\\\](.*)\$" $name -> word bit suffix]} continue
    set element [expr {$word * ($word_width / $element_width) + $bit / $element_width}]
    lappend renamed [list $name "${array}\[$element\]\[[expr {$bit % $element_width}]\]$suffix"]
  }
  if {[llength $renamed] != $elements * $element_width} {
    error "widened array $array of $module: [llength $renamed] flops found, not [expr {$elements * $element_width}]"
  }
  foreach pair $renamed {
    yosys rename [lindex $pair 0] "[lindex $pair 0]\$widened"
  }
  foreach pair $renamed {
    yosys rename "[lindex $pair 0]\$widened" [lindex $pair 1]
  }
  yosys cd ..
}

# UNIT LIST
# The front end names each instance's module after its path (module$top.path), which gives the unit tree
set units {}
foreach module [tee -q -s result.string select -list-mod *] {
  if {![regexp "^(\\w+)\\\$$design_top\\.(.+)\$" $module -> base path]} continue
  if {$base in $unit_skip || [llength [split $path .]] > $unit_depth} continue
  lappend units [list $path $base]
}

# CELLS BY UNIT AND TYPE, before flattening: each module instance is a module of its own, so
# scripts/area_units.py can give cells and area by unit and by cell class
tee -q -o $report_dir/synth_hier_stat.txt stat {*}$lib_args

# FLATTEN
flatten -noscopeinfo
opt_clean -purge
splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# REPORTS
tee -o $report_dir/synth_check.txt check -mapped -assert
tee -q -o $report_dir/synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

proc unit_figures {selection} {
  upvar lib_args lib_args
  set count [tee -q -s result.string select -count {*}$selection]
  set text [tee -q -s result.string stat {*}$lib_args {*}$selection]
  set area 0.0
  regexp {Chip area[^0-9]*([0-9.]+)} $text -> area
  return [list [regsub -all {[^0-9]} $count {}] $area]
}

set handle [open $report_dir/synth_units.txt w]
puts $handle [format "%-40s %-22s %8s %10s" unit module cells area_um2]
foreach unit [lsort -index 0 $units] {
  lassign $unit name module
  set public [string map {[ \\[ ] \\]} $name]
  set private "\$flatten\\[join [split $public .] {.\\}]"
  lassign [unit_figures [list "$design_top/c:$public.*" "$design_top/c:$private.*"]] count area
  puts $handle [format "%-40s %-22s %8d %10.1f" $name $module $count $area]
}
lassign [unit_figures [list "$design_top/c:*"]] count area
puts $handle [format "%-40s %-22s %8d %10.1f" total "" $count $area]

# Vt mix, against the specification's SLVT limit
foreach vt $vt_flavours {
  lassign [unit_figures [list "$design_top/t:*_ASAP7_75t_$vt"]] count area
  puts $handle [format "%-40s %-22s %8d %10.1f" "${vt}VT cells" "" $count $area]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.tmp
file rename -force $build_dir/synth.v.tmp $build_dir/synth.v
