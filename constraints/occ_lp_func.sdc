# POWER REVISION
# The power revision keeps every target of the released 1.0 GHz grade.
source [file join [file dirname [info script]] occ_func.sdc]
