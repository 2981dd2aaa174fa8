# Command lines of the team's tools. Nothing outside tools/ names them.

THREADS ?= 8

# SYNTHESIS
# $(call synthesize,LEVEL,BUILD_DIR)
synthesize = gatesyn tools/synth.tcl $(1) $(2)

# $(call reference,LEVEL,OUTPUT,REMOVED_PORTS,FILES,LIBS,BLACKBOXES): the RTL as the equivalence checker reads it
reference = gatesyn ref --top $(1) --threads $(THREADS) $(addprefix --lib ,$(5)) $(addprefix --blackbox ,$(6)) \
	$(addprefix --remove-port ,$(3)) --findings $(2).findings -o $(2) $(4)

# PLACE AND ROUTE
# $(call place_and_route,LEVEL,SCRIPT)
THREAD_OPTION = -threads $(THREADS)

# Settings of the router's own repair, which a level's route hook may read
ROUTER_SETTINGS := tools/router_settings.tcl
export ROUTER_SETTINGS
place_and_route = LEVEL=$(1) laypnr -exit -no_splash -no_init $(THREAD_OPTION) $(2)

# EXTRACTION
# OpenROAD extracts, because laypnr's extract_parasitics gave about 2% less
# wire resistance than sign-off's extraction on the same DEF and rules, which
# moved hold at FF by up to 4.5 ps. OpenROAD's matched it net for net.
# $(call extract,LEVEL,STAGE): build/LEVEL/STAGE.def to build/LEVEL/STAGE.spef
extract = LEVEL=$(1) EXTRACT_STAGE=$(2) openroad -exit -no_splash -no_init $(THREAD_OPTION) flow/common/extract.tcl

# VIEWS
# The read-back of the hand-off views lists laypnr's warning that a constant
# reaches a timing model's pin (scan_en, held at 0 in func, at the tiles and
# the block) as a note, because the model's arcs hold for every value of it.
define VIEW_CHECK_NOTES
[WARNING STA-3793]
endef
export VIEW_CHECK_NOTES

# EQUIVALENCE
# Run in the real folder that holds the job, with the inputs in in/ below it.
# $(call equivalence,FOLDER)
equivalence = (cd "$$(realpath $(1))" && eqcheck --config job.yaml)

# $(call equivalence_job,LEVEL,NETLIST,STAGES,FOLDER,REMOVED_PORTS,CONSTANTS,CLOCKS,LIBS)
equivalence_job = tclsh tools/equiv_job.tcl $(1) $(2) $(3) $(4) '$(5)' '$(6)' '$(7)' '$(8)'

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# Fails unless every tool answers
tools-check:
	gatesyn --version
	laypnr --version
	eqcheck --version
	poppy --version
