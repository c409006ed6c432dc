# the router's own command: evens out the standing clock trees on the routed wires, routes the nets it
# changed and extracts them again, judged by skew alone
repair_clock_tree -no_timing -max_skew $::env(DLMAP_ECO_CLOCK_SKEW) -judge_by skew \
    -extract_args "-ext_model_file $::env(DLMAP_ECO_RULES)"
