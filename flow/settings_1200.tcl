# TIMING REPAIR
# With the released margins the grade met setup by 18 ps after extraction, on
# the ingest argmin. The repair keeps 40 ps in hand, so that the ECO and the
# extraction find room, and the placement repair aims at 20 ps.
set place_setup_margin 20
set repair_setup_margin 40

# PINS
# The grade is a drop-in replacement of the released block, so every pin keeps
# the released place and layer. The file is written from the released layout.
set pin_placement_file flow/pins_released.tcl

# POWER GRID
# The label plane and the east bank column lie east of the last M9 strap of
# either rail, so their current runs sideways on M8 and M7, and the label plane
# read the worst drop. M8 carries no signals, so its pitch is halved over the
# whole core, and M7 gets a strap pair between the regular ones east of the
# last M9 straps.
set extra_straps {
  M8 {1.6 1.0 21.6 14.8 0}
  M7 {0.544 0.192 10.8 115.4 2}
}
