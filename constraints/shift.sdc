# Scan shift mode constraints

set max_crossing 7.8125

# Test clocks
create_clock -name core -period 40.0 [get_ports test_clk_core]
create_clock -name utmi -period 40.0 [get_ports test_clk_utmi]
create_clock -name net_rx -period 40.0 [get_ports test_clk_rx]
create_clock -name net_tx -period 40.0 [get_ports test_clk_tx]
set_clock_uncertainty -setup 1.2 [get_clocks {core utmi net_rx net_tx}]
set_clock_uncertainty -hold 0.05 [get_clocks {core utmi net_rx net_tx}]

# PHY clock
# CLKOUT keeps running in shift and still times the PHY's suspend and reset pins, but no register of the chip takes it.
create_clock -name utmi_phy -period 33.333 [get_pins u_phy/CLKOUT]
set_clock_uncertainty -setup 1.2 [get_clocks utmi_phy]
set_clock_uncertainty -hold 0.05 [get_clocks utmi_phy]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode selection
# Shift mode selects the test clocks at every clock mux and lets the reset pads drive the resets past their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held on, so every clock gate is open and every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains, one in each domain
# The tester changes scan inputs from 5 to 20 ns after the test clock edge, so the clock's insertion delay
# inside the chip does not eat the chain heads' hold time.
set chain_clocks {0 core 1 utmi 2 net_rx 3 net_tx}
foreach {chain clock} $chain_clocks {
    set_input_delay -clock $clock -max 20.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay -clock $clock -min 5.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay -clock $clock -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay -clock $clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Crossings between the test clocks
# The test clock pads are driven independently, and the functional crossings keep their synchronizers, so they are bounded as in functional mode.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks core] -to [get_clocks utmi]
set_false_path -hold -from [get_clocks core] -to [get_clocks utmi]
# Link to core, synchronized the same way.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks utmi] -to [get_clocks core]
set_false_path -hold -from [get_clocks utmi] -to [get_clocks core]
# Core to network receive, synchronized the same way.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks core] -to [get_clocks net_rx]
set_false_path -hold -from [get_clocks core] -to [get_clocks net_rx]
# Network receive to core, synchronized the same way.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks net_rx] -to [get_clocks core]
set_false_path -hold -from [get_clocks net_rx] -to [get_clocks core]
# Core to network transmit, synchronized the same way.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks core] -to [get_clocks net_tx]
set_false_path -hold -from [get_clocks core] -to [get_clocks net_tx]
# Network transmit to core, synchronized the same way.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks net_tx] -to [get_clocks core]
set_false_path -hold -from [get_clocks net_tx] -to [get_clocks core]

# Link and PHY
# While shifting, every link flop loads its scan input and the PHY carries no data, and its 12 ns output delay and setup
# exceed any crossing bound, so the UTMI data arcs are cut. SUSPENDM and RESET stay timed against CLKOUT.
foreach pin {DATAOUT RXVALID RXVALIDH RXACTIVE RXERROR TXREADY DATAIN TXVALID TXVALIDH XCVRSELECT TERMSELECT OPMODE DPPULLDOWN DMPULLDOWN} {
    set_disable_timing -from CLKOUT -to $pin [get_lib_cells */usb_phy]
}
# Port control drives SUSPENDM and RESET from the core clock, and the PHY takes them asynchronously.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks core] -to [get_clocks utmi_phy]
set_false_path -hold -from [get_clocks core] -to [get_clocks utmi_phy]
# LINESTATE and HOSTDISC follow the bus, and port control samples them through synchronizers in core.
set phy_async_outputs [get_pins {u_phy/LINESTATE[*] u_phy/HOSTDISC}]
set_max_delay $max_crossing -ignore_clock_latency -from $phy_async_outputs
set_false_path -hold -from $phy_async_outputs

# Asynchronous inputs
# Resets and the SPI pins have no clock in either mode.
set async_inputs [get_ports {rst_core_n rst_utmi_n rst_rx_n rst_tx_n spi_sclk spi_cs_n spi_mosi}]
set_max_delay $max_crossing -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
# The receive lanes feed only the capture flops' data inputs, which scan enable ignores while shifting.
set rx_lanes [get_ports {net_rxd[*] net_rx_dv net_rx_er}]
set_max_delay $max_crossing -ignore_clock_latency -from $rx_lanes
set_false_path -hold -from $rx_lanes

# Asynchronous outputs
# The board microcontroller samples the interrupt on its own clock.
set async_outputs [get_ports {mcu_irq_n}]
set_max_delay $max_crossing -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs

# SPI read line
# Test mode holds MISO's pad enable low, so the line is released and no path reaches it in this mode. It
# takes the scan outputs' budget, so that a change that drives it while testing is timed.
set_output_delay -clock core -max 10.0 [get_ports spi_miso]
set_output_delay -clock core -min 0.0 [get_ports spi_miso]

# The forwarded transmit clock is not defined in shift, so the transmit lanes and the clock pin get a plain bound.
set tx_pins [get_ports {net_txd[*] net_tx_en net_tx_er net_tx_clk}]
set_max_delay $max_crossing -ignore_clock_latency -to $tx_pins
set_false_path -hold -to $tx_pins
