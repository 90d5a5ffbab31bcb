# gatesyn script for the chip; run by tools/flow.mk as `gatesyn tools/synth.tcl`

set out_dir $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# libraries, macro views last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)

# Pads stand only where the RTL names them and must never serve as buffers. Every
# reset flop maps to sg13g2_dfrbpq_1, which the floorplan swaps for its scan twin
# sg13g2_sdfrbpq_1, so the other flops and the scan flops stay out of the logic.
set_dont_use {sg13g2_IOPad* sg13g2_sdfrbp* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_lgcp_1 sg13g2_sighold}

# sources, with the top and the defines of the build
set top $env(SYNTH_TOP)
set defines {}
foreach define $env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top -unit_per_file {*}$defines {*}$env(SYNTH_FILES)

# names and registers
# Every module keeps its name on its cells, so that the floorplan can find units by path.
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints, read as synthesis sees them (see the functional SDC)
set ::synthesis 1
read_sdc $env(SYNTH_SDC)

# Register enables become clock gates with a test enable. The gate cell's SCE
# comes out tied low, and the floorplan joins it to scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 6 -max_bits 32

synthesize

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/timing.txt

write_netlist -flat -paths $out_dir/$top.v

# Pads and macros are fixed by the floorplan: stop here if synthesis lost any.
set pads [llength [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]]
set macros [llength [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]]
puts "pads $pads, macros $macros"
if {$pads != 64 || $macros != 8} {
  puts "ERROR: expected 64 pads and 8 SRAM macros"
  exit 1
}
