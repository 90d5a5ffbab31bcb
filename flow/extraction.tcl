# Parasitics of the routed layout at one corner, for the final timing and the hand-off

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Nets with no routed metal stay out of the SPEF. A port's net runs from the bond pad
# to the pad cell by abutment, and the pad's Liberty pin capacitance holds its metal.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)

# Corner scaling of capacitance, resistance as extracted: maximum at the slow corner,
# minimum at the fast one. The factor goes into the SPEF's capacitance unit.
set file [open $::env(SPEF_FILE)]
set text [read $file]
close $file
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CAP_SCALE) PF" text]} {
  error "Extraction: no capacitance unit of 1 PF in $::env(SPEF_FILE)"
}
set file [open $::env(SPEF_FILE) w]
puts -nonewline $file $text
close $file
