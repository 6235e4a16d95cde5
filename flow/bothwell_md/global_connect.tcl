# Cells that repair added join the supply nets
global_connect
