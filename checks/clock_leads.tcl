# Clock sink arrivals and memory clock leads

proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# List every register and memory clock pin of a clock with its arrival after a source pin
proc clock_sinks {clock_name source} {
  set start [rise_arrival $source]
  set rows {}
  set sinks [get_pins -hierarchical -filter "is_register_clock == 1"]
  foreach pin [concat $sinks [get_pins -hierarchical *u_macro/?_CLK]] {
    set names {}
    foreach pin_clock [get_property $pin clocks] {
      lappend names [get_name $pin_clock]
    }
    if {[lsearch -exact $names $clock_name] < 0} {
      continue
    }
    set name [get_full_name $pin]
    lappend rows [list $name [expr {[rise_arrival $pin] - $start}] [string match *u_macro/* $name]]
  }
  return $rows
}

proc flop_clock {iterm} {
  set inst [$iterm getInst]
  if {[$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  return [get_pins "[$inst getName]/CLK"]
}

proc launch_clock {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set clock [flop_clock $driver]
    if {$clock ne ""} {
      return $clock
    }
    if {![regexp {^sg13g2_(buf_|inv_|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# List each core memory clock pin with the flop clock pins at its data outputs
# A write-only port takes the flops that launch its address instead.
proc memory_lead_pins {} {
  set rows {}
  set core_clock [get_clocks core]
  foreach pin [get_pins -hierarchical *u_macro/?_CLK] {
    if {[lsearch -exact [get_property $pin clocks] $core_clock] < 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set memory [$iterm getInst]
    set port [string index [[$iterm getMTerm] getName] 0]
    set flops {}
    foreach data [$memory getITerms] {
      if {[string match "${port}_DOUT*" [[$data getMTerm] getName]] && [$data getNet] ne "NULL"} {
        foreach load [[$data getNet] getITerms] {
          if {[$load isInputSignal] && [flop_clock $load] ne ""} {
            lappend flops [flop_clock $load]
          }
        }
      }
    }
    if {[llength $flops] == 0} {
      foreach data [$memory getITerms] {
        if {[string match "${port}_ADDR*" [[$data getMTerm] getName]] && [$data getNet] ne "NULL"} {
          set launch [launch_clock [$data getNet]]
          if {$launch ne ""} {
            lappend flops $launch
          }
        }
      }
    }
    lappend rows $pin $flops
  }
  return $rows
}

# Take the mean arrival of the flops less the memory clock pin's arrival
proc memory_lead {pin flops} {
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [rise_arrival $flop]}]
  }
  return [expr {$total / [llength $flops] - [rise_arrival $pin]}]
}
