# Revision 3: patched copy, bench and sign-off of function

# These targets run at 77a30c7, whose Makefile includes this file and whose sources are release 2.1's.

# Revision 3 is a metal-only change on release 2.1's routed database, so rtl/, tb/ and doc/ stay release
# 2.1's and the revision's changes are a patch applied to a copy. Sign-off reads a design file's paths from
# the project's root, so the copy gets its own design file, build/eco/design.json, naming the copy's files.
ECO_BUILD  := build/eco
ECO_SRC    := $(ECO_BUILD)/src
ECO_PATCH  := eco/revision3.patch
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_COPIED := design.json $(sort $(wildcard rtl/* tb/* doc/*))
ECO_BENCH  := $(abspath $(ECO_BUILD))/bench

.PHONY: eco_sources eco_bench eco_bench_test eco_signoff_function

# Copy and patch again whenever a copied file, the patch or the design file's script changes
# The dry run comes first, so a patch that does not apply leaves no half-patched copy. With no fuzz, a hunk
# must find its context exactly, and it may only have moved.
$(ECO_BUILD)/src.key: FORCE
	@mkdir -p $(ECO_BUILD)
	@$(STAMP) $@ $(ECO_COPIED) $(ECO_PATCH) eco/design_file.py

$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.key
	@rm -f $@
	@echo "eco: copying $(words $(ECO_COPIED)) files to $(ECO_SRC) and applying $(ECO_PATCH)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -p --parents $(ECO_COPIED) $(ECO_SRC)
	@cd $(ECO_SRC) && patch -p1 -F0 -N --dry-run < $(abspath $(ECO_PATCH)) > ../patch.log 2>&1 \
	  || { cat ../patch.log; echo "eco: $(ECO_PATCH) does not apply cleanly to the copy"; exit 1; }
	@cd $(ECO_SRC) && patch -p1 -F0 -N -s --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	@sed -n -e 's/^checking file /eco: patched /p' -e 's/^Hunk.*offset.*/eco:   &/p' $(ECO_BUILD)/patch.log
	$(PYTHON) eco/design_file.py $(ECO_SRC) $(ECO_DESIGN)
	@touch $@

eco_sources: $(ECO_BUILD)/src.done

# Bench on the copy, every run or those that RUNS names
eco_bench: $(ECO_BUILD)/src.done
	BENCH_BUILD=$(ECO_BENCH) $(ECO_SRC)/tb/run.sh $(RUNS)

# Show that the revision's checks fail on release 2.1's RTL: the patched bench runs on a second copy whose
# rtl/ is the project's, and must see bit 5 set by the address and type rejections and the old identity
ECO_RELEASE_SRC := $(ECO_BUILD)/release_src

eco_bench_test: $(ECO_BUILD)/src.done
	@rm -rf $(ECO_RELEASE_SRC) && mkdir -p $(ECO_RELEASE_SRC)
	@cp -pr $(ECO_SRC)/tb $(ECO_RELEASE_SRC)/tb
	@cp -p --parents rtl/* $(ECO_RELEASE_SRC)
	-BENCH_BUILD=$(abspath $(ECO_BUILD))/bench_release $(ECO_RELEASE_SRC)/tb/run.sh spi eth_errors
	@logs=$(ECO_BUILD)/bench_release/logs; failed=0; \
	check() { if grep -q "$$2" $$logs/$$1.log; then echo "eco_bench_test: $$1 failed as expected: $$2"; \
	  else echo "eco_bench_test: $$1 did not fail with: $$2"; failed=1; fi; }; \
	check spi "register ID reads 55485002, expected 55485003"; \
	check eth_errors "ID reads 55485002"; \
	check eth_errors "after a frame for another station, bit 5 expected 0"; \
	check eth_errors "after a frame of another type, bit 5 expected 0"; \
	! grep -q "RX_DROPPED went from .* over a frame\|bit 5 expected 1" $$logs/eth_errors.log \
	  || { echo "eco_bench_test: a check that release 2.1 meets failed too"; failed=1; }; \
	test $$failed -eq 0

# Sign-off's function groups on the copy, with its own configuration and output folder
ECO_SIGNOFF_OUT  ?= $(ECO_BUILD)/signoff_function
ECO_SIGNOFF_ARGS ?= -j 4

eco_signoff_function: $(ECO_BUILD)/src.done
	signoff run signoff/uhp_chip_eco.toml --only design,bench,coverage,mutants --out $(ECO_SIGNOFF_OUT) \
	  $(ECO_SIGNOFF_ARGS)
