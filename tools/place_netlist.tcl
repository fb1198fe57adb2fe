# ============================================================================
# place_netlist.tcl : netlist of a placed database, for eqcheck
# ============================================================================

# Run by laypnr with DB and NETLIST in the environment. Taps and fill have no
# function, so the netlist leaves them out.

read_db $::env(DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
