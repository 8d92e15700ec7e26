set odb build/fbc_chip/final/final.odb
read_db $odb
set block [ord::get_db_block]

# The scan cell that drives a net, through buffers, delay cells and inverters.
proc scan_source {net} {
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    set master [[$inst getMaster] getName]
    if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_dlygate*} $master] && \
        ![string match {sg13g2_inv_*} $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

set donor_out [[$block findInst {u_core.u_scan_port.g_chain\[1\].u_mux}] findITerm A1]
set taker_out [[$block findInst {u_core.u_scan_port.g_chain\[2\].u_mux}] findITerm A1]

# LAST TEN CELLS OF CHAIN 1
set first [scan_source [$donor_out getNet]]
for {set count 1} {$count < 10} {incr count} {
  set first [scan_source [[$first findITerm SCD] getNet]]
}
set first_in [$first findITerm SCD]

# The three scan nets are rotated, so the ten cells follow the end of chain 2 and chain 1 ends
# before them. Both chains are clocked by core_clk alone, so only the chain balance is broken.
set before_block [$first_in getNet]
set block_end [$donor_out getNet]
set taker_end [$taker_out getNet]
foreach iterm [list $first_in $donor_out $taker_out] { $iterm disconnect }
$first_in connect $taker_end
$taker_out connect $block_end
$donor_out connect $before_block
puts "moved [$first getName] and the nine cells after it from the end of chain 1 to the end of chain 2"

write_db $odb
