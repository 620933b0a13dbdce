# Estimates by the extraction rules of the kit's flow, which sign-off extracts with
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
