# Hold buffers that this mode and corner need

set hold_limit $::env(LIMIT_HOLD_BUFFER_PCT)
set hold_list $::env(CHECK_HOLD_LIST)
file delete $hold_list

# Standard-cell area and inserted buffers
# Hold repair names its buffers hold*, and delay cells serve hold alone, so
# both count. Fill, decap and tap cells are not standard-cell area here.
set cell_area 0.0
set inserted_area 0.0
set inserted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set cell [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
      || [regexp {fill|decap|tap} $cell]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* $cell]} {
    set inserted_area [expr {$inserted_area + $area}]
    lappend inserted [$inst getName] $cell $area
  }
}

# Needed buffers
# A buffer is needed where its worst hold slack, less its own delay, is
# negative. The delay is the step in early arrival across the buffer, so it
# carries the derate that the path sees. Each buffer is judged with the rest
# of its chain in place, so the count is a lower bound. A pin on no
# constrained hold path reports an infinite slack and needs no buffer.
set needed_area 0.0
set needed {}
set unread 0
foreach {name cell area} $inserted {
  set instance [sta::find_instance $name]
  set input [get_pins -of_objects $instance -filter "direction == input"]
  set output [get_pins -of_objects $instance -filter "direction == output"]
  if {[llength $input] != 1 || [llength $output] != 1} {
    incr unread
    note "hold buffer $name ($cell) has no single input and output"
    continue
  }
  set margin ""
  foreach transition {rise fall} {
    set slack [get_property $output slack_min_$transition]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set delay [expr {[get_property $output arrival_min_$transition]
                     - [get_property $input arrival_min_$transition]}]
    set without [expr {$slack - $delay}]
    if {$margin eq "" || $without < $margin} {
      set margin $without
    }
  }
  if {$margin ne "" && $margin < 0} {
    lappend needed $name $cell $area $margin
    set needed_area [expr {$needed_area + $area}]
  }
}

set inserted_count [expr {[llength $inserted] / 3}]
set needed_count [expr {[llength $needed] / 4}]
set inserted_pct [expr {$cell_area > 0 ? 100.0 * $inserted_area / $cell_area : 0.0}]
set needed_pct [expr {$cell_area > 0 ? 100.0 * $needed_area / $cell_area : 0.0}]
note [format "hold buffers inserted %d, %.0f um2, %.2f%% of %.0f um2 standard-cell area" \
  $inserted_count $inserted_area $inserted_pct $cell_area]
note [format "hold buffers needed %d, %.0f um2, %.2f%%" $needed_count $needed_area $needed_pct]

# Buffer list for the report
# Only a routed database with a built tree gets a list, so the merged report
# fails on a row that could not be judged.
if {!$routed} {
  note "hold repair is judged on the routed database only"
}
set judged [expr {$routed && $tree_built && $unread == 0}]
if {$judged} {
  set channel [open $hold_list w]
  puts $channel [format "cell_area %.3f" $cell_area]
  puts $channel [format "inserted %d %.3f" $inserted_count $inserted_area]
  foreach {name cell area margin} $needed {
    puts $channel [format "buffer %s %s %.3f %.3f" $name $cell $area $margin]
  }
  close $channel
}
check hold_buffer_pct [expr {$judged && $needed_pct <= $hold_limit}] \
  [format %.2f $needed_pct] $hold_limit
