# ============================================================================
# handoff.tcl : final netlists and parasitics of one level
# ============================================================================

set level   $::env(LEVEL)
set build   $::env(BUILD)
set handoff $::env(HANDOFF)
source $::env(TECH)/tech.tcl
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_db $build/7_final.odb

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

write_verilog -remove_cells $physical_only $handoff/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $handoff/$level.pg.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit's extraction rules hold a single model, so the slow and the fast
# corner's files are one extraction, as sign-off reads it at both.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/${level}_ss.spef
write_spef $handoff/${level}_ff.spef
