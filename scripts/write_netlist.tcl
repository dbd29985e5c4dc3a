# routed Verilog of a saved database with its antenna diodes, without fillers, so that every node
# of the level's extraction has its pin: NETLIST_DB, NETLIST_OUT
read_db $::env(NETLIST_DB)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
  $::env(NETLIST_OUT)
