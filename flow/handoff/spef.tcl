set platform $::env(PLATFORM_DIR)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
# The via resistances of setRC.tcl need command units, which a Liberty file sets.
read_liberty $::env(HANDOFF_UNITS_LIB)
read_def $::env(HANDOFF_DEF)
source $platform/setRC.tcl

# EXTRACTION
# The platform's rules hold a single model, which every corner reads, so one extraction serves
# each corner's file.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $::env(HANDOFF_OUT)_$corner.spef
}
