# ----------------------------------------------------------------------
# eco.mk   Release 1.1 as a functional ECO on the release 1.0 layout
# ----------------------------------------------------------------------

.PHONY: eco-series eco-sources eco-synth eco-cones eco-layout eco-final eco-gds eco-check-m7 eco-check-m7-fails \
        eco-equiv eco-checks eco-signoff-part eco-clean eco-signoff eco-image

# ----------------------------------------------------------------------
# Release and folders
# ----------------------------------------------------------------------

ECO_NAME        := release_1_1
ECO_BUILD       := build/$(ECO_NAME)
ECO_SERIES      := eco/series
ECO_DESIGN_JSON := eco/design.json
ECO_START       := $(FLOW_BUILD)/final/final.odb
ECO_THREADS     := 6

# The project's own checks reach the ECO's layout by running the flow's
# rules with FLOW_BUILD set to this folder (eco-checks), and the ECO's
# rules then stand aside.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO_BUILD)))

include tools/layout_eco.mk

ECO_LAYOUT_RUN  := $(subst -threads $(FLOW_THREADS),-threads $(ECO_THREADS),$(LAYOUT_RUN))

eco_json = $(shell python3 -c 'import json; v = json.load(open("$(ECO_DESIGN_JSON)"))$(1); print(" ".join(v))')

ECO_RTL_FILES   := $(call eco_json,["files"])
ECO_BENCH_FILES := $(call eco_json,["bench"]["files"])

# ----------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------

# As the flow's stage keys: a step reruns when the content of its inputs
# or settings changes, and its key file is rewritten only then.
define eco_key
$(ECO_BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# Every patch of the series is applied in order to a copy of rtl/, tb/
# and any other folder that a patch touches. A listed patch that does
# not exist stops the build; ECO_ALLOW_MISSING=1 skips it with a warning
# while it is still being written.
ECO_ALLOW_MISSING ?=
ECO_PATCHES     := $(addprefix eco/,$(shell sed -e 's/\#.*//' $(ECO_SERIES)))
ECO_MISSING     := $(filter-out $(wildcard $(ECO_PATCHES)),$(ECO_PATCHES))
ECO_COPY_DIRS   := $(sort rtl tb $(shell sed -n 's|^+++ b/\([^/]*\)/.*|\1|p' $(wildcard $(ECO_PATCHES))))
ECO_COPY_FILES  := $(shell find $(ECO_COPY_DIRS) -type f | sort)
ECO_SOURCES     := $(ECO_BUILD)/src
ECO_APPLIED     := $(ECO_SOURCES)/applied.txt

$(eval $(call eco_key,src,$(ECO_SERIES) $(wildcard $(ECO_PATCHES)) $(ECO_COPY_FILES),missing $(ECO_MISSING)))

eco-series:
	@if [ -n "$(ECO_MISSING)" ]; then \
	  if [ "$(ECO_ALLOW_MISSING)" = 1 ]; then \
	    echo "eco: warning, the series lists $(ECO_MISSING), which does not exist yet and is skipped"; \
	  else \
	    echo "eco: the series lists $(ECO_MISSING), which does not exist"; exit 1; \
	  fi; \
	fi

$(ECO_APPLIED): $(ECO_SOURCES)/inputs.sha256 | eco-series
	@rm -rf $(ECO_SOURCES)/tree && mkdir -p $(ECO_SOURCES)/tree
	@cp -r $(ECO_COPY_DIRS) $(ECO_SOURCES)/tree/
	@rm -f $@.new
	@for patch in $(ECO_PATCHES); do \
	  if [ ! -f $$patch ]; then \
	    echo "skipped $$patch" >> $@.new; continue; \
	  fi; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCES)/tree < $$patch > $(ECO_SOURCES)/patch.log 2>&1 \
	    || { cat $(ECO_SOURCES)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "applied $$patch" >> $@.new; \
	done
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(addprefix $(ECO_SOURCES)/,$(ECO_COPY_DIRS))
	@mv $(ECO_SOURCES)/tree/* $(ECO_SOURCES)/ && rmdir $(ECO_SOURCES)/tree
	@mv $@.new $@
	@sed 's/^/eco: /' $@

$(ECO_RTL_FILES) $(ECO_BENCH_FILES): $(ECO_APPLIED) ;

eco-sources: $(ECO_APPLIED)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The release's synthesis script and settings, on the patched copy
ECO_SYNTH := $(ECO_BUILD)/synth/synth.v

$(eval $(call eco_key,synth,$(ECO_RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(DESIGN_PARAMETERS) $(RTL_INCLUDES) $(ECO_THREADS)))

$(ECO_SYNTH): $(ECO_BUILD)/synth/inputs.sha256
	@echo "eco synth: $(words $(ECO_RTL_FILES)) files of $(ECO_SOURCES), $(DESIGN_PARAMETERS)"
	@SYNTH_DIR=$(abspath $(@D)) DESIGN_FILES="$(abspath $(ECO_RTL_FILES))" FLOW_THREADS=$(ECO_THREADS) \
	  /usr/bin/time -f "eco synth: %e s, %M kB" $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth.results.rpt
	@tail -1 $(@D)/synth.log

eco-synth: $(ECO_SYNTH)

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

# Slow-corner Liberty of every cell flavour and the macros, as synthesis
# reads them
ECO_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
ECO_LIBERTY  := $(foreach vt,LVT RVT SLVT, \
                  $(ECO_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(ECO_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(foreach macro,$(DESIGN_MACROS),$(ECO_LIB_DIR)/$(macro).lib)
ECO_PATCH    := $(ECO_BUILD)/cones/patch.tcl

$(eval $(call eco_key,cones,$(SYNTH_NETLIST) $(ECO_SYNTH) eco/cones.py,$(ECO_LIBERTY)))

$(ECO_PATCH): $(ECO_BUILD)/cones/inputs.sha256
	@/usr/bin/time -f "eco cones: %e s, %M kB" python3 eco/cones.py --liberty $(ECO_LIBERTY) \
	  --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) --patch $@ --report $(@D)/cones.txt > $(@D)/cones.log 2>&1 \
	  || { tail -20 $(@D)/cones.log; exit 1; }
	@cat $(@D)/cones.log

eco-cones: $(ECO_PATCH)

# ----------------------------------------------------------------------
# ECO stage and final database
# ----------------------------------------------------------------------

ECO_DB        := $(ECO_BUILD)/eco/eco.odb
ECO_FINAL_DB  := $(ECO_BUILD)/final/final.odb
ECO_INPUTS    := $(ECO_START) $(ECO_PATCH) eco/eco.tcl $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/routing_layers.tcl \
                 $(FLOW_SCRIPTS)/modes.tcl $(FLOW_SCRIPTS)/reports.tcl $(FLOW_SDC_FILES) tools/tools.mk tools/layout_eco.mk

$(eval $(call eco_key,eco,$(ECO_INPUTS),$(DESIGN_MACROS) $(SHIFT_SDC) $(ECO_THREADS)))
# The final step's key is the flow's own for its final stage, so that
# the flow's rules, run on this folder, take the final database as built.
$(eval $(call eco_key,final,$(ECO_DB) $(final_inputs) $(FLOW_SDC_FILES) tools/tools.mk,$(DESIGN_MACROS) $(SHIFT_SDC)))

# $(1) step, $(2) script, $(3) database it starts from, $(4) more environment
define eco_layout_run
	@echo "eco $(1): from $(3)"
	@cd $(@D) && \
	  STAGE_DIR=$(abspath $(@D)) STAGE_INPUT=$(abspath $(3)) FLOW_THREADS=$(ECO_THREADS) $(4) \
	  /usr/bin/time -f "eco $(1): %e s, %M kB" $(ECO_LAYOUT_RUN) $(abspath $(2)) > $(1).log 2>&1 \
	  || { tail -20 $(1).log; exit 1; }
	@tail -1 $(@D)/$(1).log
endef

$(ECO_DB): $(ECO_BUILD)/eco/inputs.sha256
	$(call eco_layout_run,eco,eco/eco.tcl,$(ECO_START),ECO_PATCH=$(abspath $(ECO_PATCH)) \
	  ECO_SETUP_REPAIR="$(LAYOUT_ECO_SETUP_REPAIR)" ECO_HOLD_REPAIR="$(LAYOUT_ECO_HOLD_REPAIR)")

$(ECO_FINAL_DB): $(ECO_BUILD)/final/inputs.sha256
	$(call eco_layout_run,final,$(FLOW_SCRIPTS)/final.tcl,$(ECO_DB))

eco-layout: $(ECO_DB)
eco-final: $(ECO_FINAL_DB)

# ----------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------

ECO_GDS := $(ECO_BUILD)/final/$(DESIGN_TOP).gds

$(eval $(call eco_key,gds,$(ECO_FINAL_DB) $(FLOW_SCRIPTS)/gds.py,$(PLATFORM_LEF) $(PLATFORM_GDS) $(GDS_ALLOW_EMPTY)))

$(ECO_GDS): $(ECO_BUILD)/gds/inputs.sha256
	@echo "eco gds: from $(ECO_BUILD)/final/final.def"
	@/usr/bin/time -f "eco gds: %e s, %M kB" klayout -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(abspath $(ECO_BUILD)/final/final.def) \
	  -rd lef_files="$(PLATFORM_LEF)" -rd gds_files="$(PLATFORM_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd top=$(DESIGN_TOP) -rd out_file=$(abspath $@) \
	  -r $(FLOW_SCRIPTS)/gds.py > $(ECO_BUILD)/gds/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds/gds.log; exit 1; }
	@tail -2 $(ECO_BUILD)/gds/gds.log

eco-gds: $(ECO_GDS)

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# The README's picture of the ECO's layout, and the cells and wires that
# differ from the release 1.0 picture drawn in red
ECO_IMAGE := $(ECO_BUILD)/final/final.png

$(ECO_IMAGE): $(ECO_FINAL_DB) $(FLOW_SCRIPTS)/image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $(ECO_BUILD)/final/final.def) \
	  IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=1600 IMAGE_WIRES=1 \
	  openroad -no_splash -no_init -threads $(ECO_THREADS) -exit $(FLOW_DIR)/image.tcl > $(@D)/image.log 2>&1 \
	  || { tail -20 $(@D)/image.log; exit 1; }

eco-image: $(ECO_IMAGE) $(FINAL_IMAGE)
	@convert $(ECO_IMAGE) -resize 800x -colors 64 PNG8:runs/$(DESIGN_TOP)_final.png
	@convert $(FINAL_IMAGE) -resize 800x -colors 64 PNG8:$(ECO_BUILD)/final/release_1_0.png
	@compare -metric AE $(ECO_BUILD)/final/release_1_0.png runs/$(DESIGN_TOP)_final.png \
	  PNG8:runs/$(DESIGN_TOP)_eco_changes.png 2> $(ECO_BUILD)/final/image_changes.txt; \
	  test $$? -le 1 || { cat $(ECO_BUILD)/final/image_changes.txt; exit 1; }
	@echo "eco-image: $$(cat $(ECO_BUILD)/final/image_changes.txt) pixels differ from release 1.0"
	@ls -l runs/$(DESIGN_TOP)_final.png runs/$(DESIGN_TOP)_eco_changes.png

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The reserved M7 bands of the routed block and its abstract, by the
# floorplan check's own script
ECO_CHECK_M7 := python3 scripts/check_m7_tracks.py --def $(ECO_BUILD)/final/final.def \
                --lef $(ECO_BUILD)/final/$(DESIGN_TOP).lef --tech-lef $(firstword $(PLATFORM_LEF))

eco-check-m7: $(ECO_FINAL_DB)
	@$(ECO_CHECK_M7)

eco-check-m7-fails: $(ECO_FINAL_DB)
	@if $(ECO_CHECK_M7) --extra-routes tests/cases/m7_wire_in_band.txt; then \
	  echo "eco-check-m7-fails: the check passed a wire in a reserved M7 track"; exit 1; \
	else \
	  echo "eco-check-m7-fails: the check failed on a wire in a reserved M7 track as it must"; \
	fi

# The flow's rules on the ECO's folder. The ECO stage's database is
# taken as built, so that none of the flow's layout stages runs there;
# the scan chains are the release's, since the new registers are not on
# them.
ECO_FLOW_VARIABLES := FLOW_BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON) SCAN_CHAINS=$(SCAN_CHAINS) \
                      CHECK_REPORTS=$(ECO_BUILD)/reports SCAN_DIR=$(ECO_BUILD)/scan EQUIV_BUILD=$(ECO_BUILD)/equiv \
                      FLOW_THREADS=$(ECO_THREADS)

eco-checks: $(ECO_FINAL_DB) $(ECO_GDS) $(SCAN_CHAINS)
	@$(MAKE) --no-print-directory -o $(ECO_DB) checks $(ECO_FLOW_VARIABLES)

eco-equiv: $(ECO_FINAL_DB) $(ECO_SYNTH)
	@$(MAKE) --no-print-directory -o $(ECO_DB) equiv $(ECO_FLOW_VARIABLES)

# The layout and timing part of sign-off on the ECO's configuration
ECO_SIGNOFF_JOBS  ?= 6
ECO_SIGNOFF_PART  := frozen,logic,slack,electrical,placement,routing

eco-signoff-part: $(ECO_GDS)
	signoff run signoff/ottawa_stk_eco.toml --only $(ECO_SIGNOFF_PART) -j $(ECO_SIGNOFF_JOBS) --out build/signoff/eco_part

eco-clean:
	rm -rf $(ECO_BUILD)

# From a clean build of release 1.0 to the ECO's GDS, the project's checks
# on the ECO's layout, and the whole sign-off run of release 1.1
# (SIGNOFF_FLAGS=--release for the release bars)
eco-signoff: clean-flow eco-clean
	@$(MAKE) --no-print-directory gds
	@$(MAKE) --no-print-directory eco-gds
	@$(MAKE) --no-print-directory eco-checks eco-check-m7 eco-check-m7-fails eco-equiv
	signoff run signoff/ottawa_stk_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/eco_full $(SIGNOFF_FLAGS)

endif
