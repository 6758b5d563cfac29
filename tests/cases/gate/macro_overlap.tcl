# Way 1 moved onto way 0
set block [ord::get_db_block]
set way0 [$block findInst [get_full_name [lindex [get_cells -hierarchical *way*u_macro] 0]]]
set way1 [$block findInst [get_full_name [lindex [get_cells -hierarchical *way*u_macro] 1]]]
$way1 setPlacementStatus PLACED
$way1 setOrient [$way0 getOrient]
$way1 setLocation [[$way0 getBBox] xMin] [expr {[[$way0 getBBox] yMin] + 2000}]
$way1 setPlacementStatus FIRM
