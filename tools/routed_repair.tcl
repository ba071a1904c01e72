# Repair on extracted routes with laypnr

repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $extraction_rules]
