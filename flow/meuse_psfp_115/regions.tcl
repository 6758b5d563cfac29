source $block_dir/strips.tcl

# CHANNEL REGIONS
# Each channel's registers are held inside it, and the logic between them follows them there. The legalizer
# keeps other cells out of a region, so repair cells join it later where they land in a channel.
foreach {channel patterns} $channel_cells {
  set region [odb::dbRegion_create $block $channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$channel_box($channel)
  set members 0
  foreach cell [get_cells $patterns] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    $region addInst $inst
    incr members
  }
  puts "region $channel: $members cells"
}
source $flow_lib/region_grow.tcl

# READ DATA NETS
# SRAM read data is registered at the macro pins with nothing in front, and 6.6 ns of the period go to the
# macro's clock-to-output, so the nets from the data outputs to their capture registers weigh more in global
# placement and pull the registers to their pins.
set weighted 0
foreach {strip pattern} $strips {
  foreach iterm [$strip_macro($strip) getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setWeight $read_data_weight
      incr weighted
    }
  }
}
puts "read data: $weighted nets weighted $read_data_weight"
