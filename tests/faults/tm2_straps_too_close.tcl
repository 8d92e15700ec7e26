set odb build/fbc_chip/final/final.odb
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]

# Two 8 um straps 3 um apart over 200 um, in the 44 um gap between the lowest VDD strap and the
# VSS strap above it, so that they are more than 5 um from every other TopMetal2 shape.
set x1 [expr {1000 * $dbu}]
set x2 [expr {1200 * $dbu}]
foreach {net_name y1} {VDD 410 VSS 421} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire $layer $x1 [expr {$y1 * $dbu}] $x2 [expr {($y1 + 8) * $dbu}] STRIPE
}

write_db $odb
