# Network lane delays against their clocks

set lane_limit 0.6

proc lane_rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc lane_pad_pin {port} {
  return [get_pins "u_pad_[string map {[ _ ] {}} [get_name $port]]/pad"]
}

# List {lane data clock} for one side, in ns from the latest rising arrivals
# Receive data counts from its port to the capture flop's input, and the clock to that flop's clock pin.
# Transmit data and the forwarded clock both count from net_ref_clk to their output pads.
proc lane_rows {side} {
  set rows {}
  if {$side eq "receive"} {
    foreach port [get_ports {net_rxd[*] net_rx_dv net_rx_er}] {
      set path [find_timing_paths -from $port -path_delay max -group_path_count 1]
      if {[llength $path] == 0} {
        lappend rows [list [get_name $port] "" ""]
        continue
      }
      set capture [get_property $path endpoint]
      set clock_pin [get_property $path endpoint_clock_pin]
      set data [expr {[lane_rise_arrival $capture] - [lane_rise_arrival [lane_pad_pin $port]]}]
      lappend rows [list [get_name $port] $data [lane_rise_arrival $clock_pin]]
    }
  } else {
    set forwarded [lane_rise_arrival [lane_pad_pin [get_ports net_tx_clk]]]
    foreach port [get_ports {net_txd[*] net_tx_en net_tx_er}] {
      lappend rows [list [get_name $port] [lane_rise_arrival [lane_pad_pin $port]] $forwarded]
    }
  }
  return $rows
}

# Return the spread of data less clock over the rows that reach a flop or pad
proc lane_spread {rows} {
  set values {}
  foreach row $rows {
    lassign $row lane data clock
    if {$data ne ""} {
      lappend values [expr {$data - $clock}]
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  set values [lsort -real $values]
  return [expr {[lindex $values end] - [lindex $values 0]}]
}
