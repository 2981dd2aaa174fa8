include tools/checks_sim.mk

CHECKS_DIR := build/checks
CHECK_LEVELS := mlse_tile mlse_top
# The flow levels whose settings the checks load (constraints, tile views and
# routing layers). A speed grade names its own.
CHECK_TILE_LEVEL ?= mlse_tile
CHECK_TOP_LEVEL ?= mlse_top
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
CLOCK_TILE_LIB ?= build/mlse_tile/mlse_tile_SS.lib
# Clock period of the four-state benches in ps, the release's when empty
XPROP_PERIOD_PS ?=

# The top's netlist comes first and links the tile's.
SCAN_FILES_mlse_tile = $(CHECK_TILE_NETLIST)
SCAN_FILES_mlse_top = $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
XPROP_FILES_mlse_tile = $(XPROP_TILE_NETLIST)
XPROP_FILES_mlse_top = $(XPROP_TOP_NETLIST) $(XPROP_TILE_NETLIST)
XPROP_BENCH_mlse_tile := xprop_tile_tb
XPROP_BENCH_mlse_top := xprop_top_tb
TARGETS_FILES_mlse_tile = $(TARGETS_TILE_DEF)
TARGETS_FILES_mlse_top = $(TARGETS_TOP_DEF) $(IR_TOP_REPORT) $(IR_TILE_REPORT)
TARGETS_OPTIONS_mlse_tile = --def $(TARGETS_TILE_DEF) --utilization$(if $(filter-out mlse_tile,$(CHECK_TILE_LEVEL)), --floorplan-levels $(CHECK_TILE_LEVEL) $(CHECK_TOP_LEVEL))
TARGETS_OPTIONS_mlse_top = --def $(TARGETS_TOP_DEF) --ir $(IR_TOP_REPORT) $(IR_TILE_REPORT)

# $(call need,FILES): fails with the names of the files that are missing
need = missing=""; for file in $(1); do test -r "$$file" || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "$@: FAIL, missing$$missing"; exit 1; fi

.PHONY: checks $(foreach check,scan xprop targets,$(addprefix check-$(check)-,$(CHECK_LEVELS))) check-flat-timing check-clock check-floorplan check-bitslice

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
	python3 scripts/check_xprop.py prepare --level $* --out $(CHECKS_DIR)/xprop_$*$(if $(XPROP_PERIOD_PS), --period-ps $(XPROP_PERIOD_PS)) $(addprefix --model ,$(RAM_MODELS)) $(XPROP_FILES_$*)
	$(call simulate_netlist,$(CHECKS_DIR)/xprop_$*/files.f,$(XPROP_BENCH_$*),$(CHECKS_DIR)/xprop_$*/sim.log) \
	    || { tail -20 $(CHECKS_DIR)/xprop_$*/sim.log; echo "$@: FAIL, the simulation stopped"; exit 1; }
	python3 scripts/check_xprop.py judge --level $* $(CHECKS_DIR)/xprop_$*/sim.log

# FLAT TIMING OF THE TOP WITH EVERY TILE
# Each mode runs in a session of its own, and both run before the result. The
# top's level gives the constraints.
check-flat-timing:
	@$(call need,$(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF))
	mkdir -p $(CHECKS_DIR)
	status=0; for mode in func shift; do \
	    FLAT_MODE=$$mode FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	    $(call place_and_route,$(CHECK_TOP_LEVEL),scripts/flat_timing.tcl) > $(CHECKS_DIR)/flat_timing_$$mode.log 2>&1 || status=1; \
	    grep "^flat timing" $(CHECKS_DIR)/flat_timing_$$mode.log || { tail -5 $(CHECKS_DIR)/flat_timing_$$mode.log; status=1; }; \
	done; exit $$status

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
$(addprefix check-targets-,$(CHECK_LEVELS)): check-targets-%:
	@$(call need,$(TARGETS_FILES_$*))
	python3 scripts/check_targets.py --level $* $(TARGETS_OPTIONS_$*)

# CLOCK TREE OF THE TOP WITH EVERY TILE
# The top's level gives the constraints and the tile's slow view, which must
# be CLOCK_TILE_LIB.
CLOCK_DB ?= build/mlse_top/final.odb
check-clock:
	@$(call need,$(CLOCK_DB) $(CLOCK_TILE_LIB))
	mkdir -p $(CHECKS_DIR)
	CLOCK_DB=$(CLOCK_DB) $(call place_and_route,$(CHECK_TOP_LEVEL),scripts/clock_report.tcl) > $(CHECKS_DIR)/clock.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/clock.log; echo "$@: FAIL, see $(CHECKS_DIR)/clock.log"; exit 1; }
	grep "^top flops\|^flops of\|^insertion\|^PASS" $(CHECKS_DIR)/clock.log

# FLOORPLAN AND BIT SLICES OF THE LEVELS' BUILDS
# Unlike floorplan-check and bitslice-check in the Makefile, these build
# nothing and read the build folders of the levels named.
FLOORPLAN_FILES = $(addprefix build/$(CHECK_TILE_LEVEL)/,floorplan.def place.def mlse_tile.lef) build/$(CHECK_TOP_LEVEL)/floorplan.def
check-floorplan:
	@$(call need,$(FLOORPLAN_FILES))
	python3 scripts/check_floorplan.py --tile-level $(CHECK_TILE_LEVEL) --top-level $(CHECK_TOP_LEVEL)

check-bitslice:
	@$(call need,build/$(CHECK_TILE_LEVEL)/place.def build/$(CHECK_TILE_LEVEL)/bitslice_sites.txt)
	python3 scripts/check_bitslice.py build/$(CHECK_TILE_LEVEL)/place.def build/$(CHECK_TILE_LEVEL)/bitslice_sites.txt

checks: $(foreach check,scan xprop targets,$(addprefix check-$(check)-,$(CHECK_LEVELS))) check-flat-timing check-clock

# REGISTER-PORT RESET IN A COMMIT TRANSFER
# The additional bench of the top (tests/mlse_commit_reset_tb.sv) in four
# states, on the RTL that the design file lists and at its first clock's
# period. It passes only when the simulation ends without an error and its
# last line is BENCH PASS.
COMMIT_RESET_DESIGN ?= designs/mlse_top.json
COMMIT_RESET_DIR := $(CHECKS_DIR)/commit_reset_$(basename $(notdir $(COMMIT_RESET_DESIGN)))
.PHONY: check-commit-reset
check-commit-reset:
	@$(call need,$(COMMIT_RESET_DESIGN))
	mkdir -p $(COMMIT_RESET_DIR)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(["--timescale 1ns/1ps"] + d["files"] + sys.argv[2:]))' \
	    $(COMMIT_RESET_DESIGN) $(RAM_MODELS) tb/models/ICGx2_ASAP7_75t_L.v tests/mlse_commit_reset_tb.sv > $(COMMIT_RESET_DIR)/files.f
	python3 -c 'import json, sys; print("+period_ns=%s" % json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	    $(COMMIT_RESET_DESIGN) > $(COMMIT_RESET_DIR)/period.f
	$(call simulate,$(COMMIT_RESET_DIR)/files.f,mlse_commit_reset_tb,1) $$(cat $(COMMIT_RESET_DIR)/period.f) \
	    > $(COMMIT_RESET_DIR)/sim.log 2>&1 \
	    || { tail -20 $(COMMIT_RESET_DIR)/sim.log; echo "$@: FAIL, the simulation stopped"; exit 1; }
	@grep -v '^[[:space:]]*$$' $(COMMIT_RESET_DIR)/sim.log | tail -1 | grep -qx 'BENCH PASS' \
	    || { tail -20 $(COMMIT_RESET_DIR)/sim.log; echo "$@: FAIL, the last line is not BENCH PASS"; exit 1; }
	@grep -h "period\|checked\|first commit" $(COMMIT_RESET_DIR)/sim.log
	@echo "$@: PASS"
