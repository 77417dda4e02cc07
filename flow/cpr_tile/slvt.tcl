# THRESHOLD VOLTAGES
# Repair swaps late cells to SLVT, which may make up at most 32% of the cells.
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
if {$fast > 0.32 * $cells} {
  error "over 32% of the cells are SLVT"
}
