# ----------------------------------------------------------------------
# checks.mk   Project checks of targets that sign-off does not measure
# ----------------------------------------------------------------------

.PHONY: checks checks-fails gray-report gray-report-fails gray-table clock-report clock-report-fails \
        vt-share vt-share-fails utilization utilization-fails handoff-check handoff-check-fails \
        xcheck xcheck-netlist xcheck-fails scan-shift scan-shift-fails power-breakdown power-breakdown-fails \
        hold-split hold-split-fails spare-check spare-check-fails

# ----------------------------------------------------------------------
# Inputs and settings
# ----------------------------------------------------------------------

# The newest layout of the flow; a stage missing further on is skipped.
CHECK_LAYOUTS   := $(FLOW_BUILD)/final/final.odb $(FLOW_BUILD)/route/route.odb $(FLOW_BUILD)/cts/cts.odb
CHECK_DB        ?= $(firstword $(wildcard $(CHECK_LAYOUTS)) $(lastword $(CHECK_LAYOUTS)))

# A routed layout is timed with the parasitics extracted for its hand-off
# views, which are made first; any other with wires estimated from its
# placement.
HANDOFF_SPEF     = $(foreach corner,slow fast,$(wildcard $(HANDOFF)/$(DESIGN_TOP)_$(corner).spef))
CHECK_PARASITICS = $(if $(filter $(FLOW_BUILD)/final/final.odb,$(CHECK_DB)),$(foreach corner,slow fast,$(HANDOFF)/$(DESIGN_TOP)_$(corner).spef))
CHECK_SPEF      ?= $(if $(and $(filter $(FLOW_BUILD)/final/final.odb,$(CHECK_DB)),$(word 2,$(HANDOFF_SPEF))), \
                     slow=$(abspath $(word 1,$(HANDOFF_SPEF))) fast=$(abspath $(word 2,$(HANDOFF_SPEF))))
CHECK_REPORTS   := build/reports
CHECK_CASES     := tests/cases

# Checks run beside the flow, on fewer threads than its stages.
CHECK_THREADS   := 3
CHECK_RUN        = $(subst -threads $(FLOW_THREADS),-threads $(CHECK_THREADS),$(LAYOUT_RUN))

# Kit cell models, read in place
CELL_MODELS      = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
                     asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                     asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                     asap7sc7p5t_SEQ_RVT_TT_220101.v)
MACRO_MODELS     = $(abspath $(wildcard models/fake*.v))

# LVT and SLVT wrappers of the RVT models, for every netlist simulation
CELL_FLAVOURS   := $(CHECK_REPORTS)/cell_flavours.v

$(CELL_FLAVOURS): tests/scan/cell_flavours.tcl
	@mkdir -p $(@D)
	@tclsh $< $@ $(CELL_MODELS) > /dev/null

# ----------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------

# $(1) check, $(2) script, $(3) extra environment. The table that the
# script prints follows its first blank line; a check that stops before
# its table shows the end of its log.
define layout_check
	@mkdir -p $(CHECK_REPORTS)
	@test -f $(CHECK_DB) || { echo "$(1): no layout at $(CHECK_DB)"; exit 1; }
	@test -z "$(CHECK_PARASITICS)" || test -n "$(CHECK_SPEF)" || { echo "$(1): no parasitics for the routed layout"; exit 1; }
	@STAGE_INPUT=$(abspath $(CHECK_DB)) CHECK_SPEF="$(CHECK_SPEF)" $(3) \
	  $(CHECK_RUN) $(2) > $(CHECK_REPORTS)/$(1).log 2>&1; \
	  status=$$?; \
	  awk 'shown; /^$$/ { shown = 1 }' $(CHECK_REPORTS)/$(1).log; \
	  if [ $$status -ne 0 ]; then tail -3 $(CHECK_REPORTS)/$(1).log; exit 1; fi
endef

# $(1) check, $(2) script, $(3) case, $(4) verdict line of a failure,
# $(5) extra environment.
# Only the script's own verdict counts, after the case has acted, so
# a layout that can't be read does not pass here.
define layout_check_fails
	@mkdir -p $(CHECK_REPORTS)
	@STAGE_INPUT=$(abspath $(CHECK_DB)) CHECK_EDIT=$(abspath $(CHECK_CASES)/$(3)) $(5) \
	  $(CHECK_RUN) $(2) > $(CHECK_REPORTS)/$(1)-fails.log 2>&1; \
	  status=$$?; \
	  grep -e '^$(basename $(3)):' -e '$(4)' $(CHECK_REPORTS)/$(1)-fails.log; \
	  if [ $$status -ne 0 ] && grep -q '^$(basename $(3)):' $(CHECK_REPORTS)/$(1)-fails.log \
	     && grep -q '^$(4)' $(CHECK_REPORTS)/$(1)-fails.log; then \
	    echo "$(1)-fails: the check failed on $(3) as it must"; \
	  else \
	    echo "$(1)-fails: the check did not fail on $(3)"; exit 1; \
	  fi
endef

GRAY_TABLE := $(CHECK_REPORTS)/gray_buses.rst

gray-report: $(CHECK_PARASITICS)
	$(call layout_check,gray-report,scripts/gray_report.tcl,GRAY_REPORT=$(abspath $(GRAY_TABLE)))

gray-report-fails: $(CHECK_PARASITICS)
	$(call layout_check_fails,gray-report,scripts/gray_report.tcl,gray_bit_loaded.tcl,GRAY BUSES FAIL,GRAY_REPORT=$(abspath $(CHECK_REPORTS)/gray_buses_case.rst))

# The committed table names the run and the commit whose sources built
# the layout. The stage keys hold the hash of every source file, and each
# must match that commit's file, so a layout from another commit or from
# uncommitted changes is refused. Databases, the synthesized netlist and
# the chain list are built, not sources.
GRAY_DOC    := doc/gray_buses.rst
GRAY_RUN    ?=
GRAY_COMMIT ?= $(shell git rev-parse --short HEAD)
GRAY_KEYS    = $(wildcard $(addsuffix /inputs.sha256,$(addprefix $(FLOW_BUILD)/,synth $(LAYOUT_STAGES))))

gray-table: $(CHECK_PARASITICS)
	@test -n "$(GRAY_RUN)" || { echo "gray-table: no run name, give it as GRAY_RUN=NAME"; exit 1; }
	@git rev-parse -q --verify "$(GRAY_COMMIT)^{commit}" > /dev/null || { echo "gray-table: no commit $(GRAY_COMMIT)"; exit 1; }
	@test -n "$(GRAY_KEYS)" || { echo "gray-table: no stage keys under $(FLOW_BUILD)"; exit 1; }
	@sources=$$(awk 'NF == 2 && $$2 !~ /\.odb$$|synth\.v$$|scan_chains\.txt$$/ { print $$1, $$2 }' $(GRAY_KEYS) | sort -u); \
	  test -n "$$sources" || { echo "gray-table: the stage keys name no source file"; exit 1; }; \
	  differing=$$(echo "$$sources" | while read hash file; do \
	    [ "$$(git show $(GRAY_COMMIT):$$file 2> /dev/null | sha256sum | cut -d' ' -f1)" = "$$hash" ] || echo "$$file"; \
	  done); \
	  if [ -n "$$differing" ]; then \
	    echo "gray-table: the layout was not built from commit $(GRAY_COMMIT), which differs in" $$differing; exit 1; \
	  fi; \
	  echo "gray-table: $$(echo "$$sources" | wc -l) source files of the layout match commit $(GRAY_COMMIT)"
	$(call layout_check,gray-table,scripts/gray_report.tcl,GRAY_REPORT=$(abspath $(GRAY_DOC)) GRAY_TARGET=gray-table GRAY_RUN="$(GRAY_RUN)" GRAY_COMMIT=$(GRAY_COMMIT))

clock-report: $(CHECK_PARASITICS)
	$(call layout_check,clock-report,scripts/clock_report.tcl)

clock-report-fails: $(CHECK_PARASITICS)
	$(call layout_check_fails,clock-report,scripts/clock_report.tcl,clock_leaf_loaded.tcl,CLOCK TREES FAIL)

vt-share:
	$(call layout_check,vt-share,scripts/vt_share.tcl)

vt-share-fails:
	$(call layout_check_fails,vt-share,scripts/vt_share.tcl,slvt_swapped.tcl,VT SHARE FAIL)

utilization:
	$(call layout_check,utilization,scripts/utilization.tcl)

utilization-fails:
	$(call layout_check_fails,utilization,scripts/utilization.tcl,extra_macros.tcl,UTILIZATION FAIL,CHECK_IGNORE_PENDING=1)
	$(call layout_check_fails,utilization,scripts/utilization.tcl,extra_cells.tcl,UTILIZATION FAIL .*standard cells,CHECK_IGNORE_PENDING=1)

# The spare-cell groups are measured without timing, so no parasitics
# are needed, on the routed layout too.
spare-check spare-check-fails: CHECK_PARASITICS :=

spare-check:
	$(call layout_check,spare-check,scripts/spare_check.tcl)

# The cases take out the group that alone reaches the most registers,
# leave one spare input open, put one spare output on a net and take
# out every spare cell.
spare-check-fails:
	$(call layout_check_fails,spare-check,scripts/spare_check.tcl,spare_group_removed.tcl,SPARE CELLS FAIL)
	$(call layout_check_fails,spare-check,scripts/spare_check.tcl,spare_input_open.tcl,SPARE CELLS FAIL)
	$(call layout_check_fails,spare-check,scripts/spare_check.tcl,spare_output_loaded.tcl,SPARE CELLS FAIL)
	$(call layout_check_fails,spare-check,scripts/spare_check.tcl,spare_cells_removed.tcl,SPARE CELLS FAIL)

# Hold buffers by what they pad, and the scan hops' clocks and slack
# under the placement estimate and the flow's extraction. Sign-off's
# fast-corner parasitics of the same layout join the comparison when
# they are named (HOLD_SIGNOFF_SPEF=FILE). Release 1.3 holds the count
# at 3,600, under a third of release 1.2's 12,772 (run R39).
HOLD_BUFFER_MAX   ?= 3600
HOLD_SIGNOFF_SPEF ?=
HOLD_ENV = HOLD_CHAINS=$(abspath $(SCAN_CHAINS)) HOLD_FUNC_SDC=$(abspath constraints/func.sdc) \
           HOLD_SHIFT_SDC=$(abspath constraints/shift.sdc) HOLD_SIGNOFF_SPEF=$(HOLD_SIGNOFF_SPEF)

hold-split: $(CHECK_PARASITICS) $(SCAN_CHAINS)
	$(call layout_check,hold-split,scripts/hold_split.tcl,$(HOLD_ENV) HOLD_BUFFER_MAX=$(HOLD_BUFFER_MAX) HOLD_REPORT=$(abspath $(CHECK_REPORTS)/hold_hops.tsv))

# The cases exchange two scan inputs of one chain, which then disagrees
# with the chain list, and take a chain's scan output from its first
# flop; a bound of one buffer must fail too.
hold-split-fails: $(CHECK_PARASITICS) $(SCAN_CHAINS)
	$(call layout_check_fails,hold-split,scripts/hold_split.tcl,scan_hop_swapped.tcl,HOLD SPLIT FAIL,$(HOLD_ENV))
	$(call layout_check_fails,hold-split,scripts/hold_split.tcl,scan_out_moved.tcl,HOLD SPLIT FAIL,$(HOLD_ENV))
	@STAGE_INPUT=$(abspath $(CHECK_DB)) $(HOLD_ENV) HOLD_BUFFER_MAX=1 \
	  $(CHECK_RUN) scripts/hold_split.tcl > $(CHECK_REPORTS)/hold-split-bound.log 2>&1; \
	  status=$$?; \
	  grep -e 'HOLD SPLIT' $(CHECK_REPORTS)/hold-split-bound.log; \
	  if [ $$status -ne 0 ] && grep -q '^HOLD SPLIT FAIL: .* over the bound of 1$$' $(CHECK_REPORTS)/hold-split-bound.log; then \
	    echo "hold-split-fails: the check failed on a bound of one hold buffer as it must"; \
	  else \
	    echo "hold-split-fails: the check did not fail on a bound of one hold buffer"; exit 1; \
	  fi

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# One fresh session reads the views as the chip does: the abstract, the
# GDS, both timing views and both modes' constraints on the block as a
# cell, then the block's netlist and parasitics with its inner bounds.
HANDOFF_CHECK_DIR := $(CHECK_REPORTS)/handoff
HANDOFF_CHECK_ENV  = HANDOFF_DIR=$(abspath $(HANDOFF)) FLOW_DIR=$(FLOW_DIR)

handoff-check: handoff
	$(call layout_check,handoff-check,scripts/handoff_check.tcl,$(HANDOFF_CHECK_ENV) HANDOFF_CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR)))

# The case takes one pin out of the slow timing view.
handoff-check-fails: handoff
	$(call layout_check_fails,handoff-check,scripts/handoff_check.tcl,liberty_pin_removed.tcl,HANDOFF VIEWS FAIL,$(HANDOFF_CHECK_ENV) HANDOFF_CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR)_case))

# ----------------------------------------------------------------------
# Four-state check after reset
# ----------------------------------------------------------------------

XCHECK_DIR   := $(CHECK_REPORTS)/xcheck
XCHECK_BENCH := $(abspath tests/xcheck/ottawa_stk_xcheck.sv)
XCHECK_TOP   := ottawa_stk_xcheck

# $(1) run name, $(2) file list, $(3) simulator command
define xcheck_run
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(2) > $(XCHECK_DIR)/$(1).f
	@cd $(XCHECK_DIR) && $(3) $(XCHECK_TOP) -f $(1).f > $(1).log 2>&1; \
	  status=$$?; \
	  sed -n '/^four-state/,$$p' $(1).log | grep -v '^ *Time:'; \
	  if [ $$status -ne 0 ]; then tail -3 $(1).log; exit 1; fi
endef

xcheck:
	$(call xcheck_run,rtl,$(abspath $(RTL_FILES)) $(abspath $(wildcard models/*.v)) $(XCHECK_BENCH),$(SIM_RUN))

xcheck-netlist: $(CELL_FLAVOURS)
	@test -f $(SYNTH_NETLIST) || { echo "xcheck-netlist: no netlist at $(SYNTH_NETLIST)"; exit 1; }
	$(call xcheck_run,netlist,$(CELL_MODELS) $(abspath $<) $(MACRO_MODELS) $(abspath $(SYNTH_NETLIST)) $(XCHECK_BENCH),$(SIM_NETLIST_RUN))

# The case replaces the reset synchronizer with one whose output never
# asserts, so the registers behind it stay unknown.
XCHECK_BAD_RTL  = $(patsubst rtl/stk_reset_sync.sv,$(CHECK_CASES)/stk_reset_sync_tied.sv,$(RTL_FILES))

xcheck-fails:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(abspath $(XCHECK_BAD_RTL)) $(abspath $(wildcard models/*.v)) $(XCHECK_BENCH) > $(XCHECK_DIR)/case.f
	@cd $(XCHECK_DIR) && $(SIM_RUN) $(XCHECK_TOP) -f case.f > case.log 2>&1; \
	  status=$$?; \
	  grep 'XCHECK' case.log; \
	  if [ $$status -ne 0 ] && grep -q 'XCHECK FAIL' case.log; then \
	    echo "xcheck-fails: the check failed on stk_reset_sync_tied.sv as it must"; \
	  else \
	    echo "xcheck-fails: the check did not fail on stk_reset_sync_tied.sv"; exit 1; \
	  fi

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

SCAN_DIR   := build/scan
SCAN_DB    ?= $(CHECK_DB)
SCAN_BENCH := $(abspath tests/scan/scan_tb.sv)

# Every stage writes its netlist beside its database, without the taps
# and fillers that have no model, and the run without a case simulates
# that netlist. A case edits the database, so its netlist is written
# from the layout at every run.
SCAN_RUN_NETLIST = $(or $(wildcard $(SCAN_DB:.odb=.v)),$(SCAN_DIR)/netlist.v)

# $(1) run name, $(2) case or empty
define scan_netlist
	@SCAN_DB=$(abspath $(SCAN_DB)) SCAN_NETLIST=$(abspath $(SCAN_DIR)/$(1).v) SCAN_EDIT=$(2) \
	  $(CHECK_RUN) tests/scan/write_netlist.tcl > $(SCAN_DIR)/$(1)_netlist.log 2>&1 \
	  || { tail -3 $(SCAN_DIR)/$(1)_netlist.log; exit 1; }
endef

# $(1) run name, $(2) netlist
define scan_run
	@printf '%s\n' $(CELL_MODELS) $(abspath $(CELL_FLAVOURS)) $(MACRO_MODELS) \
	  $(abspath $(2)) $(SCAN_BENCH) > $(SCAN_DIR)/$(1).f
	@( cd $(SCAN_DIR) && $(SIM_NETLIST_RUN) scan_tb -f $(1).f \
	  $$(awk '/^chain/ { printf "+chain%d=%d ", $$2, $$4 }' $(abspath $(SCAN_CHAINS))) > $(1).log 2>&1 )
endef

define scan_inputs
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_DB) || { echo "scan-shift: no layout at $(SCAN_DB)"; exit 1; }
	@test -s $(SCAN_CHAINS) || { echo "scan-shift: no chain list at $(SCAN_CHAINS)"; exit 1; }
endef

scan-shift: $(CELL_FLAVOURS)
	$(scan_inputs)
	$(if $(filter $(SCAN_DIR)/netlist.v,$(SCAN_RUN_NETLIST)),$(call scan_netlist,netlist,))
	$(call scan_run,netlist,$(SCAN_RUN_NETLIST)) ; \
	  status=$$?; \
	  sed -n '/^scan shift/,$$p' $(SCAN_DIR)/netlist.log | grep -v '^ *Time:'; \
	  if [ $$status -ne 0 ]; then tail -3 $(SCAN_DIR)/netlist.log; exit 1; fi

# The case leaves one chain's first scan input open.
scan-shift-fails: $(CELL_FLAVOURS)
	$(scan_inputs)
	@rm -f $(SCAN_DIR)/case.log $(SCAN_DIR)/case_netlist.log
	$(call scan_netlist,case,$(abspath $(CHECK_CASES)/scan_si_open.tcl))
	$(call scan_run,case,$(SCAN_DIR)/case.v) ; \
	  status=$$?; \
	  grep -e 'scan_si_open' $(SCAN_DIR)/case_netlist.log; \
	  grep -e 'SCAN SHIFT' $(SCAN_DIR)/case.log; \
	  if [ $$status -ne 0 ] && grep -q 'SCAN SHIFT FAIL' $(SCAN_DIR)/case.log; then \
	    echo "scan-shift-fails: the check failed on scan_si_open.tcl as it must"; \
	  else \
	    echo "scan-shift-fails: the check did not fail on scan_si_open.tcl"; exit 1; \
	  fi

# ----------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------

# The parts of the sign-off power figure come from the workload activity
# and the typical parasitics of the last whole sign-off run, so this runs
# after one. Scan shift and the leakage at the slow and fast corners use
# the same layout.
POWER_SIGNOFF := build/signoff/full
POWER_DIR     := $(CHECK_REPORTS)/power
POWER_INPUTS   = $(FLOW_BUILD)/final/final.odb $(POWER_SIGNOFF)/activity/activity.tcl $(POWER_SIGNOFF)/parasitics/TT.spef

# Release 1.2 holds the leakage at SS under that of its baseline, the
# release 1.1 function built afresh (run R30).
POWER_LEAKAGE_SS_MW := 5.687

# $(1) run name, $(2) corner, $(3) mode, $(4) case or empty, $(5) leakage bound
define power_run
	@mkdir -p $(POWER_DIR)
	@STAGE_INPUT=$(abspath $(FLOW_BUILD)/final/final.odb) POWER_CORNER=$(2) POWER_MODE=$(3) POWER_LEAKAGE_MAX_MW=$(5) \
	  POWER_SDC=$(abspath constraints/$(3).sdc) POWER_SPEF=$(abspath $(POWER_SIGNOFF)/parasitics/TT.spef) \
	  POWER_ACTIVITY=$(abspath $(POWER_SIGNOFF)/activity/activity.tcl) POWER_LIMITS=$(abspath signoff/ottawa_stk.limits.toml) \
	  POWER_OUT=$(abspath $(POWER_DIR)/$(1).tsv) CHECK_EDIT=$(4) \
	  $(CHECK_RUN) scripts/power_breakdown.tcl > $(POWER_DIR)/$(1).log 2>&1; \
	  status=$$?; \
	  sed -n '/^power by part/,$$p' $(POWER_DIR)/$(1).log; \
	  if [ $$status -ne 0 ]; then tail -3 $(POWER_DIR)/$(1).log; exit 1; fi
endef

define power_inputs
	@for file in $(POWER_INPUTS); do \
	  test -s $$file || { echo "power-breakdown: no $$file, which a whole sign-off run leaves"; exit 1; }; \
	done
endef

power-breakdown:
	$(power_inputs)
	$(call power_run,func_TT,TT,func,)
	$(call power_run,shift_TT,TT,shift,)
	$(call power_run,func_SS,SS,func,,$(POWER_LEAKAGE_SS_MW))
	$(call power_run,func_FF,FF,func,)

# The case clocks one register from a floating net, and a bound of 1 mW
# must fail the leakage at SS.
power-breakdown-fails:
	$(power_inputs)
	@mkdir -p $(POWER_DIR)
	@STAGE_INPUT=$(abspath $(FLOW_BUILD)/final/final.odb) POWER_CORNER=TT POWER_MODE=func \
	  POWER_SDC=$(abspath constraints/func.sdc) POWER_SPEF=$(abspath $(POWER_SIGNOFF)/parasitics/TT.spef) \
	  POWER_ACTIVITY=$(abspath $(POWER_SIGNOFF)/activity/activity.tcl) POWER_LIMITS=$(abspath signoff/ottawa_stk.limits.toml) \
	  POWER_OUT=$(abspath $(POWER_DIR)/case.tsv) CHECK_EDIT=$(abspath $(CHECK_CASES)/power_clock_cut.tcl) \
	  $(CHECK_RUN) scripts/power_breakdown.tcl > $(POWER_DIR)/case.log 2>&1; \
	  status=$$?; \
	  grep -e '^power_clock_cut:' -e 'POWER BREAKDOWN' $(POWER_DIR)/case.log; \
	  if [ $$status -ne 0 ] && grep -q '^power_clock_cut:' $(POWER_DIR)/case.log \
	     && grep -q '^POWER BREAKDOWN FAIL' $(POWER_DIR)/case.log; then \
	    echo "power-breakdown-fails: the check failed on power_clock_cut.tcl as it must"; \
	  else \
	    echo "power-breakdown-fails: the check did not fail on power_clock_cut.tcl"; exit 1; \
	  fi
	@STAGE_INPUT=$(abspath $(FLOW_BUILD)/final/final.odb) POWER_CORNER=SS POWER_MODE=func POWER_LEAKAGE_MAX_MW=1.0 \
	  POWER_SDC=$(abspath constraints/func.sdc) POWER_SPEF=$(abspath $(POWER_SIGNOFF)/parasitics/TT.spef) \
	  POWER_ACTIVITY=$(abspath $(POWER_SIGNOFF)/activity/activity.tcl) POWER_LIMITS=$(abspath signoff/ottawa_stk.limits.toml) \
	  POWER_OUT=$(abspath $(POWER_DIR)/case_leakage.tsv) \
	  $(CHECK_RUN) scripts/power_breakdown.tcl > $(POWER_DIR)/case_leakage.log 2>&1; \
	  status=$$?; \
	  grep -e 'POWER BREAKDOWN' $(POWER_DIR)/case_leakage.log; \
	  if [ $$status -ne 0 ] && grep -q '^POWER BREAKDOWN FAIL: leakage' $(POWER_DIR)/case_leakage.log; then \
	    echo "power-breakdown-fails: the check failed on a leakage bound of 1 mW at SS as it must"; \
	  else \
	    echo "power-breakdown-fails: the check did not fail on a leakage bound of 1 mW at SS"; exit 1; \
	  fi

# ----------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------

checks: gray-report clock-report vt-share utilization hold-split spare-check xcheck xcheck-netlist scan-shift \
        handoff-check

checks-fails: gray-report-fails clock-report-fails vt-share-fails utilization-fails hold-split-fails spare-check-fails \
              xcheck-fails scan-shift-fails handoff-check-fails
