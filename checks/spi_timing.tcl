# SPI read line timing of a netlist at one corner and mode

set corner $::env(SPI_TIMING_CORNER)
set mode $::env(SPI_TIMING_MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the cells, pads and macros of the corner
if {$corner eq "slow"} {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  set macro_libs $::env(FLOW_SLOW_MACRO_LIBS)
} else {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  set macro_libs $::env(FLOW_FAST_MACRO_LIBS)
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $::env(SPI_TIMING_NETLIST)
link_design $::env(FLOW_TOP)
if {[info exists ::env(SPI_TIMING_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SPI_TIMING_SDC)
  read_spef $::env(SPI_TIMING_SPEF)
} else {
  read_sdc $::env(SPI_TIMING_SDC)
}
puts "spi timing: $corner corner, $mode mode, $::env(SPI_TIMING_NETLIST)"

# Find the pad's enable and the synchronizers of chip select and clock
set enable_pin [get_pins u_pad_spi_miso/c2p_en]
set line [get_ports spi_miso]
set enable_flop [get_cells -hierarchical *u_spi_regs.read_enable\$*]
set inputs {}
foreach {port sync} {spi_cs_n u_cs_n_sync spi_sclk u_sclk_sync} {
  set flop [get_cells -hierarchical *u_spi_regs.$sync.stage1_reg*]
  if {[llength $flop] == 1} {
    lappend inputs $port [get_pins -of_objects $flop -filter "direction == input && name == D"]
  }
}
if {[llength $enable_pin] != 1 || [llength $enable_flop] != 1 || [llength $inputs] != 4} {
  puts "spi timing: FAIL the pad's enable, its flop or a synchronizer is missing"
  exit 1
}

# Report the enable's worst path first, because the pin's arrival properties crash the timer before timing is
# updated and after a path search
report_checks -through $enable_pin -to $line -path_delay max -format full_clock_expanded
set earliest [expr {min([get_property $enable_pin arrival_min_rise], [get_property $enable_pin arrival_min_fall])}]

# Pads to the synchronizers
foreach {port data} $inputs {
  foreach path [find_timing_paths -from [get_ports $port] -to $data -path_delay max] {
    puts [format "spi timing: %s to its synchronizer, at most %.3f ns" $port [sta::time_sta_ui [$path data_arrival_time]]]
  }
}

# Flops through the pad's enable to the line
# The output's hold check is cut, because the microcontroller samples the line on its own clock, so the earliest
# change is read as the arrival at the enable pin, to which the pad's own enable or disable delay adds.
# Each path search frees the paths of the one before, so every search is read before the next
set failures 0
set worst [find_timing_paths -through $enable_pin -to $line -path_delay max]
if {[llength $worst] == 0} {
  set held [sta::pin_sim_logic_value $enable_pin]
  puts "spi timing: no path through the pad's enable, which the mode holds at $held"
  if {$mode eq "func" || $held ne "0"} {
    incr failures
  }
} else {
  set path [lindex $worst 0]
  set slack [sta::time_sta_ui [$path slack]]
  puts [format "spi timing: flops to the enable pin from %.3f ns, to the line by %.3f ns, slack %.3f ns" \
    $earliest [sta::time_sta_ui [$path data_arrival_time]] $slack]
  if {$slack < 0} {
    incr failures
  }
  set release [find_timing_paths -from $enable_flop -through $enable_pin -to $line -path_delay max]
  if {[llength $release] == 0} {
    puts "spi timing: no path from the enable's flop through the pad"
    incr failures
  }
  foreach path $release {
    puts [format "spi timing: enable flop to the line by %.3f ns" [sta::time_sta_ui [$path data_arrival_time]]]
  }
}
if {$failures > 0} {
  puts "spi timing: FAIL"
  exit 1
}
puts "spi timing: PASS"
