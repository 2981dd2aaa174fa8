include tools/checks_sim.mk

CHECKS_DIR := build/checks
CHECK_LEVELS := mlse_tile mlse_top
RAM_MODELS := tb/models/fakeram7_64x256.v tb/models/fakeram7_256x32.v

# NETLISTS AND LAYOUTS
CHECK_TILE_NETLIST ?= build/mlse_tile/final.v
CHECK_TOP_NETLIST ?= build/mlse_top/final.v
XPROP_TILE_NETLIST ?= build/mlse_tile/synth.v
XPROP_TOP_NETLIST ?= build/mlse_top/synth.v
FLAT_TILE_NETLIST ?= $(CHECK_TILE_NETLIST)
FLAT_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
FLAT_TILE_SPEF ?= build/mlse_tile/final.spef
FLAT_TOP_SPEF ?= build/mlse_top/final.spef
TARGETS_TILE_DEF ?= build/mlse_tile/final.def
TARGETS_TOP_DEF ?= build/mlse_top/final.def
IR_TILE_REPORT ?= build/signoff/mlse_tile/report.json
IR_TOP_REPORT ?= build/signoff/mlse_top/report.json

# The top's netlist comes first and links the tile's.
SCAN_FILES_mlse_tile = $(CHECK_TILE_NETLIST)
SCAN_FILES_mlse_top = $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
XPROP_FILES_mlse_tile = $(XPROP_TILE_NETLIST)
XPROP_FILES_mlse_top = $(XPROP_TOP_NETLIST) $(XPROP_TILE_NETLIST)
XPROP_BENCH_mlse_tile := xprop_tile_tb
XPROP_BENCH_mlse_top := xprop_top_tb
TARGETS_FILES_mlse_tile = $(TARGETS_TILE_DEF)
TARGETS_FILES_mlse_top = $(TARGETS_TOP_DEF) $(IR_TOP_REPORT) $(IR_TILE_REPORT)
TARGETS_OPTIONS_mlse_tile = --def $(TARGETS_TILE_DEF) --utilization
TARGETS_OPTIONS_mlse_top = --def $(TARGETS_TOP_DEF) --ir $(IR_TOP_REPORT) $(IR_TILE_REPORT)

# $(call need,FILES): fails with the names of the files that are missing
need = missing=""; for file in $(1); do test -r "$$file" || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "$@: FAIL, missing$$missing"; exit 1; fi

.PHONY: checks $(foreach check,scan xprop targets,$(addprefix check-$(check)-,$(CHECK_LEVELS))) check-flat-timing check-clock

# SCAN SHIFT THROUGH EVERY CHAIN
$(addprefix check-scan-,$(CHECK_LEVELS)): check-scan-%:
	@$(call need,$(SCAN_FILES_$*) $(RAM_MODELS))
	python3 scripts/check_scan.py prepare --top $* --out $(CHECKS_DIR)/scan_$* $(addprefix --model ,$(RAM_MODELS)) $(SCAN_FILES_$*)
	$(call simulate_netlist,$(CHECKS_DIR)/scan_$*/files.f,scan_tb,$(CHECKS_DIR)/scan_$*/sim.log) \
	    || { tail -20 $(CHECKS_DIR)/scan_$*/sim.log; echo "$@: FAIL, the simulation stopped"; exit 1; }
	python3 scripts/check_scan.py judge --level $* --out $(CHECKS_DIR)/scan_$* $(CHECKS_DIR)/scan_$*/sim.log

# FOUR-STATE RESET TEST
$(addprefix check-xprop-,$(CHECK_LEVELS)): check-xprop-%:
	@$(call need,$(XPROP_FILES_$*) $(RAM_MODELS))
	python3 scripts/check_xprop.py prepare --level $* --out $(CHECKS_DIR)/xprop_$* $(addprefix --model ,$(RAM_MODELS)) $(XPROP_FILES_$*)
	$(call simulate_netlist,$(CHECKS_DIR)/xprop_$*/files.f,$(XPROP_BENCH_$*),$(CHECKS_DIR)/xprop_$*/sim.log) \
	    || { tail -20 $(CHECKS_DIR)/xprop_$*/sim.log; echo "$@: FAIL, the simulation stopped"; exit 1; }
	python3 scripts/check_xprop.py judge --level $* $(CHECKS_DIR)/xprop_$*/sim.log

# FLAT TIMING OF THE TOP WITH EVERY TILE
# Each mode runs in a session of its own, and both run before the result.
check-flat-timing:
	@$(call need,$(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF))
	mkdir -p $(CHECKS_DIR)
	status=0; for mode in func shift; do \
	    FLAT_MODE=$$mode FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	    $(call place_and_route,mlse_top,scripts/flat_timing.tcl) > $(CHECKS_DIR)/flat_timing_$$mode.log 2>&1 || status=1; \
	    grep "^flat timing" $(CHECKS_DIR)/flat_timing_$$mode.log || { tail -5 $(CHECKS_DIR)/flat_timing_$$mode.log; status=1; }; \
	done; exit $$status

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
$(addprefix check-targets-,$(CHECK_LEVELS)): check-targets-%:
	@$(call need,$(TARGETS_FILES_$*))
	python3 scripts/check_targets.py --level $* $(TARGETS_OPTIONS_$*)

# CLOCK TREE OF THE TOP WITH EVERY TILE
CLOCK_DB ?= build/mlse_top/final.odb
check-clock:
	@$(call need,$(CLOCK_DB) build/mlse_tile/mlse_tile_SS.lib)
	mkdir -p $(CHECKS_DIR)
	CLOCK_DB=$(CLOCK_DB) $(call place_and_route,mlse_top,scripts/clock_report.tcl) > $(CHECKS_DIR)/clock.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/clock.log; echo "$@: FAIL, see $(CHECKS_DIR)/clock.log"; exit 1; }
	grep "^top flops\|^flops of\|^insertion\|^PASS" $(CHECKS_DIR)/clock.log

checks: $(foreach check,scan xprop targets,$(addprefix check-$(check)-,$(CHECK_LEVELS))) check-flat-timing check-clock
