# LIBRARY VIEWS
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach macro $macro_masters { read_lef $kit_macro_lef_dir/$macro.lef }

read_liberty $kit_cell_lib(slow)
foreach macro $macro_masters { read_liberty $kit_macro_lib_dir/${macro}_$kit_macro_corner(slow).lib }

# CELL LISTS
proc read_list {path} {
  set file [open $path]
  set lines [lrange [split [string trim [read $file]] "\n"] 1 end]
  close $file
  return $lines
}
set_dont_use [read_list $flow_lib/cells_dont_use.txt]
set clock_cells [read_list $flow_lib/cells_clock.txt]
set scan_twins [dict create]
foreach line [read_list $flow_lib/cells_scan.txt] { dict set scan_twins [lindex $line 0] [lrange $line 1 end] }
