# ============================================================================
# settings.tcl : names that the functional patches rely on
# ============================================================================

# A new register takes the clock leaf, scan enable and chain position of the
# register whose name differs from its own by this map.
set eco_partner {.locked[ .committed[}
