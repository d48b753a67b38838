# METAL-ONLY CHANGE OF THE 1.2 GHZ GRADE
# Read by eco/metal.tcl after the project's settings, for occ_metal_1200 and
# occ_eco_metal_1200 only.

# The read-hold flops and the logic that feeds their next state sit 25 um
# from the register block's main cluster, and the crossing from the register
# port into read_hold[2] kept 22.6 ps before routing with the OR there. The OR
# is taken nearest the flop, so that the old next state and the OR's output
# stay short.
set metal_read_or_at_load 1

# On occ_metal_1200, the gate of STATUS's word bits 4 and 5 was placed amid
# its three inputs and so 28 um from those registers, with the access term's
# cluster, and each register output took 7.9 fF more. The registers' paths
# keep least of the change's taps, and access runs to the main cluster for
# INFO anyway, so the gate is placed by the two registers alone.
set metal_driver_anchors {status_high {A B}}

# On occ_eco_metal_1200 the same taps cost the register port's existing read
# crossing into read_hold[0] 25 ps for 2.3 fF. The tie-break's INFO decode
# already has bits 2, 4 and 5 at zero with 500 ps of slack, so STATUS reads
# them from there and those three registers take no new load.
set metal_status_from_info_zeros 1
