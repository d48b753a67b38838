# POWER REVISION
source [file join [file dirname [info script]] occ_shift.sdc]
