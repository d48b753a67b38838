# TWO-LANE DERIVATIVE
# The die is set from the derivative's first synthesis at 52% starting
# utilization, as the plan derives it.
set die_width 120.69
set die_height 241.38

# FLOORPLAN
# Lane k reads banks k and k + 2 of each buffer, so a lane's two bank rows
# are adjacent and the lanes meet in the middle of the channel.
set lane_count 2
set bank_row_order {0 2 1 3}

# TIMING REPAIR
# The worst setup path at a margin of 10 ps was a lane's cost adder, a ripple
# chain of twelve RVT full adders with short wires, which sign-off read at
# +68 ps. The repair keeps 40 ps in hand, as in the 1.2 GHz grade, so that it
# sizes and swaps that chain, and placement repair aims at 20 ps.
set place_setup_margin 20
set repair_setup_margin 40
set repair_hold_margin 10
# Hold repair before routing keeps 10 ps at the fast corner. After detailed
# routing the extracted layout shows the few ends that routing took below the
# routed target, and only those get more buffers.
set routed_hold_target 12
set routed_hold_script [file join [file dirname [info script]] route_hold.tcl]
