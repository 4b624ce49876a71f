# Revision 2 ECO: patched sources, synthesis and checks

# The ECO's RTL, testbench and constraint changes are a patch on a copy of release 1.1's sources, so that the
# release's own files and database stay as they are. Sign-off reads a design file's paths from the project's
# root, so the ECO's sign-off configuration takes design = "build/eco/design.json", which names the files of
# the copy, and files.synth = "build/eco/synth/uhp_chip.v".
ECO_BUILD  := build/eco
ECO_SRC    := $(ECO_BUILD)/src
ECO_PATCH  := eco/spi_miso.patch
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_COPIED := design.json $(sort $(wildcard rtl/* tb/* constraints/*))

ECO_SOURCES := $(addprefix $(ECO_SRC)/,$(SOURCES))
ECO_SDC     := $(ECO_SRC)/$(SDC)
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v

.PHONY: eco_src eco_synth eco_bench eco_xcheck eco_scan_shift eco_spi_timing eco_equiv

# Patched copy, made again only when a copied file, the patch or the design file's generator changes
$(ECO_BUILD)/src.key: FORCE
	@$(STAMP) $@ $(ECO_COPIED) $(ECO_PATCH) eco/design_file.py

$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.key
	@echo "eco: copying $(words $(ECO_COPIED)) files to $(ECO_SRC) and applying $(ECO_PATCH)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -p --parents $(ECO_COPIED) $(ECO_SRC)
	cd $(ECO_SRC) && patch -p1 -s -F0 --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	$(PYTHON) eco/design_file.py $(ECO_SRC) $(ECO_DESIGN)
	@touch $@

eco_src: $(ECO_BUILD)/src.done

# Synthesis of the copy, with release 1.1's script and settings
$(ECO_BUILD)/synth.key: $(ECO_BUILD)/src.done $(LAYOUT_SRAM_SLOW) $(LAYOUT_SRAM_FAST) FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(ECO_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(FLOW_SLOW_MACRO_LIBS) $(FLOW_MACRO_LEFS) -- $(THREADS)

$(ECO_NETLIST): export FLOW_SYNTH_DIR := $(ECO_BUILD)/synth
$(ECO_NETLIST): export FLOW_SDC := $(ECO_SDC)
$(ECO_NETLIST): export FLOW_SOURCES := $(ECO_SOURCES)
$(ECO_NETLIST): $(ECO_BUILD)/synth.key
	@mkdir -p $(ECO_BUILD)/synth $(ECO_BUILD)/logs
	@echo "eco synthesis: $(words $(ECO_SOURCES)) patched sources, $(ECO_SDC)"
	$(SYNTH_RUN) > $(ECO_BUILD)/logs/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_BUILD)/logs/synth.log

eco_synth: $(ECO_NETLIST)

# Bench, four-state run after reset and scan shift on the copy
ECO_BENCH := $(abspath $(ECO_BUILD))/bench

eco_bench: $(ECO_BUILD)/src.done
	BENCH_BUILD=$(ECO_BENCH) $(ECO_SRC)/tb/run.sh $(RUNS)

eco_xcheck: $(ECO_BUILD)/src.done
	BENCH_BUILD=$(ECO_BENCH) SIM_RUN="$(SIM_RUN)" $(ECO_SRC)/tb/xcheck.sh

# The shift runs on the ECO layout's netlist, which holds the scan chains
ECO_SCAN_NETLIST ?= $(ECO_BUILD)/$(TOP).v

eco_scan_shift: $(ECO_BUILD)/src.done
	BENCH_BUILD=$(ECO_BENCH) SIM_RUN="$(SIM_RUN)" $(ECO_SRC)/tb/scan_shift.sh $(abspath $(ECO_SCAN_NETLIST))

# Timing of the SPI read line's enable in each mode at each corner, on the synthesized netlist unless
# ECO_TIMING_NETLIST (and ECO_TIMING_SPEF for one corner) name a layout's
ECO_TIMING_NETLIST ?= $(ECO_NETLIST)

eco_spi_timing: $(ECO_BUILD)/src.done $(ECO_TIMING_NETLIST)
	@mkdir -p $(ECO_BUILD)/logs; failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  log=$(ECO_BUILD)/logs/spi_timing.$$mode.$$corner.log; \
	  ECO_TIMING_MODE=$$mode ECO_TIMING_CORNER=$$corner ECO_TIMING_NETLIST=$(ECO_TIMING_NETLIST) \
	    ECO_TIMING_SDC=$(ECO_SRC)/constraints/$$mode.sdc sta -no_init -no_splash -exit eco/spi_timing.tcl > $$log 2>&1 \
	    || failed=$$((failed + 1)); \
	  grep "^spi timing" $$log || { echo "spi timing: $$mode $$corner stopped (log $$log)"; failed=$$((failed + 1)); }; \
	done; done; \
	test $$failed -eq 0

# Equivalence of the copy's synthesized netlist with its RTL
eco_equiv: SOURCES := $(ECO_SOURCES)
eco_equiv: EQUIV_NETLIST := $(ECO_NETLIST)
eco_equiv: EQUIV_IO_LIB := $(ECO_BUILD)/synth/io_slow_digital.lib
eco_equiv: EQUIV_LOGS := $(ECO_BUILD)/logs
eco_equiv: EQUIV_DIR = $(shell readlink -f $(ECO_BUILD))/equiv
eco_equiv: $(ECO_NETLIST)
	$(equiv_recipe)
