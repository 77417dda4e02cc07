# THRESHOLD VOLTAGES
# Repair swaps late cells to SLVT, which may make up at most 32% of the cells. Where the release lets repair go
# further ahead of the threshold recovery, the stages before it hold the share to slvt_interim_limit instead.
set slvt_share [expr {[info exists ::slvt_final] ? 0.32 : $slvt_interim_limit}]
set cells 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr fast
  }
}
puts [format "SLVT: %d of %d cells (%.1f%%)" $fast $cells [expr {100.0 * $fast / $cells}]]
if {$fast > $slvt_share * $cells} {
  error [format "over %.0f%% of the cells are SLVT" [expr {100 * $slvt_share}]]
}
