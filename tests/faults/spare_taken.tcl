set odb build/fbc_chip/final/final.odb
read_db $odb
set block [ord::get_db_block]

# The select of one spare multiplexer moved from its tie net to an encoder register's output, as a
# metal change that took the spare would leave it.
set spare [$block findInst spare_03_mux2_0]
foreach inst [$block getInsts] {
  if {[string match u_core.u_encoder.* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} break
  }
}
set select [$spare findITerm S]
set tie [$select getNet]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$select disconnect
$select connect $net
$tie setDoNotTouch 1
$spare setDoNotTouch 1

write_db $odb
