# Extra hold margin at the SRAM inputs
# The SRAM address and data inputs lost up to 0.17 ns of hold at the fast
# corner between the tree and the extracted routed layout (signoff-3),
# against 0.08 ns elsewhere. The repair sessions therefore scale the macros'
# hold checks by 1.2, which adds 0.08 to 0.17 ns there. Sign-off and the
# stage reports see the kit's figures.
set_timing_derate -early -cell_check 1.2 [get_lib_cells */RM_IHPSG13_*]
