# hornshark-fca scan capture mode
# The capture cycles of a scan test: test_mode high, so the scan clock
# reaches all four trees through the clock muxes, and scan_en low, so every
# register takes its functional input and every clock gate its functional
# enable. The shift constraints are read first and scan_en is then set low;
# the clock, derates, slew limit, drivers, loads and port budgets are the
# shift mode's. The sign-off's modes are func and shift; this mode is timed
# by the own checks (scripts/signoff_own.sh).

source [file join [file dirname [info script]] hornshark_fca_shift.sdc]
set_case_analysis 0 [get_ports scan_en]
