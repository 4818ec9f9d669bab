# Supply pins of the cells that placement added

# The flow would connect them only in its final report.
global_connect
