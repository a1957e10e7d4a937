# ----------------------------------------------------------------------
# equiv.mk   Equivalence of the last netlist with the RTL
# ----------------------------------------------------------------------

.PHONY: equiv equiv-fails equiv-no-netlist

EQUIV_BUILD      := build/equiv
EQUIV_THREADS    ?= 4
EQUIV_BUDGET_S   ?= 1800
EQUIV_JOB        := python3 tools/equiv_job.py
EQUIV_LAYOUT_RUN := $(LAYOUT) -threads $(EQUIV_THREADS) -no_splash -no_init -exit
EQUIV_BAD_EDIT   := tests/cases/rx_core_and_to_or.py

# Scan is held off, and the chain outputs, tied low in the RTL, are
# compared in neither design.
EQUIV_CONSTANTS    := scan_en=0
EQUIV_SCAN_OUTPUTS := scan_out

# ----------------------------------------------------------------------
# Libraries, as synthesis reads them
# ----------------------------------------------------------------------

EQUIV_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS    := $(foreach vt,LVT RVT SLVT, \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(foreach macro,$(DESIGN_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# ----------------------------------------------------------------------
# Last netlist of the flow
# ----------------------------------------------------------------------

# The latest stage that left a netlist or a database; EQUIV_STAGE=place
# picks another on the command line.
equiv_reverse    = $(if $(1),$(call equiv_reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))
equiv_has_output = $(wildcard $(FLOW_BUILD)/$(1)/$(1).v $(FLOW_BUILD)/$(1)/$(1).odb)
EQUIV_STAGE     ?= $(firstword $(foreach stage,$(call equiv_reverse,synth $(LAYOUT_STAGES)), \
                     $(if $(call equiv_has_output,$(stage)),$(stage))))

EQUIV_NETLIST := $(if $(EQUIV_STAGE),$(EQUIV_BUILD)/netlist/$(EQUIV_STAGE).v,equiv-no-netlist)

equiv-no-netlist:
	@echo "equiv: the flow has left no netlist"; exit 1

# A stage without a netlist of its own gets one written from its database.
$(EQUIV_BUILD)/netlist/%.v: FORCE
	@mkdir -p $(@D)
	@if [ -f $(FLOW_BUILD)/$*/$*.v ]; then \
	  cp $(FLOW_BUILD)/$*/$*.v $@.new; \
	else \
	  NETLIST_DB=$(abspath $(FLOW_BUILD)/$*/$*.odb) NETLIST_FILE=$(abspath $@.new) \
	    $(EQUIV_LAYOUT_RUN) scripts/write_netlist.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -20 $(@D)/$*.log; exit 1; }; \
	fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------
# Reference and synthesis stages
# ----------------------------------------------------------------------

EQUIV_REFERENCE := $(EQUIV_BUILD)/reference/ref.v
EQUIV_HINTS     := $(EQUIV_BUILD)/synth/stages/hints.lec
EQUIV_KEY       := $(EQUIV_BUILD)/inputs.sha256

# Rewritten only when the RTL, its settings or the scripts change, so
# that another file list on the command line also rebuilds both.
$(EQUIV_KEY): FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/equiv.mk; \
	   echo '$(DESIGN_PARAMETERS) $(RTL_INCLUDES) $(EQUIV_LIBS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQUIV_REFERENCE): $(EQUIV_KEY)
	@mkdir -p $(@D)
	@$(SYNTHESIS) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -G ,$(DESIGN_PARAMETERS)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(EQUIV_THREADS) \
	  --findings $(@D)/ref.findings -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

# The flow's synthesis script is run again with its inner stages kept,
# which guide the search and leave the netlist as it was. A netlist that
# differs from the flow's means that the layout was built from other RTL.
$(EQUIV_HINTS): $(EQUIV_KEY)
	@rm -rf $(EQUIV_BUILD)/synth
	@mkdir -p $(EQUIV_BUILD)/synth
	@SYNTH_DIR=$(abspath $(EQUIV_BUILD)/synth) FLOW_THREADS=$(EQUIV_THREADS) \
	  EQUIV_STAGES=$(abspath $(EQUIV_BUILD)/synth/stages) \
	  $(SYNTHESIS) -e 'rename synthesize flow_synthesize' \
	    'proc synthesize {args} { flow_synthesize {*}$$args -stages $$::env(EQUIV_STAGES) }' \
	    'source $(SYNTH_SCRIPT)' > $(EQUIV_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_BUILD)/synth/synth.log; exit 1; }
	@test -s $@ || { echo "equiv: synthesis wrote no stages"; exit 1; }

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# One run in build/equiv/NAME from the netlist $(2). The checker refuses
# paths through links and inputs beside it, so it runs in the real folder
# with its inputs in in/. Only exit 0 passes.
define equiv_check
run=$$(mkdir -p $(EQUIV_BUILD)/$(1) && cd $(EQUIV_BUILD)/$(1) && pwd -P) && \
	  rm -rf $$run/in $$run/eqcheck.log $$run/report.json $$run/run.log $$run/exit_code $$run/wall_s && mkdir $$run/in && \
	  cp $(EQUIV_REFERENCE) $(EQUIV_REFERENCE).boxes $$run/in/ && \
	  cp -r $(dir $(EQUIV_HINTS)) $$run/in/stages && \
	  $(EQUIV_JOB) strip $(2) $$run/in/net.v $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) && \
	  $(EQUIV_JOB) job $$run/job.yaml --design $(DESIGN_JSON) --reference in/ref.v --netlist in/net.v \
	    $(addprefix --lib ,$(EQUIV_LIBS)) --hints in/stages $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	    --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) && \
	  cd $$run && start=$$(date +%s) && \
	  { $(EQUIVALENCE_RUN) job.yaml > run.log 2>&1; echo $$? > exit_code; } && \
	  echo $$(( $$(date +%s) - start )) > wall_s
endef

equiv_verdict = sed -n 's/.*Verdict: \([A-Z-]*\) (exit \([0-9]*\)).*/\1, exit \2/p' $(EQUIV_BUILD)/$(1)/run.log | tail -1

equiv: $(EQUIV_NETLIST) $(EQUIV_REFERENCE) $(EQUIV_HINTS)
	@cmp -s $(EQUIV_BUILD)/synth/synth.v $(SYNTH_NETLIST) \
	  || echo "equiv: the flow's synthesis netlist differs from the RTL's, so the layout may be stale"
	@$(call equiv_check,$(EQUIV_STAGE),$(EQUIV_NETLIST))
	@code=$$(cat $(EQUIV_BUILD)/$(EQUIV_STAGE)/exit_code); \
	  verdict="$$($(call equiv_verdict,$(EQUIV_STAGE)))"; \
	  seconds=$$(cat $(EQUIV_BUILD)/$(EQUIV_STAGE)/wall_s); \
	  if [ "$$code" = 0 ]; then \
	    echo "equiv: PASS $(EQUIV_STAGE) netlist equals the RTL ($$verdict, $$seconds s)"; \
	  else \
	    echo "equiv: FAIL $(EQUIV_STAGE) netlist ($${verdict:-exit $$code}, $$seconds s), see $(EQUIV_BUILD)/$(EQUIV_STAGE)/run.log"; \
	    exit 1; \
	  fi

# The same check must reject the netlist with one receive-core AND2
# turned into an OR2. Only a found difference (exit 1) counts.
equiv-fails: $(EQUIV_NETLIST) $(EQUIV_REFERENCE) $(EQUIV_HINTS) $(EQUIV_BAD_EDIT)
	@mkdir -p $(EQUIV_BUILD)/fails
	@python3 $(EQUIV_BAD_EDIT) $(EQUIV_NETLIST) $(EQUIV_BUILD)/fails/bad.v
	@$(call equiv_check,fails,$(EQUIV_BUILD)/fails/bad.v)
	@code=$$(cat $(EQUIV_BUILD)/fails/exit_code); \
	  verdict="$$($(call equiv_verdict,fails))"; \
	  seconds=$$(cat $(EQUIV_BUILD)/fails/wall_s); \
	  if [ "$$code" = 1 ]; then \
	    echo "equiv-fails: PASS the check rejected the edited $(EQUIV_STAGE) netlist ($$verdict, $$seconds s)"; \
	  else \
	    echo "equiv-fails: FAIL the edited $(EQUIV_STAGE) netlist was not rejected ($${verdict:-exit $$code}, $$seconds s)"; \
	    exit 1; \
	  fi
