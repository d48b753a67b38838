# TIMING REPAIR
# Detailed routing and extraction took 6 ps of hold at the fast corner from the
# global-route estimate on the released layout, so the repair keeps 20 ps.
set repair_hold_margin 20

# PINS
# The grade is a drop-in replacement of the released block, so every pin keeps
# the released place and layer. The file is written from the released layout.
set pin_placement_file flow/pins_released.tcl
