# SPEED GRADE
# The 1.2 GHz grade keeps the released constraints and changes only the core
# clock and the bound on resets and crossings, which must stay inside one cycle.
set core_period 833
set asynchronous_bound 800

source [file join [file dirname [info script]] occ_func.sdc]
