# Functional mode constraints

set max_crossing 7.8125

# Core clock
create_clock -name core -period 7.8125 [get_ports core_clk]
set_clock_uncertainty -setup 0.234375 [get_clocks core]
set_clock_uncertainty -hold 0.05 [get_clocks core]

# UTMI clock
# The PHY's CLKOUT pin is the source of the link clock, and its Liberty times the UTMI pins against it.
create_clock -name utmi -period 33.333 [get_pins u_phy/CLKOUT]
set_clock_uncertainty -setup 1.0 [get_clocks utmi]
set_clock_uncertainty -hold 0.05 [get_clocks utmi]

# Network receive clock
create_clock -name net_rx -period 10.0 [get_ports net_rx_clk]
set_clock_uncertainty -setup 0.3 [get_clocks net_rx]
set_clock_uncertainty -hold 0.05 [get_clocks net_rx]

# Network transmit clock and its forwarded copy
create_clock -name net_tx -period 10.0 [get_ports net_ref_clk]
set_clock_uncertainty -setup 0.3 [get_clocks net_tx]
set_clock_uncertainty -hold 0.05 [get_clocks net_tx]
create_generated_clock -name net_tx_fwd -source [get_ports net_ref_clk] -master_clock net_tx -divide_by 1 -invert [get_ports net_tx_clk]
set_clock_uncertainty -setup 0.3 [get_clocks net_tx_fwd]
set_clock_uncertainty -hold 0.05 [get_clocks net_tx_fwd]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # Before the tree, give the forwarded clock the 3.4 ns of its output pad at 5 pF, which the transmit lanes
    # also pass, so synthesis and placement do not chase an edge that comes 3.4 ns too early.
    set_clock_latency 3.4 [get_clocks net_tx_fwd]
}

# Mode selection
# Functional mode selects the board clocks at every clock mux and bypasses no reset synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held off, so the clock gates follow their enables and the scan flops load their data.
set_case_analysis 0 [get_ports scan_en]

# Board drive and load at every digital pad
set inputs [get_ports -filter "direction == input" *]
set outputs [get_ports -filter "direction == output" *]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 5.0 $outputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The analog pads' Liberty has the same tables at every corner, so they take the wider derate of a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]

# Network receive lanes, stable from 2.5 ns before to 2.5 ns after each rising edge at the pads
set rx_lanes [get_ports {net_rxd[*] net_rx_dv net_rx_er}]
set_input_delay -clock net_rx -max 7.5 $rx_lanes
set_input_delay -clock net_rx -min 2.5 $rx_lanes

# Network transmit lanes, 3.0 ns setup and 3.0 ns hold around the forwarded rising edge at the pads
set tx_lanes [get_ports {net_txd[*] net_tx_en net_tx_er}]
set_output_delay -clock net_tx_fwd -max 3.0 $tx_lanes
set_output_delay -clock net_tx_fwd -min -3.0 $tx_lanes

# Crossings between core and the link
# Every signal that crosses goes through a two-flop synchronizer or is held stable under one, so one core period bounds its skew.
# Port control's SUSPENDM and RESET, which the PHY takes asynchronously, are bounded here too.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks core] -to [get_clocks utmi]
set_false_path -hold -from [get_clocks core] -to [get_clocks utmi]
# Link to core, synchronized the same way.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks utmi] -to [get_clocks core]
set_false_path -hold -from [get_clocks utmi] -to [get_clocks core]

# Crossings between core and network receive
# Frame status and buffer ownership pass through synchronizers into the other clock.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks core] -to [get_clocks net_rx]
set_false_path -hold -from [get_clocks core] -to [get_clocks net_rx]
# Receive side to core, synchronized the same way.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks net_rx] -to [get_clocks core]
set_false_path -hold -from [get_clocks net_rx] -to [get_clocks core]

# Crossings between core and network transmit
# Buffer ownership and the frame header pass through synchronizers or are held under a synchronized toggle.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks core] -to [get_clocks net_tx]
set_false_path -hold -from [get_clocks core] -to [get_clocks net_tx]
# Transmit side to core, synchronized the same way.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks net_tx] -to [get_clocks core]
set_false_path -hold -from [get_clocks net_tx] -to [get_clocks core]

# PHY line state
# LINESTATE and HOSTDISC follow the bus even while CLKOUT is stopped, and port control samples them through synchronizers in core.
set phy_async_outputs [get_pins {u_phy/LINESTATE[*] u_phy/HOSTDISC}]
set_max_delay $max_crossing -ignore_clock_latency -from $phy_async_outputs
set_false_path -hold -from $phy_async_outputs

# Asynchronous inputs
# Resets assert asynchronously and release through a synchronizer in each domain, and the SPI pins are oversampled through synchronizers, so they have no clock.
set async_inputs [get_ports {rst_core_n rst_utmi_n rst_rx_n rst_tx_n spi_sclk spi_cs_n spi_mosi}]
set_max_delay $max_crossing -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
# Scan inputs reach only the scan flops' test inputs, which scan enable ignores in this mode.
set_max_delay $max_crossing -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# Asynchronous outputs
# The board microcontroller samples MISO and the interrupt on its own clock, at 10 MHz or less.
# The bound on MISO also holds the path from the chip select synchronizer through the pad's enable, which must
# release the shared line within 50 ns of spi_cs_n rising.
set async_outputs [get_ports {spi_miso mcu_irq_n}]
set_max_delay $max_crossing -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs
# Scan outputs carry chain data only while shifting.
set_max_delay $max_crossing -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
