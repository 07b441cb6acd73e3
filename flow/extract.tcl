# Extracted parasitics of a routed database, with its slack in one mode
# Run in a session of its own: extraction reorders the routed wires, and the
# database is not written back.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(EXTRACT_IN)
set ::clock_tree_built 1
read_sdc $::env(EXTRACT_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
file delete $::env(DESIGN_NAME).totCap
read_spef $::env(EXTRACT_SPEF)

# Slack and electrical violations
set report $::env(REPORTS_DIR)/[file rootname $::env(EXTRACT_IN)]_[file rootname [file tail $::env(EXTRACT_SDC)]]
report_check_types -max_slew -max_capacitance -violators > ${report}_electrical.rpt
set file [open ${report}_electrical.rpt]
set violations [regexp -all {VIOLATED} [read $file]]
close $file
puts [format "extracted %s, %s: setup %.3f ns (TNS %.1f), hold %.3f ns (TNS %.2f), %d slew and capacitance violations" \
  $::env(EXTRACT_IN) [file tail $::env(EXTRACT_SDC)] \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] $violations]
