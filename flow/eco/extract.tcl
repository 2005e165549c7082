# ============================================================================
# extract.tcl  Parasitics of a routed top database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

if {![file exists $::env(ECO_DB)]} {
  error "database $::env(ECO_DB) does not exist"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_DB)

# The platform's RC settings give the via layers of the database their
# resistance, which the extraction reads, as in the flow's final report
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(ECO_SPEF)
