# ============================================================================
# extract.tcl : parasitics of a final layout
# ============================================================================

source $env(FLOW_COMMON)/setup.tcl

extract_parasitics -ext_model_file $env(FLOW_RCX_RULES)
write_spef $env(FLOW_SPEF)
