# ======================================================================
# global_connect.tcl    Supply pins of cells added since the grid
# ======================================================================

# Buffers that placement and repair insert come without supply nets, and
# the stock flow connects them only at the final report
global_connect
