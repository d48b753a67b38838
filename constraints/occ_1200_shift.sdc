# SPEED GRADE
# Shift runs at 100 MHz in both grades. Only the bound on resets and crossings
# follows the faster core clock.
set asynchronous_bound 800

source [file join [file dirname [info script]] occ_shift.sdc]
