# Functional ECO on a routed database: the design takes on a new netlist. Cells and wires that still
# serve stay; the cells that the new netlist adds get a place near their pins, which the caller
# legalizes with every other cell locked. Returns the number of nets whose pins changed.
proc eco_take_netlist {netlist} {
  return [update_netlist $netlist]
}
