# No rows inside the macro halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Notch
# Global placement spreads cells over the core's bounding box, rows or not,
# so the notch also gets a hard placement blockage.
set half [expr {$::env(FLOORPLAN_BOX) / 2.0}]
create_blockage -region [list $half $half $::env(FLOORPLAN_BOX) $::env(FLOORPLAN_BOX)]
