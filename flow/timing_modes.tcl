# Functional and scan shift modes, each at the slow and the fast corner

set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC)

# Shift leaves scan_en free and times the clock-muxed domains on clk, so capture
# paths between them get their hold check only here.
set_mode shift
read_sdc $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

proc report_modes {title} {
  puts "Timing $title"
  foreach scene [get_scenes] {
    set name [get_name $scene]
    # the timer's own calls answer in seconds
    set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
    set setup_total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]
    set hold_total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]
    puts [format "  %-11s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" \
      $name [expr {min(0, $setup)}] $setup_total [expr {min(0, $hold)}] $hold_total]
  }
}
