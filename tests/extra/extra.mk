# ----------------------------------------------------------------------
# extra.mk   Further bench runs on the RTL
# ----------------------------------------------------------------------

.PHONY: bench-extra bench-extra-fails

EXTRA_DIR     := build/bench_extra
EXTRA_SCRIPT  := tests/extra/extra.sh
EXTRA_BENCH    = $(abspath $(call json_list,["bench"]["files"]))
EXTRA_TOP      = $(call json_list,["bench"]["top"])

# The runs of the sign-off configuration's further bench, which sign-off
# takes into coverage and mutants only
EXTRA_RUNS     = $(shell python3 -c 'import tomllib; c = tomllib.load(open("signoff/ottawa_stk.toml", "rb")); print(" ".join(a.split("=", 1)[1] for b in c.get("extra_bench", []) for a in b["plusargs"]))' 2>/dev/null)

# A run takes a few seconds, and one that hangs is stopped at the limit.
EXTRA_TIMEOUT := 300

EXTRA_ENV      = EXTRA_SIM="$(SIM_RUN) $(EXTRA_TOP)" EXTRA_TIMEOUT=$(EXTRA_TIMEOUT)

# $(1) list name, $(2) RTL files
define extra_list
	@mkdir -p $(EXTRA_DIR)
	@printf '%s\n' $(abspath $(2)) $(abspath $(wildcard models/*.v)) $(EXTRA_BENCH) > $(EXTRA_DIR)/$(1).f
endef

bench-extra:
	@[ -n "$(EXTRA_RUNS)" ] || { echo "EXTRA RUNS FAIL: no further bench runs in signoff/ottawa_stk.toml"; exit 1; }
	$(call extra_list,rtl,$(RTL_FILES))
	@$(EXTRA_ENV) $(EXTRA_SCRIPT) $(EXTRA_DIR) rtl $(EXTRA_RUNS)

# The case's deskew never drops the held lane's words at a release, the
# fault that deskew_turns was written for. The run must fail on it.
EXTRA_CASE    := stk_deskew_no_drop.sv
EXTRA_BAD_RTL  = $(patsubst rtl/stk_deskew.sv,$(CHECK_CASES)/$(EXTRA_CASE),$(RTL_FILES))

bench-extra-fails:
	$(call extra_list,case,$(EXTRA_BAD_RTL))
	@grep -q '/$(EXTRA_CASE)$$' $(EXTRA_DIR)/case.f || { echo "bench-extra-fails: $(EXTRA_CASE) is not in the file list"; exit 1; }
	@$(EXTRA_ENV) $(EXTRA_SCRIPT) $(EXTRA_DIR) case deskew_turns > $(EXTRA_DIR)/case.txt; \
	  status=$$?; \
	  cat $(EXTRA_DIR)/case.txt; \
	  if [ $$status -ne 0 ] && grep -q 'failed: exit' $(EXTRA_DIR)/case.txt && grep -q '^    BENCH FAIL' $(EXTRA_DIR)/case.txt; then \
	    echo "bench-extra-fails: deskew_turns failed on $(EXTRA_CASE) as it must"; \
	  else \
	    echo "bench-extra-fails: deskew_turns did not fail on $(EXTRA_CASE)"; exit 1; \
	  fi
