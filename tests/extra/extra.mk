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

# Each case brings back one fault that a further run was written for, as
# case file, the RTL file it replaces and the run that must fail on it.
EXTRA_CASES   := stk_deskew_no_drop.sv:stk_deskew.sv:deskew_turns \
                 stk_sprayer_no_move.sv:stk_sprayer.sv:tx_reset_apart \
                 stk_stream_entry_one_flag.sv:stk_stream_entry.sv:stream_rate

bench-extra-fails:
	@mkdir -p $(EXTRA_DIR)
	@failed=""; \
	for entry in $(EXTRA_CASES); do \
	  case_file=$${entry%%:*}; rest=$${entry#*:}; rtl_file=$${rest%%:*}; run=$${rest#*:}; \
	  name=case_$${case_file%.sv}; \
	  printf '%s\n' $(abspath $(RTL_FILES)) | sed "s|/rtl/$$rtl_file$$|/$(CHECK_CASES)/$$case_file|" > $(EXTRA_DIR)/$$name.f; \
	  printf '%s\n' $(abspath $(wildcard models/*.v)) $(EXTRA_BENCH) >> $(EXTRA_DIR)/$$name.f; \
	  if ! grep -q "/$$case_file$$" $(EXTRA_DIR)/$$name.f || grep -q "/rtl/$$rtl_file$$" $(EXTRA_DIR)/$$name.f; then \
	    echo "bench-extra-fails: $$case_file does not replace rtl/$$rtl_file in the file list"; failed="$$failed $$run"; continue; \
	  fi; \
	  $(EXTRA_ENV) $(EXTRA_SCRIPT) $(EXTRA_DIR) $$name $$run > $(EXTRA_DIR)/$$name.txt; \
	  status=$$?; \
	  cat $(EXTRA_DIR)/$$name.txt; \
	  if [ $$status -ne 0 ] && grep -q 'failed: exit' $(EXTRA_DIR)/$$name.txt && grep -q '^    BENCH FAIL' $(EXTRA_DIR)/$$name.txt; then \
	    echo "bench-extra-fails: $$run failed on $$case_file as it must"; \
	  else \
	    echo "bench-extra-fails: $$run did not fail on $$case_file"; failed="$$failed $$run"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "bench-extra-fails: FAIL:$$failed"; exit 1; }
