# Supplies of added cells

# Join the supply pins of port, scan and repair buffers by the grid's rules
global_connect
