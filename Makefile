# ----------------------------------------------------------------------
# Makefile   Ottawa-STK build from RTL to placed layout
# ----------------------------------------------------------------------

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan place image runs-image check-floorplan check-floorplan-fails clean-flow \
        scan_swap scan cts route eco final gds handoff

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

DESIGN_TOP      := ottawa_stk
DESIGN_JSON     := design.json
NUM_STREAMS     ?= 64
DESIGN_MACROS   := fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x21

json_list = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); v = d$(1); print(" ".join(v) if isinstance(v, list) else v)' 2>/dev/null)

RTL_FILES       ?= $(call json_list,["files"])
RTL_INCLUDES    ?= $(call json_list,["inc"])
FLOW_SDC        ?= $(firstword $(call json_list,["flow"]["sdc"]))

FLOW_HOME       ?= /opt/orfs/flow
FLOW_BUILD      ?= build/flow
FLOW_SCRIPTS    := flow

export FLOW_HOME DESIGN_TOP DESIGN_MACROS
export PLATFORM_DIR      := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR          := $(abspath $(FLOW_SCRIPTS))
export DESIGN_SDC        := $(abspath $(FLOW_SDC))
export DESIGN_FILES      := $(abspath $(RTL_FILES))
export DESIGN_INCLUDES   := $(abspath $(RTL_INCLUDES))
export DESIGN_PARAMETERS := NUM_STREAMS=$(NUM_STREAMS)

# Scripts run on the first global placement (scan stitching)
export PLACE_AFTER_GLOBAL ?= $(abspath $(FLOW_SCRIPTS)/scan_stitch.tcl)

# ----------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------

# A stage reruns when the content of its inputs or settings changes,
# never on dates alone: its key file is rewritten only when the hashes
# differ, and the stage's outputs depend on that file.
define stage_key
$(FLOW_BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_NETLIST := $(FLOW_BUILD)/synth/synth.v

$(eval $(call stage_key,synth,$(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(DESIGN_PARAMETERS) $(RTL_INCLUDES)))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/inputs.sha256
	@echo "synth: $(words $(RTL_FILES)) files, $(DESIGN_PARAMETERS)"
	@SYNTH_DIR=$(abspath $(@D)) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth.results.rpt

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

# Each stage is flow/STAGE.tcl, starts from the stage before it and
# leaves STAGE.odb and STAGE.def. A new stage is one more name in the
# list and one inputs line.
LAYOUT_STAGES := floorplan scan_swap place cts route eco final

floorplan_start  := $(SYNTH_NETLIST)
floorplan_inputs := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/reports.tcl $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/abstract.txt \
                    $(FLOW_SCRIPTS)/m7_reserve.tcl $(FLOW_SCRIPTS)/pdn.tcl

scan_swap_start  := $(FLOW_BUILD)/floorplan/floorplan.odb
scan_swap_inputs := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/reports.tcl $(FLOW_SCRIPTS)/scan_swap.tcl

place_start      := $(FLOW_BUILD)/scan_swap/scan_swap.odb
place_inputs     := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/routing_layers.tcl $(FLOW_SCRIPTS)/reports.tcl $(FLOW_SCRIPTS)/place.tcl \
                    $(FLOW_SCRIPTS)/spare_cells.tcl $(patsubst $(CURDIR)/%,%,$(PLACE_AFTER_GLOBAL))

cts_start        := $(FLOW_BUILD)/place/place.odb
cts_inputs       := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/routing_layers.tcl $(FLOW_SCRIPTS)/modes.tcl $(FLOW_SCRIPTS)/reports.tcl $(FLOW_SCRIPTS)/cts.tcl \
                    $(FLOW_SCRIPTS)/scan_restitch.tcl $(FLOW_SCRIPTS)/hold_classes.tcl $(FLOW_BUILD)/place/scan_chains.txt

route_start      := $(FLOW_BUILD)/cts/cts.odb
route_inputs     := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/routing_layers.tcl $(FLOW_SCRIPTS)/modes.tcl $(FLOW_SCRIPTS)/reports.tcl $(FLOW_SCRIPTS)/pdn_straps.tcl $(FLOW_SCRIPTS)/route.tcl

# The ECO round repairs the routed database and judges its slack; the
# final stage takes it unless FINAL_FROM names another stage.
eco_start        := $(FLOW_BUILD)/route/route.odb
eco_inputs       := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/routing_layers.tcl $(FLOW_SCRIPTS)/modes.tcl $(FLOW_SCRIPTS)/reports.tcl $(FLOW_SCRIPTS)/eco.tcl \
                    $(FLOW_SCRIPTS)/hold_classes.tcl

FINAL_FROM       ?= eco
final_start      := $(FLOW_BUILD)/$(FINAL_FROM)/$(FINAL_FROM).odb
final_inputs     := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/modes.tcl $(FLOW_SCRIPTS)/reports.tcl $(FLOW_SCRIPTS)/final.tcl \
                    $(FLOW_SCRIPTS)/spare_table.tcl

# Shift constraints are timed beside the flow's own from the tree on.
SHIFT_SDC        ?= constraints/shift.sdc
export DESIGN_SHIFT_SDC := $(abspath $(SHIFT_SDC))

# The flow's constraints source their neighbours, which count as inputs.
FLOW_SDC_FILES   := $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc))

define layout_stage
$(call stage_key,$(1),$($(1)_start) $($(1)_inputs) $(FLOW_SDC_FILES) tools/tools.mk,$(DESIGN_MACROS) $(SHIFT_SDC))

$(FLOW_BUILD)/$(1)/$(1).odb: $(FLOW_BUILD)/$(1)/inputs.sha256
	@echo "$(1): from $($(1)_start)"
	@cd $$(@D) && \
	  STAGE_DIR=$$(abspath $$(@D)) \
	  STAGE_INPUT=$(if $(filter %.v,$($(1)_start)),netlist,$(abspath $($(1)_start))) \
	  DESIGN_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	  /usr/bin/time -f "$(1): %e s, %M kB" $(LAYOUT_RUN) $(FLOW_DIR)/$(1).tcl > $(1).log 2>&1 \
	  || { tail -20 $(1).log; exit 1; }
	@tail -1 $$(@D)/$(1).log

$(1): $(FLOW_BUILD)/$(1)/$(1).odb
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# The chains are stitched inside placement and ordered again by clock
# arrival once the trees are built; the clock tree stage lists them.
SCAN_CHAINS := $(FLOW_BUILD)/cts/scan_chains.txt

$(SCAN_CHAINS): $(FLOW_BUILD)/cts/cts.odb
	@test -s $@ || { echo "scan: the clock tree stage wrote no chain list"; exit 1; }

scan: $(SCAN_CHAINS)

# ----------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------

PLATFORM_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,$(DESIGN_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
PLATFORM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The memories have no layout in the kit and stay empty cells.
GDS_ALLOW_EMPTY := fake.*
FINAL_GDS       := $(FLOW_BUILD)/final/$(DESIGN_TOP).gds

$(FINAL_GDS): $(FLOW_BUILD)/final/final.odb $(FLOW_SCRIPTS)/gds.py
	@echo "gds: from $(FLOW_BUILD)/final/final.def"
	@klayout -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(abspath $(FLOW_BUILD)/final/final.def) \
	  -rd lef_files="$(PLATFORM_LEF)" -rd gds_files="$(PLATFORM_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd top=$(DESIGN_TOP) -rd out_file=$(abspath $@) \
	  -r $(FLOW_SCRIPTS)/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# The abstract's outline, pins and M7 obstructions as a table, which
# sign-off compares with the committed one of release 1.1
FINAL_ABSTRACT := $(FLOW_BUILD)/final/abstract.txt

$(FINAL_ABSTRACT): $(FLOW_BUILD)/final/final.odb scripts/abstract_pins.py
	@python3 scripts/abstract_pins.py $(FLOW_BUILD)/final/$(DESIGN_TOP).lef $@

gds: $(FINAL_GDS) $(FINAL_ABSTRACT)
final: $(FINAL_GDS) $(FINAL_ABSTRACT)

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

HANDOFF         := $(FLOW_BUILD)/handoff
HANDOFF_DB      := $(FLOW_BUILD)/final/final.odb
HANDOFF_CORNERS := slow fast
HANDOFF_MODES   := func shift
HANDOFF_SDC     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(mode)_$(corner).sdc) \
                     $(HANDOFF)/$(mode)_internal.sdc)
HANDOFF_VIEWS   := $(addprefix $(HANDOFF)/,$(DESIGN_TOP).gds $(DESIGN_TOP).lef $(DESIGN_TOP).v $(DESIGN_TOP)_spare_cells.txt) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_TOP)_$(corner).lib $(HANDOFF)/$(DESIGN_TOP)_$(corner).spef) \
                   $(HANDOFF_SDC)

$(HANDOFF)/$(DESIGN_TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	@cp $< $@

# The final stage writes the abstract and the netlist beside its database.
$(HANDOFF)/$(DESIGN_TOP).lef: $(HANDOFF_DB)
	@mkdir -p $(@D)
	@cp $(FLOW_BUILD)/final/$(DESIGN_TOP).lef $@

$(HANDOFF)/$(DESIGN_TOP).v: $(HANDOFF_DB)
	@mkdir -p $(@D)
	@cp $(FLOW_BUILD)/final/final.v $@

# The spare-cell groups go beside the netlist, for metal-only fixes.
$(HANDOFF)/$(DESIGN_TOP)_spare_cells.txt: $(HANDOFF_DB)
	@mkdir -p $(@D)
	@test -s $(FLOW_BUILD)/final/spare_cells.txt || { echo "handoff: the final stage wrote no spare-cell table"; exit 1; }
	@cp $(FLOW_BUILD)/final/spare_cells.txt $@

# The timing views are made from constraints without the driving cell,
# whose delay would be counted into every arc.
HANDOFF_VIEW_SDC := $(addprefix $(HANDOFF)/views/constraints/,func.sdc shift.sdc crossings.sdc)

$(HANDOFF)/views/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@

# One session a corner: its timing view and SPEF, then both modes'
# constraints as timed there, with the clock arrival that each port
# budget counts from, and the port arcs of the routed design
$(HANDOFF)/$(DESIGN_TOP)_%.lib $(HANDOFF)/$(DESIGN_TOP)_%.spef \
$(HANDOFF)/views/written_func_%.sdc $(HANDOFF)/views/written_shift_%.sdc \
$(HANDOFF)/views/arrivals_%.txt $(HANDOFF)/views/ports_%.txt: \
    $(HANDOFF_DB) $(HANDOFF_VIEW_SDC) $(FLOW_SCRIPTS)/handoff.tcl $(FLOW_SCRIPTS)/port_arcs.tcl
	@echo "handoff: $* view"
	@mkdir -p $(HANDOFF)/views
	@cd $(HANDOFF) && \
	  STAGE_INPUT=$(abspath $(HANDOFF_DB)) HANDOFF_CORNER=$* HANDOFF_DIR=$(abspath $(HANDOFF)) \
	  HANDOFF_SDC=$(abspath $(HANDOFF)/views/constraints/func.sdc) \
	  HANDOFF_SHIFT_SDC=$(abspath $(HANDOFF)/views/constraints/shift.sdc) \
	  /usr/bin/time -f "handoff $*: %e s, %M kB" $(LAYOUT_RUN) $(FLOW_DIR)/handoff.tcl > handoff_$*.log 2>&1 \
	  || { tail -20 handoff_$*.log; exit 1; }
	@tail -1 $(HANDOFF)/handoff_$*.log

# Each mode's constraints stand alone: the block's pins at each corner,
# with port delays as plain numbers, and the bounds inside the block.
define handoff_sdc
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).sdc) $(HANDOFF)/$(1)_internal.sdc &: \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/views/written_$(1)_$(corner).sdc $(HANDOFF)/views/arrivals_$(corner).txt) \
    $(FLOW_SCRIPTS)/handoff_sdc.tcl
	@tclsh $(FLOW_SCRIPTS)/handoff_sdc.tcl $(1) $(HANDOFF)/views $(HANDOFF) constraints/$(1).sdc $(HANDOFF_DB)
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

handoff: $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------

PLACE_IMAGE := $(FLOW_BUILD)/place/place.png

$(PLACE_IMAGE): $(FLOW_BUILD)/place/place.odb $(FLOW_SCRIPTS)/image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $(FLOW_BUILD)/place/place.def) \
	  IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=1200 \
	  openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/image.tcl > $(@D)/image.log 2>&1 \
	  || { tail -20 $(@D)/image.log; exit 1; }

FINAL_IMAGE := $(FLOW_BUILD)/final/final.png

$(FINAL_IMAGE): $(FLOW_BUILD)/final/final.odb $(FLOW_SCRIPTS)/image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $(FLOW_BUILD)/final/final.def) \
	  IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=1600 IMAGE_WIRES=1 \
	  openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/image.tcl > $(@D)/image.log 2>&1 \
	  || { tail -20 $(@D)/image.log; exit 1; }

image: $(PLACE_IMAGE) $(FINAL_IMAGE)

runs-image: $(PLACE_IMAGE) $(FINAL_IMAGE)
	@convert $(PLACE_IMAGE) -resize 640x -colors 32 PNG8:runs/$(DESIGN_TOP)_place.png
	@convert $(FINAL_IMAGE) -resize 800x -colors 64 PNG8:runs/$(DESIGN_TOP)_final.png
	@ls -l runs/$(DESIGN_TOP)_place.png runs/$(DESIGN_TOP)_final.png

CHECK_FLOORPLAN := openroad -no_splash -no_init -threads 1 -exit scripts/check_floorplan.tcl
CHECK_M7_TRACKS := python3 scripts/check_m7_tracks.py --def $(FLOW_BUILD)/final/final.def \
                   --lef $(FLOW_BUILD)/final/$(DESIGN_TOP).lef --tech-lef $(firstword $(PLATFORM_LEF))

# The placed floorplan, then the M7 tracks of the routed block and its
# abstract
check-floorplan: $(FLOW_BUILD)/place/place.odb $(FLOW_BUILD)/final/final.odb
	@CHECK_DEF=$(FLOW_BUILD)/place/place.def $(CHECK_FLOORPLAN)
	@$(CHECK_M7_TRACKS)

# The checks must fail on a placed design with one pin moved to the west
# and on a routed design with one wire in a reserved M7 track.
check-floorplan-fails: $(FLOW_BUILD)/place/place.odb $(FLOW_BUILD)/final/final.odb
	@if CHECK_DEF=$(FLOW_BUILD)/place/place.def CHECK_EDIT=tests/cases/pin_on_wrong_edge.tcl $(CHECK_FLOORPLAN); then \
	  echo "check-floorplan-fails: the check passed a moved pin"; exit 1; \
	else \
	  echo "check-floorplan-fails: the check failed on a moved pin as it must"; \
	fi
	@if $(CHECK_M7_TRACKS) --extra-routes tests/cases/m7_wire_in_band.txt; then \
	  echo "check-floorplan-fails: the check passed a wire in a reserved M7 track"; exit 1; \
	else \
	  echo "check-floorplan-fails: the check failed on a wire in a reserved M7 track as it must"; \
	fi

clean-flow:
	rm -rf $(FLOW_BUILD)/synth $(addprefix $(FLOW_BUILD)/,$(LAYOUT_STAGES)) $(HANDOFF)
include tools/equiv.mk
include scripts/checks.mk
include tests/memread/memread.mk
include tests/extra/extra.mk
include model/model.mk

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

.PHONY: ci signoff
ci:
	@scripts/ci.sh

# From a clean build to GDS, then the project's checks and the whole
# sign-off run (SIGNOFF_FLAGS=--record writes runs/signoff.csv)
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

signoff: clean-flow
	@$(MAKE) gds
	@$(MAKE) checks
	signoff run signoff/ottawa_stk.toml -j $(SIGNOFF_JOBS) --out build/signoff/full $(SIGNOFF_FLAGS)
