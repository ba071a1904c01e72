# Extraction in the sign-off's setting

source flow/settings.tcl
source flow/settings_route.tcl

# Read the layout from its DEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# Extract with the kit's rules and via resistances
# The database carries the flow's via resistances, a tenth of the kit's.
dict for {layer ohms} $signoff_cut_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $signoff_rules
write_spef $::env(EXTRACT_SPEF)
