# Synthesis of spike_router

# Read the arguments: output folder, then RTL files and +incdir+DIR words
set out_dir [lindex $argv 0]
set rtl_files {}
set rtl_options {}
foreach word [lrange $argv 1 end] {
  if {[string match +incdir+* $word]} {
    lappend rtl_options -include [string range $word 8 end]
  } else {
    lappend rtl_files $word
  }
}
if {$out_dir eq "" || ![llength $rtl_files]} {
  puts stderr "usage: gatesyn tools/synth.tcl OUT_DIR RTL_FILES.."
  exit 1
}
file mkdir $out_dir
puts "synth: [llength $rtl_files] RTL files into $out_dir"

# Pin the thread count so that runs repeat exactly
set_thread_count 4

# Read the slow corner, macros last
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams $::env(SRAMS)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# Read wires and cell sizes
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# Bar the cells that layout owns
# Map to plain flops only, because the scan step swaps each flop for its scan
# twin after the floorplan. Delay cells are left to hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Bar pads, bus keepers, three-state drivers and the clock gate without a test enable
set_dont_use -quiet {sg13g2_IOPad*}
set_dont_use {sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1}

# Read the design
if {[info exists env(OUT_DEPTH)] && $env(OUT_DEPTH) ne ""} {
  puts "synth: OUT_DEPTH $env(OUT_DEPTH)"
  lappend rtl_options -parameter OUT_DEPTH=$env(OUT_DEPTH)
}
read_rtl -top spike_router {*}$rtl_options $rtl_files

# Keep every register under its own name and polarity, since the sign-off RTL
# check pairs registers by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints, the level's own when SYNTH_SDC names them
set synth_sdc constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} { set synth_sdc $::env(SYNTH_SDC) }
puts "synth: constraints $synth_sdc"
read_sdc -read_dir /opt/signoff $synth_sdc

# Synthesize and write the netlist
synthesize -stages $out_dir/stages
write_netlist $out_dir/spike_router.v
puts "synth: wrote $out_dir/spike_router.v"

# Report results and the worst paths
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -group_path_count 50 > $out_dir/timing.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_check_types > $out_dir/design_rules.txt
report_cell_usage > $out_dir/cell_usage.txt

# Count cells by kind
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 registers 0 macros 0]
set area [dict create all 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  dict incr counts cells
  dict set area all [expr {[dict get $area all] + $cell_area}]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    dict set area macros [expr {[dict get $area macros] + $cell_area}]
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } elseif {[string match sg13g2_*df* $master]} {
    dict incr counts registers
  }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts inverters] - [dict get $counts ties]}]

# Write the counts
set summary [open $out_dir/counts.txt w]
dict for {name value} $counts {
  puts $summary [format "%-22s %10d" $name $value]
}
puts $summary [format "%-22s %10d" logic_cells $logic]
puts $summary [format "%-22s %10.1f" area_um2 [dict get $area all]]
puts $summary [format "%-22s %10.1f" cell_area_um2 [expr {[dict get $area all] - [dict get $area macros]}]]
puts $summary [format "%-22s %10.3f" worst_slack_ns [worst_slack -max]]
puts $summary [format "%-22s %10.3f" total_negative_slack_ns [total_negative_slack -max]]
close $summary
puts "synth: [dict get $counts cells] cells, $logic without buffers, inverters and ties"
