# Supply pins of the cells that placement added
# The flow connects them only in its final report, so the placed database
# would otherwise show thousands of open VDD and VSS pins.

global_connect
