set odb build/fbc_chip/final/final.odb
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Only the core straps are deleted, the TopMetal2 stripes over 1,000 um long. The stripes to the
# pads and the ring stay, so the rail is still fed and analyze_power_grid measures the drop.
set deleted 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getWireShapeType] ne "STRIPE" || [[$box getTechLayer] getName] ne "TopMetal2"} continue
    if {[$box getDX] > 1000 * $dbu} {
      odb::dbSBox_destroy $box
      incr deleted
    }
  }
}
puts "deleted $deleted VDD TopMetal2 straps"

write_db $odb
