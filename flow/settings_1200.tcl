# TIMING REPAIR
# Detailed routing and extraction took 6 ps of hold at the fast corner from the
# global-route estimate on the released layout, so the repair keeps 20 ps.
set repair_hold_margin 20
