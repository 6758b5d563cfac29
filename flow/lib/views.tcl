# LIBRARY VIEWS
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach macro $macro_masters { read_lef $kit_macro_lef_dir/$macro.lef }

# A stage that repairs hold sets view_corners to slow and fast before it sources this file.
if {![info exists view_corners]} { set view_corners slow }
set corner_option {}
if {[llength $view_corners] > 1} { define_corners {*}$view_corners }
foreach corner $view_corners {
  if {[llength $view_corners] > 1} { set corner_option [list -corner $corner] }
  read_liberty {*}$corner_option $kit_cell_lib($corner)
  foreach macro $macro_masters { read_liberty {*}$corner_option $kit_macro_lib_dir/${macro}_$kit_macro_corner($corner).lib }
}

# CELL LISTS
proc read_list {path} {
  set file [open $path]
  set lines [lrange [split [string trim [read $file]] "\n"] 1 end]
  close $file
  return $lines
}
# The block's settings may name another list of cells kept out of every step.
if {![info exists dont_use_list]} { set dont_use_list cells_dont_use.txt }
set_dont_use [read_list $flow_lib/$dont_use_list]
set clock_cells [read_list $flow_lib/cells_clock.txt]
set scan_twins [dict create]
foreach line [read_list $flow_lib/cells_scan.txt] { dict set scan_twins [lindex $line 0] [lrange $line 1 end] }
