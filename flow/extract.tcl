source flow/common.tcl
read_db $build/route.odb
read_libraries
set_parasitics

# in a session of its own, because extraction drops the router's patches from the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
