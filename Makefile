FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include tools/tools.mk
include scripts/checks.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE all ci signoff signoff-release-1.0 clean tile tile-final top floorplan-check bitslice-check tools-check $(foreach level,mlse_tile mlse_top,$(foreach stage,synth floorplan place cts route eco timing gds check equiv early signoff,$(level)-$(stage))) mlse_tile-abstract mlse_tile-views views views-files mlse_top-power-sources mlse_top-power-check images

LEVELS := mlse_tile mlse_top
.DEFAULT_GOAL := all
COMMON := flow/common/platform.tcl flow/common/session.tcl flow/common/vt_recover.tcl

level_list = $(shell tclsh flow/common/files.tcl $(1) $(2))

# A stage's hash file is rewritten only when the hash of its inputs and its
# command changes, so a stage reruns on new content and not on new dates. The
# thread count is left out, so that a run on fewer cores redoes nothing.
# $(call input_hash,COMMAND)
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(subst $(THREAD_OPTION),,$(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call logged,LOG,COMMAND)
logged = $(2) > $(1) 2>&1 || { tail -40 $(1); echo "failed, see $(1)"; exit 1; }

# STAGES OF EACH LEVEL
define level_rules
$(1)_RTL := $$(call level_list,$(1),rtl_files)
# The clock, route and ECO hooks count only from their own stages on. A
# grade's hooks read its base level's, and its constraints the base's.
$(1)_HOOKS := $$(addprefix flow/,$(1) $$($(1)_BASE))
$(1)_SCRIPTS := $$(filter-out $$(foreach dir,$$($(1)_HOOKS),$$(dir)/clock.tcl $$(dir)/route.tcl $$(dir)/eco.tcl),$$(wildcard $$(addsuffix /*.tcl,$$($(1)_HOOKS)))) \
	$$(if $$($(1)_BASE),flow/common/outline.tcl constraints/$$($(1)_BASE).sdc)

build/$(1)/synth.hash: $$($(1)_RTL) tools/synth.tcl $(COMMON) flow/$(1)/setup.tcl constraints/$(1).sdc FORCE
	$$(call input_hash,$$(call synthesize,$(1),build/$(1)))

build/$(1)/synth.v: build/$(1)/synth.hash
	rm -rf build/$(1)/synth_stages
	$$(call logged,build/$(1)/synth.log,$$(call synthesize,$(1),build/$(1)))
	grep -h "FLOW-040" build/$(1)/synth.log

build/$(1)/floorplan.hash: build/$(1)/synth.v $(COMMON) flow/common/floorplan.tcl flow/common/scan_swap.tcl flow/common/spares.tcl $$($(1)_SCRIPTS) constraints/$(1).sdc FORCE
	$$(call input_hash,$$(call place_and_route,$(1),flow/common/floorplan.tcl))

build/$(1)/floorplan.odb build/$(1)/floorplan.def &: build/$(1)/floorplan.hash
	$$(call logged,build/$(1)/floorplan.log,$$(call place_and_route,$(1),flow/common/floorplan.tcl))

build/$(1)/place.hash: build/$(1)/floorplan.odb $(COMMON) flow/common/place.tcl flow/common/scan_stitch.tcl $$($(1)_SCRIPTS) constraints/$(1).sdc FORCE
	$$(call input_hash,$$(call place_and_route,$(1),flow/common/place.tcl))

build/$(1)/place.odb build/$(1)/place.def build/$(1)/place.v &: build/$(1)/place.hash
	$$(call logged,build/$(1)/place.log,$$(call place_and_route,$(1),flow/common/place.tcl))
	grep -h -A3 "^worst slack max" build/$(1)/place.log

build/$(1)/cts.hash: build/$(1)/place.odb $(COMMON) flow/common/cts.tcl $$($(1)_SCRIPTS) $$(wildcard $$(addsuffix /clock.tcl,$$($(1)_HOOKS))) constraints/$(1).sdc FORCE
	$$(call input_hash,$$(call place_and_route,$(1),flow/common/cts.tcl))

build/$(1)/cts.odb build/$(1)/cts.def &: build/$(1)/cts.hash
	$$(call logged,build/$(1)/cts.log,$$(call place_and_route,$(1),flow/common/cts.tcl))
	grep -h "^vt mix" build/$(1)/cts.log

build/$(1)/route.hash: build/$(1)/cts.odb $(COMMON) flow/common/route.tcl $$($(1)_SCRIPTS) $$(wildcard $$(addsuffix /route.tcl,$$($(1)_HOOKS))) constraints/$(1).sdc FORCE
	$$(call input_hash,$$(call place_and_route,$(1),flow/common/route.tcl))

build/$(1)/route.odb build/$(1)/route.def build/$(1)/route.v &: build/$(1)/route.hash
	$$(call logged,build/$(1)/route.log,$$(call place_and_route,$(1),flow/common/route.tcl))
	grep -h "^vt mix\|^route:" build/$(1)/route.log

$(1)-synth: build/$(1)/synth.v
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-place: build/$(1)/place.odb
$(1)-cts: build/$(1)/cts.odb
$(1)-route: build/$(1)/route.odb

# Checks of the placed level, rerun every time
$(1)-check: build/$(1)/place.odb
	$$(call logged,build/$(1)/check_place.log,$$(call place_and_route,$(1),scripts/check_place.tcl))
	tail -1 build/$(1)/check_place.log

$(1)-equiv: build/$(1)/place.v
	rm -rf build/$(1)/equiv
	mkdir -p build/$(1)/equiv/in
	$$(call logged,build/$(1)/equiv/ref.log,$$(call reference,$(1),build/$(1)/equiv/in/ref.v,$(REMOVED_PORTS),$$($(1)_RTL),$$($(1)_LIBS),$$($(1)_BLACKBOXES)))
	$$(call equivalence_job,$(1),build/$(1)/place.v,build/$(1)/synth_stages,build/$(1)/equiv,$(REMOVED_PORTS),scan_en 0,$$($(1)_CLOCKS),$$($(1)_LIBS))
	$$(call logged,build/$(1)/equiv.log,$$(call equivalence,build/$(1)/equiv))
	tail -1 build/$(1)/equiv.log

$(1)-early: build/$(1)/$$($(1)_EARLY)
	signoff run signoff/$(1).toml --early build/$(1)/$$($(1)_EARLY)

$(1)-signoff:
	signoff run signoff/$(1).toml
endef

# LAYOUT STAGES FROM THE ROUTED DATABASE
# These serve each level and the ECO of the top. The final layout's own
# stages are a macro of their own, for a layout that is not repaired from a
# routed database.
define final_rules
# Extraction of the routed and of the final layout, from the DEF
build/$(1)/%_spef.hash: build/$(1)/%.def $(COMMON) flow/common/extract.tcl flow/$(1)/setup.tcl FORCE
	$$(call input_hash,$$(call extract,$(1),$$*))

build/$(1)/%.spef: build/$(1)/%_spef.hash
	$$(call logged,build/$(1)/$$*_extract.log,$$(call extract,$(1),$$*))

# Timing of the final layout at every corner in both modes, a session each
build/$(1)/timing.hash: build/$(1)/final.odb build/$(1)/final.spef $(COMMON) flow/common/timing.tcl $$($(1)_SCRIPTS) $$($(1)_SDC) FORCE
	$$(call input_hash,$$(call place_and_route,$(1),flow/common/timing.tcl))

build/$(1)/timing.rpt: build/$(1)/timing.hash
	rm -f $$@
	for mode in func shift; do for corner in SS FF TT; do \
	    $$(call logged,build/$(1)/timing_$$$${mode}_$$$$corner.log,TIMING_MODE=$$$$mode VIEW_CORNER=$$$$corner $$(call place_and_route,$(1),flow/common/timing.tcl)); \
	    grep -h "^timing " build/$(1)/timing_$$$${mode}_$$$$corner.log >> $$@.new; \
	done; done
	mv $$@.new $$@
	cat $$@

# The layer map is the platform's. Its LEF paths count from the DEF's folder,
# or the GDS loses its vias with a warning only.
build/$(1)/final.lyt: $(COMMON)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $$@ --reference-dir build/$(1) --lef-files $$(PLATFORM_LEFS) $$($(1)_LEFS)

build/$(1)/final.gds: build/$(1)/final.def build/$(1)/final.lyt $$($(1)_GDS)
	$$(call logged,build/$(1)/gds.log,GDS_ALLOW_EMPTY='$$($(1)_EMPTY_GDS)' klayout -zz \
	    -rd design_name=$$(or $$($(1)_TOP),$(1)) -rd in_def=build/$(1)/final.def -rd in_files="$$(PLATFORM_GDS) $$($(1)_GDS)" \
	    -rd seal_file= -rd layer_map= -rd tech_file=build/$(1)/final.lyt -rd out_file=$$@ \
	    -r $(FLOW_HOME)/util/def2stream.py)

$(1)-timing: build/$(1)/timing.rpt
$(1)-gds: build/$(1)/final.gds build/$(1)/timing.rpt
endef

define layout_rules
$$(eval $$(call final_rules,$(1)))
# The ECO works on the routed layout and its extraction, and runs on every
# build, also when it finds nothing to mend.
build/$(1)/eco.hash: build/$(1)/route.odb build/$(1)/route.spef $(COMMON) flow/common/eco.tcl $$($(1)_SCRIPTS) $$(wildcard $$(addsuffix /eco.tcl,$$($(1)_HOOKS))) $$($(1)_SDC) FORCE
	$$(call input_hash,$$(call place_and_route,$(1),flow/common/eco.tcl))

build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/eco.rpt &: build/$(1)/eco.hash
	$$(call logged,build/$(1)/eco.log,$$(call place_and_route,$(1),flow/common/eco.tcl))
	sed -n "1,8p" build/$(1)/eco.rpt

$(1)-eco: build/$(1)/final.odb
endef

REMOVED_PORTS := scan_out
mlse_tile_SDC := constraints/mlse_tile.sdc
mlse_top_SDC := constraints/mlse_top.sdc
mlse_tile_CLOCKS := clk
mlse_top_CLOCKS := clk reg_clk
mlse_top_BLACKBOXES := mlse_tile
mlse_tile_EARLY := place.def
mlse_top_EARLY := synth.v
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(firstword $(sort $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))
mlse_tile_LIBS := $(SS_LIBS)
mlse_top_LIBS := $(SS_LIBS) $(NLDM)/fakeram7_64x256.lib $(NLDM)/fakeram7_256x32.lib

# GDS MERGE
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEFS := $(shell echo 'source flow/common/platform.tcl; puts [concat $$tech_lef $$cell_lefs]' | tclsh)
PLATFORM_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
mlse_top_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef build/mlse_tile/mlse_tile.lef
mlse_top_GDS := build/mlse_tile/final.gds
mlse_top_EMPTY_GDS := fakeram.*

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level)))$(eval $(call layout_rules,$(level))))

# TILE VIEWS FOR THE TOP
# The views come from the routed tile with its extracted parasitics once the
# tile has been routed, and from the placed tile before that, which is as far
# as CI takes it. TILE_VIEWS_FROM=place or final chooses. A fixed default of
# place let any top target rewrite the routed tile's views from the placed
# tile, whose clock pin shows every tile flop (700 fF in place of 7 fF).
TILE_VIEWS_FROM ?= $(if $(wildcard build/mlse_tile/final.odb),final,place)
ifeq ($(TILE_VIEWS_FROM),final)
TILE_VIEW_SCRIPT := flow/common/final.tcl
TILE_VIEW_INPUTS := build/mlse_tile/final.odb build/mlse_tile/final.spef
else
TILE_VIEW_SCRIPT := flow/common/abstract.tcl
TILE_VIEW_INPUTS := build/mlse_tile/place.odb
endif

build/mlse_top/route.hash build/mlse_top/eco.hash: $(ROUTER_SETTINGS)

build/mlse_tile/abstract.hash: $(TILE_VIEW_INPUTS) $(COMMON) $(TILE_VIEW_SCRIPT) constraints/mlse_tile.sdc FORCE
	$(call input_hash,$(call place_and_route,mlse_tile,$(TILE_VIEW_SCRIPT)))

TILE_VIEWS := build/mlse_tile/mlse_tile.lef $(foreach corner,SS FF TT,build/mlse_tile/mlse_tile_$(corner).lib)
# Each corner's view is written in a session of its own, because with several
# corners loaded every view would get the slow corner's clock to output.
$(TILE_VIEWS) &: build/mlse_tile/abstract.hash
	for corner in SS FF TT; do \
	    $(call logged,build/mlse_tile/abstract_$$corner.log,VIEW_CORNER=$$corner $(call place_and_route,mlse_tile,$(TILE_VIEW_SCRIPT))); \
	done

mlse_tile-abstract: $(TILE_VIEWS)
mlse_tile-views:
	$(MAKE) TILE_VIEWS_FROM=final mlse_tile-abstract
# Every stage of the top reads the tile's views, and its timing moves with
# their Liberty even where the layout of the stage before is unchanged.
build/mlse_top/floorplan.hash build/mlse_top/place.hash build/mlse_top/cts.hash build/mlse_top/route.hash build/mlse_top/eco.hash build/mlse_top/timing.hash: $(TILE_VIEWS)

# TIMING MODEL AND ABSTRACT OF THE TOP
# Written like the tile's, a corner a session, for the chip team.
TOP_MODEL := build/mlse_top/mlse_top.lef $(foreach corner,SS FF TT,build/mlse_top/mlse_top_$(corner).lib)
build/mlse_top/abstract.hash: build/mlse_top/final.odb build/mlse_top/final.spef $(COMMON) flow/common/final.tcl constraints/mlse_top.sdc $(TILE_VIEWS) FORCE
	$(call input_hash,$(call place_and_route,mlse_top,flow/common/final.tcl))

$(TOP_MODEL) &: build/mlse_top/abstract.hash
	for corner in SS FF TT; do \
	    $(call logged,build/mlse_top/abstract_$$corner.log,VIEW_CORNER=$$corner $(call place_and_route,mlse_top,flow/common/final.tcl)); \
	done

# RELEASE 1.1: THE DECISION POLARITY AS AN ECO ON RELEASE 1.0
# The patches in eco/ are applied to a copy of the RTL, the testbench and the
# model in the ECO's build folder. The patched RTL is synthesized, and the
# changed registers' cones go into the top's released final database. From
# the routed result on, the ECO takes the top's own layout stages.
ECO := mlse_top_eco1
ECO_DIR := build/$(ECO)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py))

$(ECO_DIR)/source.hash: $(ECO_PATCHES) $(ECO_ORIGINALS) FORCE
	$(call input_hash,patch $(ECO_PATCHES))

$(ECO_DIR)/src/patched.hash: $(ECO_DIR)/source.hash
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r rtl tb model $(ECO_DIR)/src/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR)/src -p1 -s --no-backup-if-mismatch < $$patch; done
	cp $< $@

$(ECO_DIR)/synth.hash: $(ECO_DIR)/src/patched.hash tools/synth.tcl $(COMMON) flow/mlse_top/setup.tcl flow/$(ECO)/setup.tcl constraints/mlse_top.sdc FORCE
	$(call input_hash,$(call synthesize,$(ECO),$(ECO_DIR)))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.hash
	rm -rf $(ECO_DIR)/synth_stages
	$(call logged,$(ECO_DIR)/synth.log,$(call synthesize,$(ECO),$(ECO_DIR)))
	grep -h "FLOW-040" $(ECO_DIR)/synth.log

$(ECO_DIR)/cones.tcl: build/mlse_top/synth.v $(ECO_DIR)/synth.v flow/common/eco_cones.py flow/$(ECO)/setup.tcl
	python3 flow/common/eco_cones.py --old build/mlse_top/synth.v --new $(ECO_DIR)/synth.v --prefix eco1_ \
	    --changed "$$(tclsh flow/common/files.tcl $(ECO) eco_changed_registers)" --out $@.new
	mv $@.new $@

mlse_top_eco1_SCRIPTS := flow/$(ECO)/setup.tcl $(mlse_top_SCRIPTS)
mlse_top_eco1_SDC := constraints/mlse_top.sdc
mlse_top_eco1_TOP := mlse_top
mlse_top_eco1_LEFS = $(mlse_top_LEFS)
mlse_top_eco1_GDS = $(mlse_top_GDS)
mlse_top_eco1_EMPTY_GDS = $(mlse_top_EMPTY_GDS)

$(ECO_DIR)/route.hash: build/mlse_top/final.odb $(ECO_DIR)/cones.tcl $(COMMON) flow/common/eco_function.tcl $(mlse_top_eco1_SCRIPTS) $(TILE_VIEWS) FORCE
	$(call input_hash,$(call place_and_route,$(ECO),flow/common/eco_function.tcl))

$(ECO_DIR)/route.odb $(ECO_DIR)/route.def $(ECO_DIR)/route.v $(ECO_DIR)/eco_function.rpt &: $(ECO_DIR)/route.hash
	$(call logged,$(ECO_DIR)/eco_function.log,$(call place_and_route,$(ECO),flow/common/eco_function.tcl))
	sed -n "1p" $(ECO_DIR)/eco_function.rpt

mlse_top_eco1_HOOKS := flow/$(ECO)
$(eval $(call layout_rules,$(ECO)))
$(ECO_DIR)/route_spef.hash $(ECO_DIR)/final_spef.hash: flow/mlse_top/setup.tcl
$(ECO_DIR)/eco.hash: flow/mlse_top/eco.tcl $(ROUTER_SETTINGS) $(TILE_VIEWS)
$(ECO_DIR)/timing.hash: $(TILE_VIEWS)

# The frozen check's exceptions are the ECO's own changes. They are written
# from its reports into a file that its configuration includes, and the
# check fails when the committed file differs.
ECO_FROZEN := signoff/$(ECO)_frozen.toml
$(ECO)-frozen: $(ECO_DIR)/eco_function.rpt $(ECO_DIR)/eco.rpt scripts/frozen_exceptions.py
	python3 scripts/frozen_exceptions.py $(ECO_DIR)/eco_function.rpt $(ECO_DIR)/eco.rpt $(ECO_FROZEN)

$(ECO)-frozen-check: $(ECO_DIR)/eco_function.rpt $(ECO_DIR)/eco.rpt scripts/frozen_exceptions.py
	python3 scripts/frozen_exceptions.py $(ECO_DIR)/eco_function.rpt $(ECO_DIR)/eco.rpt $(ECO_DIR)/frozen.toml
	diff -q $(ECO_FROZEN) $(ECO_DIR)/frozen.toml \
	    || { echo "$(ECO_FROZEN) differs from the ECO's reports: run make $(ECO)-frozen"; exit 1; }

# The project's checks on the ECO layout, in a folder of their own
ECO_CHECKS := CHECKS_DIR=build/checks_$(ECO) CHECK_TOP_NETLIST=$(ECO_DIR)/final.v XPROP_TOP_NETLIST=$(ECO_DIR)/synth.v \
	FLAT_TOP_SPEF=$(ECO_DIR)/final.spef TARGETS_TOP_DEF=$(ECO_DIR)/final.def IR_TOP_REPORT=build/signoff/$(ECO)/report.json \
	CLOCK_DB=$(ECO_DIR)/final.odb

.PHONY: eco-source eco-synth eco-route $(ECO)-frozen $(ECO)-frozen-check eco-checks
eco-source: $(ECO_DIR)/src/patched.hash
eco-synth: $(ECO_DIR)/synth.v
eco-route: $(ECO_DIR)/route.odb
eco-checks:
	$(MAKE) $(ECO_CHECKS) checks

# RELEASE 1.2: THE 1 GHZ GRADE
# Each level of the grade reads its release level's hooks where it has none
# of its own, and the release's constraints at a period of 1.000 ns. Its
# floorplan takes release 1.0's outline from that level's final DEF, and its
# top synthesizes the patched RTL of release 1.1.
GRADE_LEVELS := mlse_tile_1g mlse_top_1g
mlse_tile_1g_BASE := mlse_tile
mlse_tile_1g_TOP := mlse_tile
mlse_tile_1g_SDC := constraints/mlse_tile_1g.sdc constraints/mlse_tile.sdc
mlse_tile_1g_CLOCKS := clk
mlse_tile_1g_LIBS := $(SS_LIBS)
mlse_tile_1g_EARLY := place.def
mlse_top_1g_BASE := mlse_top
mlse_top_1g_TOP := mlse_top
mlse_top_1g_SDC := constraints/mlse_top_1g.sdc constraints/mlse_top.sdc
mlse_top_1g_CLOCKS := clk reg_clk
mlse_top_1g_BLACKBOXES := mlse_tile
mlse_top_1g_LIBS := $(mlse_top_LIBS)
mlse_top_1g_EARLY := synth.v
mlse_top_1g_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef build/mlse_tile_1g/mlse_tile.lef
mlse_top_1g_GDS := build/mlse_tile_1g/final.gds
mlse_top_1g_EMPTY_GDS := fakeram.*

$(foreach level,$(GRADE_LEVELS),$(eval $(call level_rules,$(level)))$(eval $(call layout_rules,$(level))))

build/mlse_tile_1g/floorplan.hash: build/mlse_tile/final.def
build/mlse_top_1g/floorplan.hash: build/mlse_top/final.def
build/mlse_tile_1g/synth.hash: constraints/mlse_tile.sdc flow/mlse_tile/setup.tcl
build/mlse_top_1g/synth.hash: $(ECO_DIR)/src/patched.hash constraints/mlse_top.sdc flow/mlse_top/setup.tcl
build/mlse_top_1g/route.hash build/mlse_top_1g/eco.hash: $(ROUTER_SETTINGS)

# Views of the grade's tile for its top, from the routed tile once there is
# one, as for the release
GRADE_VIEWS_FROM ?= $(if $(wildcard build/mlse_tile_1g/final.odb),final,place)
ifeq ($(GRADE_VIEWS_FROM),final)
GRADE_VIEW_SCRIPT := flow/common/final.tcl
GRADE_VIEW_INPUTS := build/mlse_tile_1g/final.odb build/mlse_tile_1g/final.spef
else
GRADE_VIEW_SCRIPT := flow/common/abstract.tcl
GRADE_VIEW_INPUTS := build/mlse_tile_1g/place.odb
endif

build/mlse_tile_1g/abstract.hash: $(GRADE_VIEW_INPUTS) $(COMMON) $(GRADE_VIEW_SCRIPT) $(mlse_tile_1g_SDC) $(mlse_tile_1g_SCRIPTS) FORCE
	$(call input_hash,$(call place_and_route,mlse_tile_1g,$(GRADE_VIEW_SCRIPT)))

GRADE_TILE_VIEWS := build/mlse_tile_1g/mlse_tile.lef $(foreach corner,SS FF TT,build/mlse_tile_1g/mlse_tile_$(corner).lib)
$(GRADE_TILE_VIEWS) &: build/mlse_tile_1g/abstract.hash
	for corner in SS FF TT; do \
	    $(call logged,build/mlse_tile_1g/abstract_$$corner.log,VIEW_CORNER=$$corner $(call place_and_route,mlse_tile_1g,$(GRADE_VIEW_SCRIPT))); \
	done

mlse_tile_1g-abstract: $(GRADE_TILE_VIEWS)
mlse_tile_1g-views:
	$(MAKE) GRADE_VIEWS_FROM=final mlse_tile_1g-abstract
build/mlse_top_1g/floorplan.hash build/mlse_top_1g/place.hash build/mlse_top_1g/cts.hash build/mlse_top_1g/route.hash build/mlse_top_1g/eco.hash build/mlse_top_1g/timing.hash: $(GRADE_TILE_VIEWS)

.PHONY: $(foreach level,$(GRADE_LEVELS),$(foreach stage,synth floorplan place cts route eco timing gds check equiv early signoff,$(level)-$(stage))) mlse_tile_1g-abstract mlse_tile_1g-views grade
grade:
	$(MAKE) GRADE_VIEWS_FROM=final mlse_tile_1g-gds mlse_tile_1g-views
	$(MAKE) GRADE_VIEWS_FROM=final mlse_top_1g-gds

# The project's checks on the grade's layouts, in a folder of their own, with
# the grade's constraints and tile views from its levels' settings. The reset
# test runs at the period of the grade's constraints. Every check runs when
# one fails, so that a run shows all of them.
GRADE_PERIOD_PS := $(shell sed -n 's/^set grade_period \([0-9.]*\).*/\1/p' constraints/mlse_top_1g.sdc)
GRADE_CHECKS := CHECKS_DIR=build/checks_mlse_top_1g CHECK_TILE_LEVEL=mlse_tile_1g CHECK_TOP_LEVEL=mlse_top_1g \
	CHECK_TILE_NETLIST=build/mlse_tile_1g/final.v CHECK_TOP_NETLIST=build/mlse_top_1g/final.v \
	XPROP_TILE_NETLIST=build/mlse_tile_1g/synth.v XPROP_TOP_NETLIST=build/mlse_top_1g/synth.v XPROP_PERIOD_PS=$(GRADE_PERIOD_PS) \
	FLAT_TILE_SPEF=build/mlse_tile_1g/final.spef FLAT_TOP_SPEF=build/mlse_top_1g/final.spef \
	TARGETS_TILE_DEF=build/mlse_tile_1g/final.def TARGETS_TOP_DEF=build/mlse_top_1g/final.def \
	IR_TILE_REPORT=build/signoff/mlse_tile_1g/report.json IR_TOP_REPORT=build/signoff/mlse_top_1g/report.json \
	CLOCK_DB=build/mlse_top_1g/final.odb CLOCK_TILE_LIB=build/mlse_tile_1g/mlse_tile_SS.lib

.PHONY: grade-checks
grade-checks:
	$(MAKE) --keep-going $(GRADE_CHECKS) checks check-floorplan check-bitslice

# RELEASE 1.3: DRAIN STATUS AS A METAL ECO ON THE 1 GHZ GRADE
# Release 1.1's patches in eco/ and then those in eco/busy/ are applied to a
# copy of the RTL, the testbench and the model in the ECO's build folder. The
# patched RTL is synthesized with the grade top's settings.
BUSY_ECO := mlse_top_1g_eco1
BUSY_ECO_DIR := build/$(BUSY_ECO)
BUSY_ECO_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/busy/*.patch))

$(BUSY_ECO_DIR)/source.hash: $(BUSY_ECO_PATCHES) $(ECO_ORIGINALS) FORCE
	$(call input_hash,patch $(BUSY_ECO_PATCHES))

$(BUSY_ECO_DIR)/src/patched.hash: $(BUSY_ECO_DIR)/source.hash
	rm -rf $(BUSY_ECO_DIR)/src
	mkdir -p $(BUSY_ECO_DIR)/src
	cp -r rtl tb model $(BUSY_ECO_DIR)/src/
	for patch in $(BUSY_ECO_PATCHES); do patch -d $(BUSY_ECO_DIR)/src -p1 -s --no-backup-if-mismatch < $$patch; done
	cp $< $@

$(BUSY_ECO_DIR)/synth.hash: $(BUSY_ECO_DIR)/src/patched.hash tools/synth.tcl $(COMMON) flow/mlse_top/setup.tcl flow/mlse_top_1g/setup.tcl \
    flow/$(BUSY_ECO)/setup.tcl constraints/mlse_top_1g.sdc constraints/mlse_top.sdc FORCE
	$(call input_hash,$(call synthesize,$(BUSY_ECO),$(BUSY_ECO_DIR)))

$(BUSY_ECO_DIR)/synth.v: $(BUSY_ECO_DIR)/synth.hash
	rm -rf $(BUSY_ECO_DIR)/synth_stages
	$(call logged,$(BUSY_ECO_DIR)/synth.log,$(call synthesize,$(BUSY_ECO),$(BUSY_ECO_DIR)))
	grep -h "FLOW-040" $(BUSY_ECO_DIR)/synth.log

.PHONY: eco13-source eco13-synth
eco13-source: $(BUSY_ECO_DIR)/src/patched.hash
eco13-synth: $(BUSY_ECO_DIR)/synth.v

# RELEASE 1.3: SPARE MAP AND NETLIST EDIT
# The spare map is written by query from release 1.2's final layout of the
# grade top and committed, so that every build edits the same map. The map
# check fails when the start layout gives another map. The edit rewires only
# spare cells and the pins that the map names, and writes the patched DEF and
# the list of touched nets for the router. The start-layout timing reads the
# release's extraction for every other net and placement estimates for the
# touched ones.
BUSY_MAP := flow/$(BUSY_ECO)/spare_map.txt
BUSY_START := build/mlse_top_1g/final.odb build/mlse_top_1g/final.spef build/mlse_top_1g/spare_groups.txt
BUSY_SESSION := $(COMMON) flow/$(BUSY_ECO)/setup.tcl flow/mlse_top_1g/setup.tcl flow/mlse_top/setup.tcl $(mlse_top_1g_SDC) $(GRADE_TILE_VIEWS)

# The grade top's floorplan stage writes its spare groups beside its database.
build/mlse_top_1g/spare_groups.txt: build/mlse_top_1g/floorplan.odb
	@test -r $@ || { echo "$@: FAIL, the floorplan stage wrote no spare groups"; exit 1; }

$(BUSY_ECO_DIR)/spare_map.hash: $(BUSY_START) $(BUSY_ECO_DIR)/synth.v flow/$(BUSY_ECO)/spare_map.tcl $(BUSY_SESSION) FORCE
	$(call input_hash,VIEW_CORNER=FF $(call place_and_route,$(BUSY_ECO),flow/$(BUSY_ECO)/spare_map.tcl))

$(BUSY_ECO_DIR)/spare_map.txt: $(BUSY_ECO_DIR)/spare_map.hash
	$(call logged,$(BUSY_ECO_DIR)/spare_map_run.log,VIEW_CORNER=FF $(call place_and_route,$(BUSY_ECO),flow/$(BUSY_ECO)/spare_map.tcl))
	grep -h "^spare map: [0-9]* spare cells" $(BUSY_ECO_DIR)/spare_map_run.log

$(BUSY_ECO_DIR)/eco_spares.hash: build/mlse_top_1g/final.odb $(BUSY_MAP) flow/common/eco_spares.tcl $(BUSY_SESSION) FORCE
	$(call input_hash,$(call place_and_route,$(BUSY_ECO),flow/common/eco_spares.tcl))

$(BUSY_ECO_DIR)/patched.def $(BUSY_ECO_DIR)/patched.v $(BUSY_ECO_DIR)/touched_nets.txt $(BUSY_ECO_DIR)/renamed.txt $(BUSY_ECO_DIR)/eco_spares.rpt &: $(BUSY_ECO_DIR)/eco_spares.hash
	$(call logged,$(BUSY_ECO_DIR)/eco_spares.log,$(call place_and_route,$(BUSY_ECO),flow/common/eco_spares.tcl))
	sed -n "1,5p" $(BUSY_ECO_DIR)/eco_spares.rpt

$(BUSY_ECO_DIR)/held.spef: build/mlse_top_1g/final.spef $(BUSY_ECO_DIR)/touched_nets.txt scripts/spare_spef.py
	python3 scripts/spare_spef.py build/mlse_top_1g/final.spef $(BUSY_ECO_DIR)/touched_nets.txt $@.new > $(BUSY_ECO_DIR)/held_spef.log
	head -1 $(BUSY_ECO_DIR)/held_spef.log
	mv $@.new $@

# Start-layout timing of the change: each layout, mode and corner a session
BUSY_TIMING_RUNS := $(foreach layout,start control patched,$(foreach mode,func shift,$(foreach corner,SS FF TT,$(layout)_$(mode)_$(corner))))
$(BUSY_ECO_DIR)/spare_timing.rpt: $(BUSY_START) $(BUSY_ECO_DIR)/patched.def $(BUSY_ECO_DIR)/held.spef $(BUSY_MAP) scripts/spare_timing.tcl scripts/spare_timing_table.py $(BUSY_SESSION)
	rm -rf $(BUSY_ECO_DIR)/spare_timing
	for run in $(BUSY_TIMING_RUNS); do \
	    IFS=_ read -r layout mode corner <<< "$$run"; \
	    $(call logged,$(BUSY_ECO_DIR)/spare_timing_$$run.log,SPARE_LAYOUT=$$layout TIMING_MODE=$$mode VIEW_CORNER=$$corner \
	        $(call place_and_route,$(BUSY_ECO),scripts/spare_timing.tcl)); \
	done
	python3 scripts/spare_timing_table.py $(BUSY_ECO_DIR)/spare_timing > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	sed -n "1,12p" $@

# Equivalence of the edited netlist with the patched RTL, the tile as a black box
eco13-equiv: $(BUSY_ECO_DIR)/patched.v $(BUSY_ECO_DIR)/synth.v
	rm -rf $(BUSY_ECO_DIR)/equiv
	mkdir -p $(BUSY_ECO_DIR)/equiv/in
	$(call logged,$(BUSY_ECO_DIR)/equiv/ref.log,$(call reference,mlse_top,$(BUSY_ECO_DIR)/equiv/in/ref.v,$(REMOVED_PORTS),$(call level_list,$(BUSY_ECO),rtl_files),$(mlse_top_1g_LIBS),$(mlse_top_1g_BLACKBOXES)))
	$(call equivalence_job,mlse_top,$(BUSY_ECO_DIR)/patched.v,$(BUSY_ECO_DIR)/synth_stages,$(BUSY_ECO_DIR)/equiv,$(REMOVED_PORTS),scan_en 0,$(mlse_top_1g_CLOCKS),$(mlse_top_1g_LIBS))
	$(call logged,$(BUSY_ECO_DIR)/equiv.log,$(call equivalence,$(BUSY_ECO_DIR)/equiv))
	tail -1 $(BUSY_ECO_DIR)/equiv.log

.PHONY: eco13-map eco13-map-check eco13-edit eco13-timing eco13-equiv
eco13-map: $(BUSY_ECO_DIR)/spare_map.txt
	cp $< $(BUSY_MAP)

eco13-map-check: $(BUSY_ECO_DIR)/spare_map.txt
	diff -q $(BUSY_MAP) $< || { echo "$(BUSY_MAP) differs from the map of the start layout: run make eco13-map"; exit 1; }

eco13-edit: $(BUSY_ECO_DIR)/patched.def
eco13-timing: $(BUSY_ECO_DIR)/spare_timing.rpt

# RELEASE 1.3: ROUTING AND FINAL LAYOUT
# The touched nets are routed with every other net held as fixed wiring, and
# their new wiring is spliced into the patched DEF. The held-wiring check then
# compares the result with release 1.2's final DEF: only the touched nets may
# differ, and only the renamed spares among the cells. The database and the
# netlist are read from that DEF, and extraction, timing and the GDS merge are
# the final layout's stages of every level.
$(BUSY_ECO)_SCRIPTS := flow/$(BUSY_ECO)/setup.tcl $(mlse_top_1g_SCRIPTS)
$(BUSY_ECO)_SDC := $(mlse_top_1g_SDC)
$(BUSY_ECO)_TOP := mlse_top
$(BUSY_ECO)_LEFS = $(mlse_top_1g_LEFS)
$(BUSY_ECO)_GDS = $(mlse_top_1g_GDS)
$(BUSY_ECO)_EMPTY_GDS = $(mlse_top_1g_EMPTY_GDS)

$(BUSY_ECO_DIR)/eco_route.hash: $(BUSY_ECO_DIR)/patched.def $(BUSY_ECO_DIR)/touched_nets.txt flow/common/eco_route.tcl $(BUSY_SESSION) FORCE
	$(call input_hash,$(call place_and_route,$(BUSY_ECO),flow/common/eco_route.tcl))

$(BUSY_ECO_DIR)/eco_route.def $(BUSY_ECO_DIR)/eco_route.rpt &: $(BUSY_ECO_DIR)/eco_route.hash
	$(call logged,$(BUSY_ECO_DIR)/eco_route.log,$(call place_and_route,$(BUSY_ECO),flow/common/eco_route.tcl))
	grep -h "^eco route:" $(BUSY_ECO_DIR)/eco_route.log | tail -4

$(BUSY_ECO_DIR)/final.def: $(BUSY_ECO_DIR)/patched.def $(BUSY_ECO_DIR)/eco_route.def $(BUSY_ECO_DIR)/touched_nets.txt $(BUSY_ECO_DIR)/renamed.txt \
    build/mlse_top_1g/final.def scripts/def_splice.py scripts/check_held_wiring.py
	python3 scripts/def_splice.py $(BUSY_ECO_DIR)/patched.def $(BUSY_ECO_DIR)/eco_route.def $(BUSY_ECO_DIR)/touched_nets.txt $@.new
	python3 scripts/check_held_wiring.py build/mlse_top_1g/final.def $@.new $(BUSY_ECO_DIR)/touched_nets.txt \
	    --renames $(BUSY_ECO_DIR)/renamed.txt --scratch $(BUSY_ECO_DIR)/eco_route.def | tee $(BUSY_ECO_DIR)/held_wiring.rpt
	mv $@.new $@

$(BUSY_ECO_DIR)/final.odb $(BUSY_ECO_DIR)/final.v &: $(BUSY_ECO_DIR)/final.def flow/common/eco_final.tcl $(BUSY_SESSION)
	$(call logged,$(BUSY_ECO_DIR)/eco_final.log,$(call place_and_route,$(BUSY_ECO),flow/common/eco_final.tcl))

$(eval $(call final_rules,$(BUSY_ECO)))
$(BUSY_ECO_DIR)/final_spef.hash: flow/mlse_top_1g/setup.tcl flow/mlse_top/setup.tcl
$(BUSY_ECO_DIR)/timing.hash: $(GRADE_TILE_VIEWS)

# The frozen check's exceptions are the renamed spares. They are written from
# the edit stage's list into a file that the configuration includes, and the
# check fails when the committed file differs.
BUSY_FROZEN := signoff/$(BUSY_ECO)_frozen.toml
$(BUSY_ECO)-frozen: $(BUSY_ECO_DIR)/renamed.txt scripts/frozen_renames.py
	python3 scripts/frozen_renames.py $< $(BUSY_FROZEN)

$(BUSY_ECO)-frozen-check: $(BUSY_ECO_DIR)/renamed.txt scripts/frozen_renames.py
	python3 scripts/frozen_renames.py $< $(BUSY_ECO_DIR)/frozen.toml
	diff -q $(BUSY_FROZEN) $(BUSY_ECO_DIR)/frozen.toml \
	    || { echo "$(BUSY_FROZEN) differs from the edit stage's renames: run make $(BUSY_ECO)-frozen"; exit 1; }

.PHONY: eco13-route eco13-layouts $(BUSY_ECO)-frozen $(BUSY_ECO)-frozen-check
eco13-route: $(BUSY_ECO_DIR)/final.def
eco13-layouts: eco13-map-check $(BUSY_ECO)-gds $(BUSY_ECO)-frozen-check

# The project's checks on the grade's ECO, in a folder of their own, with the
# grade's tile and constraints. The reset test runs on the ECO's final
# netlist, since its new logic exists only there and in the patched RTL. The
# floorplan check reads the grade's own floorplan, which the ECO keeps, and
# the spare listing gives every spare used and free.
BUSY_ECO_CHECKS := CHECKS_DIR=build/checks_$(BUSY_ECO) CHECK_TILE_LEVEL=mlse_tile_1g CHECK_TOP_LEVEL=mlse_top_1g \
	CHECK_TILE_NETLIST=build/mlse_tile_1g/final.v CHECK_TOP_NETLIST=$(BUSY_ECO_DIR)/final.v \
	XPROP_TILE_NETLIST=build/mlse_tile_1g/synth.v XPROP_TOP_NETLIST=$(BUSY_ECO_DIR)/final.v XPROP_PERIOD_PS=$(GRADE_PERIOD_PS) \
	FLAT_TILE_SPEF=build/mlse_tile_1g/final.spef FLAT_TOP_SPEF=$(BUSY_ECO_DIR)/final.spef \
	TARGETS_TILE_DEF=build/mlse_tile_1g/final.def TARGETS_TOP_DEF=$(BUSY_ECO_DIR)/final.def \
	IR_TILE_REPORT=build/signoff/mlse_tile_1g/report.json IR_TOP_REPORT=build/signoff/$(BUSY_ECO)/report.json \
	CLOCK_DB=$(BUSY_ECO_DIR)/final.odb CLOCK_TILE_LIB=build/mlse_tile_1g/mlse_tile_SS.lib

.PHONY: eco13-checks eco13-spares
eco13-checks:
	status=0; \
	$(MAKE) --keep-going $(BUSY_ECO_CHECKS) checks eco13-spares || status=1; \
	$(MAKE) --keep-going $(GRADE_CHECKS) check-floorplan || status=1; \
	exit $$status

eco13-spares:
	@$(call need,$(BUSY_ECO_DIR)/final.def $(BUSY_ECO_DIR)/renamed.txt build/mlse_top_1g/spare_groups.txt)
	mkdir -p build/checks_$(BUSY_ECO)
	python3 scripts/spare_cells.py $(BUSY_ECO_DIR)/final.def --groups build/mlse_top_1g/spare_groups.txt \
	    --renamed $(BUSY_ECO_DIR)/renamed.txt --list > build/checks_$(BUSY_ECO)/spares.txt \
	    || { tail -5 build/checks_$(BUSY_ECO)/spares.txt; exit 1; }
	tail -1 build/checks_$(BUSY_ECO)/spares.txt

# ABSTRACT AND TIMING MODEL OF THE ECO
ECO_MODEL := $(ECO_DIR)/mlse_top.lef $(foreach corner,SS FF TT,$(ECO_DIR)/mlse_top_$(corner).lib)
$(ECO_DIR)/abstract.hash: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(COMMON) flow/common/final.tcl $(mlse_top_eco1_SCRIPTS) constraints/mlse_top.sdc $(TILE_VIEWS) FORCE
	$(call input_hash,$(call place_and_route,$(ECO),flow/common/final.tcl))

$(ECO_MODEL) &: $(ECO_DIR)/abstract.hash
	for corner in SS FF TT; do \
	    $(call logged,$(ECO_DIR)/abstract_$$corner.log,VIEW_CORNER=$$corner $(call place_and_route,$(ECO),flow/common/final.tcl)); \
	done

# HAND-OFF VIEWS
# make views collects the views of release 1.1 in build/views and reads them
# back there: the tile's, and the top's from the ECO's database. The
# constraints of each mode and the netlists come from the final layout, and
# the GDS, the SPEF, the abstracts and the timing models are those of the
# builds above. Release 1.0's views are built by make views at its commit.
# make views then does the same for the 1 GHz grade in build/views_1g.
VIEW_DIR := build/views
GRADE_VIEW_DIR := build/views_1g
BUSY_VIEW_DIR := build/views_13
VIEW_BUILD_mlse_tile := mlse_tile
VIEW_BUILD_mlse_top := $(ECO)

# $(call view_rules,NAME,BUILD,FOLDER): the views of NAME from build/BUILD in FOLDER
define view_rules
build/$(2)/handoff.hash: build/$(2)/final.odb build/$(2)/final.spef $(COMMON) flow/common/views.tcl $$($(2)_SDC) FORCE
	$$(call input_hash,$$(call place_and_route,$(2),flow/common/views.tcl))

build/$(2)/$(1).v build/$(2)/$(1)_physical.v build/$(2)/$(1)_func.sdc build/$(2)/$(1)_shift.sdc &: build/$(2)/handoff.hash
	for mode in func shift; do \
	    $$(call logged,build/$(2)/handoff_$$$$mode.log,TIMING_MODE=$$$$mode $$(call place_and_route,$(2),flow/common/views.tcl)); \
	done

$(2)_VIEWS := $$(addprefix $(3)/$(1),.gds .spef .lef _SS.lib _TT.lib _FF.lib .v _physical.v _func.sdc _shift.sdc)
$(3)/$(1).gds: build/$(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(3)/$(1).spef: build/$(2)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
$$(filter-out %.gds %.spef,$$($(2)_VIEWS)): $(3)/%: build/$(2)/%
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level),$(VIEW_BUILD_$(level)),$(VIEW_DIR))))
$(ECO_DIR)/handoff.hash: $(mlse_top_eco1_SCRIPTS) $(TILE_VIEWS)

# Every view is read back in sessions that see only the views' folder. The
# check fails on a missing view, a read error, an unconstrained port or
# endpoint, and a timing model whose port slacks stray from the netlist's.
# Each folder's rule gives the final DEFs and sign-off runs to compare with.
VIEW_CHECK := flow/common/views_check.tcl scripts/views_check.py tools/tools.mk
$(VIEW_DIR)/check.rpt: $(mlse_tile_VIEWS) $(mlse_top_eco1_VIEWS)
$(VIEW_DIR)/check.rpt: VIEW_REPORT = $(foreach level,$(LEVELS),build/$(VIEW_BUILD_$(level))/final.def)
$(VIEW_DIR)/check.rpt $(GRADE_VIEW_DIR)/check.rpt $(BUSY_VIEW_DIR)/check.rpt: $(VIEW_CHECK) flow/common/platform.tcl
	rm -rf $(@D)/check $@
	mkdir -p $(@D)/check
	for level in $(LEVELS); do \
	    python3 scripts/views_check.py wrapper $(@D)/$$level.v $(@D)/check/$${level}_wrapper.v; \
	    $(call views_session,$${level},physical,SS); \
	    for corner in SS TT FF; do \
	        for mode in func shift; do $(call views_session,$${level},$${mode},$${corner}); done; \
	        python3 scripts/views_check.py convert $(@D)/$${level}_func.sdc $(@D)/check/$${level}_func_$$corner.tsv \
	            $(@D)/check/$${level}_explicit_$$corner.sdc $(@D)/check/$${level}_model_$$corner.sdc; \
	        $(call views_session,$${level},explicit,$${corner}); \
	        $(call views_session,$${level},model,$${corner}); \
	    done; \
	done
	$(PYTHON_EXE) scripts/views_check.py report $(@D) $(VIEW_REPORT) > $@.new \
	    || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# $(call views_session,LEVEL,KIND,CORNER), in the folder of the check's target
views_session = $(call logged,$(@D)/check/$(1)_$(2)_$(3).log,$(if $(VIEW_SESSION_FOLDER),VIEWS_DIR=$(VIEW_SESSION_FOLDER) )CHECK_KIND=$(2) VIEW_CORNER=$(3) $(call place_and_route,$(1),flow/common/views_check.tcl))

# VIEWS OF THE 1 GHZ GRADE
# Its modules keep the release's names, so its views have a folder of their
# own. The tile's abstract and timing views are those that the grade's top
# reads, and the top's are written like the ECO's. The read-back compares
# the output ports with the grade's own sign-off runs.
GRADE_MODEL := build/mlse_top_1g/mlse_top.lef $(foreach corner,SS FF TT,build/mlse_top_1g/mlse_top_$(corner).lib)
build/mlse_top_1g/abstract.hash: build/mlse_top_1g/final.odb build/mlse_top_1g/final.spef $(COMMON) flow/common/final.tcl $(mlse_top_1g_SCRIPTS) $(mlse_top_1g_SDC) $(GRADE_TILE_VIEWS) FORCE
	$(call input_hash,$(call place_and_route,mlse_top_1g,flow/common/final.tcl))

$(GRADE_MODEL) &: build/mlse_top_1g/abstract.hash
	for corner in SS FF TT; do \
	    $(call logged,build/mlse_top_1g/abstract_$$corner.log,VIEW_CORNER=$$corner $(call place_and_route,mlse_top_1g,flow/common/final.tcl)); \
	done

$(eval $(call view_rules,mlse_tile,mlse_tile_1g,$(GRADE_VIEW_DIR)))
$(eval $(call view_rules,mlse_top,mlse_top_1g,$(GRADE_VIEW_DIR)))
build/mlse_tile_1g/handoff.hash: $(mlse_tile_1g_SCRIPTS)
build/mlse_top_1g/handoff.hash: $(mlse_top_1g_SCRIPTS) $(GRADE_TILE_VIEWS)
$(GRADE_VIEW_DIR)/check.rpt: $(mlse_tile_1g_VIEWS) $(mlse_top_1g_VIEWS)
$(GRADE_VIEW_DIR)/check.rpt: VIEW_REPORT = $(foreach level,$(GRADE_LEVELS),build/$(level)/final.def) $(GRADE_LEVELS)
$(GRADE_VIEW_DIR)/check.rpt: VIEW_SESSION_FOLDER = $(GRADE_VIEW_DIR)

.PHONY: grade-views grade-views-files
views-files: $(VIEW_DIR)/check.rpt
grade-views-files: $(GRADE_VIEW_DIR)/check.rpt
views:
	$(MAKE) TILE_VIEWS_FROM=final views-files
	$(MAKE) GRADE_VIEWS_FROM=final grade-views-files
	$(MAKE) GRADE_VIEWS_FROM=final eco13-views-files
grade-views:
	$(MAKE) GRADE_VIEWS_FROM=final grade-views-files

# VIEWS OF RELEASE 1.3
# The grade's tile with the ECO's top, in a folder of their own. The tile's
# views are the grade's, and the top's are written like the grade top's from
# the ECO's final layout. The read-back compares the output ports with the
# grade tile's and the ECO's sign-off runs.
BUSY_MODEL := $(BUSY_ECO_DIR)/mlse_top.lef $(foreach corner,SS FF TT,$(BUSY_ECO_DIR)/mlse_top_$(corner).lib)
$(BUSY_ECO_DIR)/abstract.hash: $(BUSY_ECO_DIR)/final.odb $(BUSY_ECO_DIR)/final.spef $(COMMON) flow/common/final.tcl $($(BUSY_ECO)_SCRIPTS) $($(BUSY_ECO)_SDC) $(GRADE_TILE_VIEWS) FORCE
	$(call input_hash,$(call place_and_route,$(BUSY_ECO),flow/common/final.tcl))

$(BUSY_MODEL) &: $(BUSY_ECO_DIR)/abstract.hash
	for corner in SS FF TT; do \
	    $(call logged,$(BUSY_ECO_DIR)/abstract_$$corner.log,VIEW_CORNER=$$corner $(call place_and_route,$(BUSY_ECO),flow/common/final.tcl)); \
	done

$(eval $(call view_rules,mlse_top,$(BUSY_ECO),$(BUSY_VIEW_DIR)))
$(BUSY_ECO_DIR)/handoff.hash: $($(BUSY_ECO)_SCRIPTS) $(GRADE_TILE_VIEWS)

BUSY_TILE_VIEWS := $(addprefix $(BUSY_VIEW_DIR)/mlse_tile,.gds .spef .lef _SS.lib _TT.lib _FF.lib .v _physical.v _func.sdc _shift.sdc)
$(BUSY_VIEW_DIR)/mlse_tile.gds: build/mlse_tile_1g/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(BUSY_VIEW_DIR)/mlse_tile.spef: build/mlse_tile_1g/final.spef
	@mkdir -p $(@D)
	cp $< $@
$(filter-out %.gds %.spef,$(BUSY_TILE_VIEWS)): $(BUSY_VIEW_DIR)/%: build/mlse_tile_1g/%
	@mkdir -p $(@D)
	cp $< $@

$(BUSY_VIEW_DIR)/check.rpt: $(BUSY_TILE_VIEWS) $($(BUSY_ECO)_VIEWS)
$(BUSY_VIEW_DIR)/check.rpt: VIEW_REPORT = build/mlse_tile_1g/final.def $(BUSY_ECO_DIR)/final.def mlse_tile_1g $(BUSY_ECO)
$(BUSY_VIEW_DIR)/check.rpt: VIEW_SESSION_FOLDER = $(BUSY_VIEW_DIR)

.PHONY: eco13-views eco13-views-files
eco13-views-files: $(BUSY_VIEW_DIR)/check.rpt
eco13-views:
	$(MAKE) GRADE_VIEWS_FROM=final eco13-views-files

# POWER SOURCES OF THE TOP
# The grid script writes the bump feed points. They are kept at the end of the
# top's sign-off configuration, below the marker line, because CI reads that
# file before any top layout exists. The check fails when the two differ.
# The ECO and the 1 GHz grade keep release 1.0's grid, and the grade's
# floorplan runs the same grid script on the same outline, so the release's
# feed points serve all three configurations.
TOP_SOURCES := build/mlse_top/power_sources.toml
TOP_SIGNOFF := signoff/mlse_top.toml signoff/$(ECO).toml signoff/mlse_top_1g.toml signoff/mlse_top_1g_eco1.toml
mlse_top-power-sources: build/mlse_top/floorplan.odb
	for file in $(TOP_SIGNOFF); do \
	    { sed -n '1,/^# POWER SOURCES/p' $$file; cat $(TOP_SOURCES); } > $$file.new; \
	    mv $$file.new $$file; \
	done

mlse_top-power-check: build/mlse_top/floorplan.odb
	for file in $(TOP_SIGNOFF); do \
	    grep -q '^# POWER SOURCES' $$file; \
	    sed '1,/^# POWER SOURCES/d' $$file | diff -q - $(TOP_SOURCES) \
	        || { echo "$$file has other power sources than $(TOP_SOURCES): run make mlse_top-power-sources"; exit 1; }; \
	done

# FLOORPLAN AND BIT-SLICE TARGETS
floorplan-check: build/mlse_tile/floorplan.def build/mlse_tile/place.def build/mlse_top/floorplan.def $(TILE_VIEWS)
	python3 scripts/check_floorplan.py

bitslice-check: build/mlse_tile/place.def
	python3 scripts/check_bitslice.py build/mlse_tile/place.def build/mlse_tile/bitslice_sites.txt

# LAYOUT PICTURES
# The top's layout picture is drawn from its final GDS by KLayout.
IMAGE_WIDTH_mlse_top := 1400
doc/images/%.png: build/%/final.gds scripts/layout_image.py
	IMAGE_GDS=$< IMAGE_LYP=$(PLATFORM_DIR)/KLayout/asap7.lyp IMAGE_PNG=$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$*) \
	    $(PYTHON_EXE) scripts/layout_image.py > build/$*/image.log 2>&1 || { tail -20 build/$*/image.log; exit 1; }

# The tile's picture is drawn from its final DEF, with its cells coloured by
# unit, the bit-slice registers and the RAM pins marked. The place stage
# writes the bit-slice sites, which have no rule of their own, so the final
# DEF stands for them.
doc/images/mlse_tile.png: build/mlse_tile/final.def scripts/tile_image.py
	QT_QPA_PLATFORM=offscreen TILE_IMAGE_DEF=$< TILE_IMAGE_LEFS="$(PLATFORM_LEFS)" \
	    TILE_IMAGE_SITES=build/mlse_tile/bitslice_sites.txt TILE_IMAGE_PNG=$@ TILE_IMAGE_WIDTH=820 \
	    $(PYTHON_EXE) scripts/tile_image.py > build/mlse_tile/tile_image.log 2>&1 \
	    || { tail -20 build/mlse_tile/tile_image.log; exit 1; }

# The congestion map marks the gcell edges over the adjusted capacity in the
# route stage's last global route. The picture before the floorplan fix came
# from the same script on run 008's report.
doc/images/mlse_top_congestion_after.png: build/mlse_top/congestion.rpt build/mlse_top/floorplan.def scripts/congestion_map.py
	QT_QPA_PLATFORM=offscreen CONGESTION_RPT=$< CONGESTION_DEF=build/mlse_top/floorplan.def \
	    CONGESTION_LEFS="$(mlse_top_LEFS)" CONGESTION_PNG=$@ \
	    $(PYTHON_EXE) scripts/congestion_map.py > build/mlse_top/congestion_image.log 2>&1 \
	    || { tail -20 build/mlse_top/congestion_image.log; exit 1; }

# The overview in the README is drawn from the top's final DEF, as boxes for
# the tiles and RAMs and a mark for each of the top's own cells.
doc/images/mlse_top_overview.png: build/mlse_top/final.def scripts/overview_image.py
	QT_QPA_PLATFORM=offscreen OVERVIEW_DEF=$< OVERVIEW_LEFS="$(PLATFORM_LEFS) $(mlse_top_LEFS)" \
	    OVERVIEW_PNG=$@ OVERVIEW_WIDTH=1200 \
	    $(PYTHON_EXE) scripts/overview_image.py > build/mlse_top/overview_image.log 2>&1 \
	    || { tail -20 build/mlse_top/overview_image.log; exit 1; }

# The picture of the release 1.1 ECO compares the released top's final DEF
# with the ECO's, and marks the cells that the ECO added and removed, with
# insets round the places where they gather.
doc/images/mlse_top_eco1.png: build/mlse_top/final.def build/mlse_top_eco1/final.def scripts/eco_image.py
	QT_QPA_PLATFORM=offscreen ECO_IMAGE_RELEASED_DEF=$< ECO_IMAGE_ECO_DEF=$(word 2,$^) \
	    ECO_IMAGE_LEFS="$(PLATFORM_LEFS) $(mlse_top_LEFS)" ECO_IMAGE_PNG=$@ ECO_IMAGE_WIDTH=1200 \
	    $(PYTHON_EXE) scripts/eco_image.py > build/mlse_top_eco1/eco_image.log 2>&1 \
	    || { tail -20 build/mlse_top_eco1/eco_image.log; exit 1; }

# The grade's pictures are drawn like the release's, with the spare cells in
# a colour of their own. The floorplan stage writes the spare groups, and the
# final DEF stands for them as it does for the bit-slice sites.
doc/images/mlse_tile_1g.png: build/mlse_tile_1g/final.def scripts/tile_image.py scripts/spare_cells.py
	QT_QPA_PLATFORM=offscreen TILE_IMAGE_DEF=$< TILE_IMAGE_LEFS="$(PLATFORM_LEFS)" \
	    TILE_IMAGE_SITES=build/mlse_tile_1g/bitslice_sites.txt TILE_IMAGE_PNG=$@ TILE_IMAGE_WIDTH=820 \
	    TILE_IMAGE_SPARE_GROUPS=build/mlse_tile_1g/spare_groups.txt \
	    $(PYTHON_EXE) scripts/tile_image.py > build/mlse_tile_1g/tile_image.log 2>&1 \
	    || { tail -20 build/mlse_tile_1g/tile_image.log; exit 1; }

doc/images/mlse_top_1g.png: build/mlse_top_1g/final.def scripts/overview_image.py scripts/spare_cells.py
	QT_QPA_PLATFORM=offscreen OVERVIEW_DEF=$< OVERVIEW_LEFS="$(PLATFORM_LEFS) $(mlse_top_1g_LEFS)" \
	    OVERVIEW_PNG=$@ OVERVIEW_WIDTH=1200 OVERVIEW_SPARE_GROUPS=build/mlse_top_1g/spare_groups.txt \
	    $(PYTHON_EXE) scripts/overview_image.py > build/mlse_top_1g/overview_image.log 2>&1 \
	    || { tail -20 build/mlse_top_1g/overview_image.log; exit 1; }

# The picture of the release 1.3 ECO draws the grade top with its spare
# groups, the spare cells that the ECO used and the wires of the nets it
# touched, with insets at the register port, the framer and the sequencer.
doc/images/mlse_top_1g_eco1.png: build/mlse_top_1g/final.def build/mlse_top_1g_eco1/final.def $(BUSY_MAP) \
    scripts/spare_eco_image.py scripts/spare_cells.py
	QT_QPA_PLATFORM=offscreen SPARE_ECO_IMAGE_RELEASED_DEF=$< SPARE_ECO_IMAGE_ECO_DEF=$(word 2,$^) \
	    SPARE_ECO_IMAGE_LEFS="$(PLATFORM_LEFS) $(mlse_top_1g_LEFS)" SPARE_ECO_IMAGE_GROUPS=build/mlse_top_1g/spare_groups.txt \
	    SPARE_ECO_IMAGE_MAP=$(BUSY_MAP) SPARE_ECO_IMAGE_TOUCHED=build/mlse_top_1g_eco1/touched_nets.txt \
	    SPARE_ECO_IMAGE_RENAMED=build/mlse_top_1g_eco1/renamed.txt SPARE_ECO_IMAGE_PNG=$@ SPARE_ECO_IMAGE_WIDTH=1200 \
	    $(PYTHON_EXE) scripts/spare_eco_image.py > build/mlse_top_1g_eco1/spare_eco_image.log 2>&1 \
	    || { tail -20 build/mlse_top_1g_eco1/spare_eco_image.log; exit 1; }

# PIN MAP
doc/pin_map.rst: build/mlse_top/final.def scripts/pin_map.py
	python3 scripts/pin_map.py $< $@

images: doc/images/mlse_tile.png doc/images/mlse_top.png doc/images/mlse_top_congestion_after.png doc/images/mlse_top_overview.png doc/images/mlse_top_eco1.png \
    doc/images/mlse_tile_1g.png doc/images/mlse_top_1g.png doc/images/mlse_top_1g_eco1.png

# GROUPS
all: tile top
tile: mlse_tile-place mlse_tile-abstract
tile-final: mlse_tile-gds mlse_tile-views
top: mlse_top-place

# The flow part of CI: the tile to global placement, its checks and its proof.
ci: mlse_tile-check mlse_tile-equiv

# SIGNOFF_FLAGS passes options to every sign-off run, such as --record after
# a change that moves the figures, or a thread count.
SIGNOFF_FLAGS ?=
# Once the tile is routed, release 1.0's top with the ECO and the grade's
# levels are built side by side, two stages at a time, and the grade's ECO
# after the grade's top. The two tiles are then signed off side by side, and
# after them the three tops one at a time, each followed by its own checks,
# because a top's run reads its tile's. A top's sign-off run holds about
# 10 GB itself and up to 3 GB for each timing session beside it: three at once
# ran this machine's 47 GB out of memory (run 018), while one top with
# release 1.0's beside it did not. Every sign-off run and check runs, also
# after one has failed, and the target fails at the end if any did. Each
# lane's output is printed whole when it ends.
.PHONY: release-layouts grade-layouts signoff-tiles signoff-tops $(addprefix signoff-,mlse_tile mlse_tile_1g $(ECO) mlse_top_1g $(BUSY_ECO))
release-layouts: mlse_top-gds mlse_top-power-check $(ECO)-gds $(ECO)-frozen-check
grade-layouts: mlse_tile_1g-gds mlse_tile_1g-abstract mlse_top_1g-gds

signoff:
	$(MAKE) clean
	$(MAKE) tile-final
	$(MAKE) -j2 TILE_VIEWS_FROM=final GRADE_VIEWS_FROM=final release-layouts grade-layouts eco13-layouts
	status=0; \
	$(SUBMAKE) --keep-going --output-sync=target -j2 signoff-tiles || status=1; \
	$(SUBMAKE) --keep-going --output-sync=target -j1 signoff-tops || status=1; \
	exit $$status

signoff-tiles: signoff-mlse_tile signoff-mlse_tile_1g
signoff-tops: signoff-$(ECO) signoff-mlse_top_1g signoff-$(BUSY_ECO)
signoff-mlse_tile signoff-mlse_tile_1g:
	signoff run $(SIGNOFF_FLAGS) signoff/$(patsubst signoff-%,%,$@).toml
signoff-$(ECO):
	status=0; signoff run $(SIGNOFF_FLAGS) signoff/$(ECO).toml || status=1; $(SUBMAKE) eco-checks || status=1; exit $$status
signoff-mlse_top_1g:
	status=0; signoff run $(SIGNOFF_FLAGS) signoff/mlse_top_1g.toml || status=1; $(SUBMAKE) grade-checks || status=1; exit $$status
signoff-$(BUSY_ECO):
	status=0; signoff run $(SIGNOFF_FLAGS) signoff/$(BUSY_ECO).toml || status=1; $(SUBMAKE) eco13-checks || status=1; exit $$status

# The sub-make of the checks is named through a variable of its own, so that
# make -n prints the sign-off runs rather than running them.
SUBMAKE = $(MAKE)

# Release 1.0's own top configuration on its rebuilt database
signoff-release-1.0:
	signoff run $(SIGNOFF_FLAGS) signoff/mlse_top.toml
	$(MAKE) checks

clean:
	rm -rf build/mlse_tile build/mlse_top build/$(ECO) build/views build/mlse_tile_1g build/mlse_top_1g build/views_1g build/checks build/checks_$(ECO) build/checks_mlse_top_1g \
	    build/$(BUSY_ECO) build/views_13 build/checks_$(BUSY_ECO)
