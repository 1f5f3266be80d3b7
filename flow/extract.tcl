# parasitics of the routed wires
# the kit's rules give nominal wires, so the slow corner takes 12% more capacitance and the fast one 12% less,
# the spread that sign-off takes around the same rules
set rules_file [file join $kit_root ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set capacitance_scale {slow 1.12 fast 0.88}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
set spef_file [file join $pnr_dir $stage_name.spef]
write_spef $spef_file
set channel [open $spef_file]
set spef [read $channel]
close $channel
dict for {corner scale} $capacitance_scale {
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $spef line value unit]} {
    error "extract: no capacitance unit in $spef_file"
  }
  set corner_file [file join $pnr_dir $stage_name.$corner.spef]
  set channel [open $corner_file w]
  puts -nonewline $channel [string map [list $line "*C_UNIT [expr {$value * $scale}] $unit"] $spef]
  close $channel
  foreach mode $modes {
    read_spef -corner ${mode}_$corner $corner_file
  }
}
unset spef
