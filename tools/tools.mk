# Tool commands and options

THREADS ?= 8
comma := ,
empty :=
space := $(empty) $(empty)

# Synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route
PNR      := laypnr
PNR_RUN   = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS := tools/pnr_hooks.tcl

# Equivalence
EQUIV     := eqcheck
EQUIV_RUN  = $(EQUIV) --config

# Simulation, four-state, of the kit's cells without timing
SIM       := poppy
SIM_RUN    = $(SIM) sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1

# Reference netlist for the equivalence job
REF_RUN    = $(SYNTH) ref

# Prove the netlist of a layout stage equal to the RTL, with scan held off
# The checker takes cells marked as pads for black boxes, so the pad Liberty is copied without those marks.
EQUIV_STAGE ?= place
EQUIV_MODE  ?= replace
EQUIV_DIR    = $(shell readlink -f $(BUILD))/equiv
EQUIV_LIBS   = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(EQUIV_DIR)/io_logic.lib $(SRAM_SLOW)
EQUIV_NETLIST = $(BUILD)/$(EQUIV_STAGE).v
EQUIV_IO_LIB  = $(BUILD)/synth/io_slow_digital.lib
EQUIV_LOGS    = $(BUILD)/logs
EQUIV_CLOCKS = core_clk net_rx_clk net_ref_clk test_clk_core test_clk_utmi test_clk_rx test_clk_tx

define equiv_recipe
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	grep -v "pad_cell : true\|is_pad : true\|pad_drivers\|bond_pads" $(EQUIV_IO_LIB) > $(EQUIV_DIR)/io_logic.lib
	$(PYTHON) tools/equiv_boxes.py $(filter %usb_phy.sv,$(SOURCES)) $(EQUIV_DIR)/boxes.v
	$(SYNTH) ref --top $(TOP) --all-boxes $(foreach l,$(EQUIV_LIBS),--lib $(l)) --blackbox usb_phy --blackbox sg13g2_IOPadAnalog \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/boxes.v $(filter-out %usb_phy.sv,$(SOURCES)) \
	  > $(EQUIV_LOGS)/equiv_ref.log 2>&1 || (grep ERROR $(EQUIV_LOGS)/equiv_ref.log; exit 1)
	$(PYTHON) tools/drop_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(EQUIV_LIBS),'$(abspath $(l))'))]" \
	  "mode: $(EQUIV_MODE)" \
	  "golden_x: dont_care" \
	  "three_state: logic" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "clock: [$(subst $(space),$(comma) ,$(EQUIV_CLOCKS))]" \
	  "constants: {scan_en: 0}" \
	  "reset: {rst_core_n: 0, rst_utmi_n: 0, rst_rx_n: 0, rst_tx_n: 0}" \
	  "reset_cycles: 4" \
	  "unset_registers: chosen_after_reset" \
	  "report_json: report.json" \
	  "log_file: equiv.log" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml
endef

# Check the tools are installed
tools-present:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) $(SIM); do command -v $$tool > /dev/null || { echo "missing $$tool"; exit 1; }; done
