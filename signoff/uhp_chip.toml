# USB host proxy chip, sign-off configuration
include = "signoff/uhp_chip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/uhp_chip.v"
def = "build/flow/uhp_chip.def"
gds = "build/flow/uhp_chip.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Corners, with the IO pads' Liberty beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAM macros of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# USB PHY black box
[[macro]]
name = "usb_phy"
lef = "views/usb_phy.lef"
lib = { slow = "views/usb_phy_slow_1p08V_125C.lib", typical = "views/usb_phy_typ_1p20V_25C.lib", fast = "views/usb_phy_fast_1p32V_m40C.lib" }
model = ["tb/usb_phy_model.sv"]

# Pads
[[timing.analog_port]]
name = ["usb_dp", "usb_dm", "usb_xi", "usb_xo", "usb_rref"]
reason = "USB lines, crystal and bias resistor pass through analog pads straight to the PHY, which times none of them"

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_mcu_irq_n/pad", "u_pad_scan_out_*/pad", "u_pad_net_tx*/pad"]
reason = "the specification's 5 pF board load is above the output pad's own 2.1 pF table limit, so the pad pin is held to its table range instead"

# Scan ports while shifting, against their chain's test clock at the pads
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL has the scan ports only, with scan_out tied low"

# Power
[power]
mode = "func"
# The PHY's core-supply draw is an estimate for a UTMI+ PHY in high-speed operation, since its Liberty has no power.
macro_mw.usb_phy = 5.0
