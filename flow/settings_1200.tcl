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

# TIE-BREAK ECO
# Slot 1 starts the tightest path of the ECO, so its flops are the strongest
# size too, and low threshold.
set eco_line_flops {SDFHx4 SDFHx4_L SDFHx1}
# The shared first-level decode with 16 loads was the worst path of the
# released ECO at 1.0 GHz and would miss 1.2 GHz by about 66 ps. Each tree
# takes a decode of its own, and each column of tree nodes reads slot 1
# through drivers of its own, so a slot 1 flop drives four loads rather than 19.
set eco_column_buffer BUFx4_L
set eco_column_inverter INVx3_L
set eco_decode_cell NOR2x1_L
set eco_decode_per_tree 1
# The greedy chain placement ran out of places on this base, where a chain
# meets a lane's branch at a single flop, and once mended it hung over 100 um
# of wire on an adder input and missed setup by 35 ps.
set eco_chain_placement flow
set eco_hold_rounds 3
