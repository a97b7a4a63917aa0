# Supply connection of new cells

# Put the cells that this step added on VDD and VSS; the flow connects
# supplies only once the power grid is built and again at the very end.
global_connect
