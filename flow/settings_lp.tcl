# POWER REVISION
# FLOORPLAN
# The die is the released one. The power revision's netlist, with both
# changes and the clock gates, fills 52.6% of its core at the floorplan, where
# the released netlist filled 52%, so the starting utilization is checked
# against that figure.
set core_utilization 0.526

# PINS
# The power revision is a drop-in replacement of the released block, so every
# pin keeps the released place and layer.
set pin_placement_file flow/pins_released.tcl

# CLOCK TREE
# Each SRAM clock pin has a clock gate of its own. The gate stands at its
# macro and drives the pin alone, and the tree balances the pin with the
# gate's delay counted.
set macro_gate_placement 1
set macro_gate_cell ICGx4_ASAP7_75t_L
# The staged and committed configuration, the tile descriptors and the
# relaxing penalties are clocked behind gates that open only when they load.
set group_gate_patterns {regs.staged_gate.* regs.config_gate.* sequencer.descriptor_gate.* sequencer.penalty_gate.* ingest.above_gate_0.* ingest.above_gate_1.* ingest.slot_gate.*}

# DESIGN REPAIR
# scan_mode reaches the test enable of 26 clock gates across the die. Under
# its case analysis the repair left an INVx1 on 29 fF there, 458 ps of slew at
# SS in sign-off against the limit of 320 ps.
set repair_case_ports {scan_mode}

# TIMING REPAIR
# Hold repair before routing keeps 10 ps at the fast corner. After detailed
# routing the extracted layout shows the few ends that routing took below the
# routed target, and only those get more buffers.
set repair_hold_margin 10
set routed_hold_target 12
set routed_hold_script [file join [file dirname [info script]] route_hold.tcl]
