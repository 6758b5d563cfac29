# KIT VIEWS
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set kit_macro_lef_dir $kit_root/sg13g2_sram/lef
set kit_macro_lib_dir $kit_root/sg13g2_sram/lib
set kit_site CoreSite

# CORNERS
# The SRAM views name their fast corner at -55 C, the cells at -40 C.
set kit_cell_lib(slow) $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit_cell_lib(typical) $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit_cell_lib(fast) $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set kit_macro_corner(slow) slow_1p08V_125C
set kit_macro_corner(typical) typ_1p20V_25C
set kit_macro_corner(fast) fast_1p32V_m55C

# SUPPLIES
set kit_power_net VDD
set kit_ground_net VSS
