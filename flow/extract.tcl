# Extraction of a layout as sign-off extracts it

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def $::env(EXTRACT_DEF)
set prefix $::env(EXTRACT_PREFIX)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_PLATFORM)/lef/bondpad_70x70.lef
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $def

# Set the kit's cut resistances, in ohms a cut
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the first model of the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $prefix.spef.tmp

# Write each corner with its capacitance unit scaled as in sign-off's files
# Sign-off times the slow corner at 1.12 and the fast at 0.88 times the extracted capacitance, by the unit in
# the header, and keeps the resistance.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $prefix.spef.tmp]
  set out [open $prefix.$corner.spef.tmp w]
  while {[gets $in line] >= 0} {
    if {[string match "\*C_UNIT *" $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "extract: unexpected capacitance unit '$line'"
      }
      puts $out "*C_UNIT $scale PF"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  file rename -force $prefix.$corner.spef.tmp $prefix.$corner.spef
}
file delete $prefix.spef.tmp
puts "extract: $def to $prefix.slow.spef and $prefix.fast.spef"
