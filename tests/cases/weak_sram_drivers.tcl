# Weak SRAM input drivers

# Swap the buffers that drive U2's inputs for the smallest one
# The pin buffers are marked dont-touch, which would refuse the swap, so the
# mark is cleared first.
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
set macro [$block findInst {u_phase_unwrap.g_bank[2].u_sram.u_macro}]
set swapped 0
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL"} {
    continue
  }
  foreach driver [$net getITerms] {
    set inst [$driver getInst]
    if {[$driver isOutputSignal] && [regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      $inst swapMaster $weak
      incr swapped
    }
  }
}
puts "case: $swapped buffers at the inputs of [$macro getName] swapped for buf_1"
