# Hold buffer area against the standard-cell area

set hold_limit $::env(LIMIT_HOLD_BUFFER_PCT)

# Hold repair names its buffers hold*, and delay cells serve hold alone, so
# both count. Fill, decap and tap cells are not standard-cell area here.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set cell [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
      || [regexp {fill|decap|tap} $cell]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* $cell]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
set hold_pct [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
note [format "hold cells %d, %.0f um2 of %.0f um2 standard-cell area" $hold_cells $hold_area $cell_area]
if {!$routed} {
  note "hold repair is judged on the routed database only"
}
check hold_buffer_pct [expr {$routed && $tree_built && $hold_pct <= $hold_limit}] \
  [format %.2f $hold_pct] $hold_limit
