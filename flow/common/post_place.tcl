# Supply pins of the cells that placement repair added
# Repair buffers come in after the grid was connected, so their VDD and VSS
# pins stay loose until global_connect runs again.
global_connect
