# One flop's ground pin left unconnected
set flop [lindex [get_cells -hierarchical *local_time*] 0]
[[[ord::get_db_block] findInst [get_full_name $flop]] findITerm VSS] disconnect
