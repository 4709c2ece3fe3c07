# 1.2 GHz grade: settings read over flow/settings.tcl
# The outline, pins, grid and macro band are release 1.2's, held by the
# settings that this file leaves alone.

# constraints
set SDC_SUFFIX _1g2
