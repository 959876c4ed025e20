set_thread_count $::env(THREADS)
read_db $::env(INPUT)

# the kit's rules are nominal; the slow and fast corners take max and min RC about 11% either side
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/typ.spef
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $::env(BUILD_DIR)/slow.spef
# each factor applies to the extracted values, not to the last adjustment
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $::env(BUILD_DIR)/fast.spef
