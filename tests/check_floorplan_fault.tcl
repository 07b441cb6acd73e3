# The floorplan check must refuse a database with planted faults, each by its own message

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {pattern} {
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  puts "FAIL no instance matches $pattern"
  exit 1
}

proc literal {text} {
  regsub -all {\W} $text {\\&}
}

proc load_on {net pin} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  return ""
}

# Bank turned
# Bank 4 goes from R90 to R270, so that its pins face west, away from its
# channel, while its footprint stays where it was.
set bank [find_inst {^g_bank\\?\[4\\?\]\.u_bank\.u_sram\.u_macro$}]
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient R270
$bank setLocation $x $y
$bank setPlacementStatus LOCKED

# Bank off the tracks
# Bank 1 moves 0.2 um north, so that no Metal2 track row passes through its
# pins.
set shifted [find_inst {^g_bank\\?\[1\\?\]\.u_bank\.u_sram\.u_macro$}]
$shifted setPlacementStatus PLACED
lassign [$shifted getOrigin] x y
$shifted setOrigin $x [expr {$y + 200}]
$shifted setPlacementStatus LOCKED

# Cell fixed in a halo
# Legalization would move a placed cell out of the halo, so the first
# standard cell of the block is fixed 5 um west of bank 0, where it heads
# the list of cells in halos.
set halo_bank [find_inst {^g_bank\\?\[0\\?\]\.u_bank\.u_sram\.u_macro$}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set intruder $inst
    break
  }
}
set box [$halo_bank getBBox]
$intruder setLocation [expr {[$box xMin] - 5 * $dbu - [[$intruder getMaster] getWidth]}] \
  [expr {[$box yMin] + 20 * $dbu}]
$intruder setPlacementStatus FIRM

# Chain link cut
# The second register of chain 2 loses its scan input.
set net [[$block findBTerm "scan_in\[2\]"] getNet]
set buffer [[load_on $net A] getInst]
set first [[load_on [[$buffer findITerm X] getNet] SCD] getInst]
set second [load_on [[$first findITerm Q] getNet] SCD]
$second disconnect

# Lockup latch bypassed
# The register behind the first lockup latch takes the latch's input
# directly, and the latch is left hanging.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
    set latch $inst
    break
  }
}
set latch_input [[$latch findITerm D] getNet]
set behind [load_on [[$latch findITerm Q] getNet] SCD]
[$latch findITerm D] disconnect
$behind disconnect
$behind connect $latch_input

# Scan enable lost
# The first scan flop of the block loses its SCE pin.
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    set enable_flop $inst
    break
  }
}
[$enable_flop findITerm SCE] disconnect

# Pins on TopMetal2
set top [$tech findLayer TopMetal2]
foreach name {ts_gray\[0\] VDD} {
  set bpin [lindex [[$block findBTerm [string map {\\ {}} $name]] getBPins] 0]
  set shape [lindex [$bpin getBoxes] 0]
  odb::dbBox_create $bpin $top [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

set faulty $::env(OBJECTS_DIR)/floorplan_fault.odb
write_db $faulty

# Checker run
# The utilization limit and the lowest routing layer are planted through
# the environment.
set ::env(CHECK_ODB) $faulty
set ::env(LIMIT_UTILIZATION_PCT) 30
set ::env(MIN_ROUTING_LAYER) Metal3
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
set checker [file join [file dirname [info script]] .. scripts check_floorplan.tcl]
set status [catch {exec openroad -no_init -no_splash -threads $threads -exit $checker 2>@1} output]
puts $output
if {!$status} {
  puts "FAIL the floorplan check passed the planted faults"
  exit 1
}

# Expected messages
set expected [list \
  "turned bank" {g_bank.*4.*is R270, planned R90} \
  "bank off the tracks" {346 pins of g_bank.*1.* off the Metal2 tracks} \
  "cell fixed in a halo" "standard cells in macro halos: [literal [$intruder getName]]" \
  "utilization limit" {utilization [0-9.]+% of the free L is above 30%} \
  "chain link cut" "chain 2 ends at [literal [$first getName]] after 1 elements without reaching scan_out" \
  "unchained registers" {scan flops in no chain} \
  "lockup latch bypassed" "chain 7 passes from clk_\\w+ to clk_\\w+ at [literal [[$behind getInst] getName]] without a lockup latch" \
  "scan enable" "SCE pins not driven from scan_en: [literal [$enable_flop getName]]/SCE" \
  "signal pin" {signal pins with shapes above Metal5: ts_gray\[0\] \(TopMetal2\)} \
  "supply pin" {supply pins with TopMetal2 shapes: VDD} \
  "routing layers" {signal pins outside the routing layers: .*\(Metal2\)}]
set missed 0
foreach {fault pattern} $expected {
  if {[regexp -line "^FAIL .*$pattern" $output]} {
    puts "PASS refused: $fault"
  } else {
    puts "FAIL not refused: $fault"
    incr missed
  }
}
if {$missed} {
  exit 1
}
puts "PASS the floorplan check refused every planted fault"
