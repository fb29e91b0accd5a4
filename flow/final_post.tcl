# ============================================================================
# final_post.tcl  Extracted timing at each corner
# ============================================================================
# The stock report reads the SPEF once, for the first corner only.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

foreach corner {slow fast} {
    puts "final: corner $corner"
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
}
