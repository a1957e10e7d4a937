# ----------------------------------------------------------------------
# memread.mk   Memory read cycle check on the RTL bench
# ----------------------------------------------------------------------

.PHONY: memread memread-fails

MEMREAD_DIR    := build/memread
MEMREAD_SCRIPT := tests/memread/memread.sh
MEMREAD_BIND   := $(abspath tests/memread/stk_memread_bind.sv)
MEMREAD_BENCH   = $(abspath $(call json_list,["bench"]["files"]))
MEMREAD_TOP     = $(call json_list,["bench"]["top"])

# Runs that between them read every memory, through traffic both ways,
# loopback, lane skew, frame errors, resets and a restart
MEMREAD_RUNS   := workload loopback skew errors resets restart

# Memories bound in every run, by wrapper
MEMREAD_MEMORIES := stk_ram_256x128=16 stk_ram_256x64=4 stk_regfile_64x64=6 stk_ram_64x21=1

# A run takes about 2 s, and one that hangs is stopped at the limit.
MEMREAD_TIMEOUT := 120

MEMREAD_ENV     = MEMREAD_SIM="$(SIM_RUN) $(MEMREAD_TOP)" MEMREAD_MEMORIES="$(MEMREAD_MEMORIES)" \
                  MEMREAD_TIMEOUT=$(MEMREAD_TIMEOUT)

# $(1) run name, $(2) RTL files, $(3) check file or empty
define memread_list
	@mkdir -p $(MEMREAD_DIR)
	@printf '%s\n' $(abspath $(2)) $(abspath $(wildcard models/*.v)) $(MEMREAD_BENCH) $(3) > $(MEMREAD_DIR)/$(1).f
endef

memread:
	$(call memread_list,rtl,$(RTL_FILES),$(MEMREAD_BIND))
	@$(MEMREAD_ENV) $(MEMREAD_SCRIPT) $(MEMREAD_DIR) rtl $(MEMREAD_RUNS)

# The case's counter read result samples the register file a cycle late,
# which the bench alone passes because the memory holds its read data.
# It must pass the bench without the check and fail it with the check.
MEMREAD_CASE    := stk_stream_counters_late.sv
MEMREAD_BAD_RTL  = $(patsubst rtl/stk_stream_counters.sv,$(CHECK_CASES)/$(MEMREAD_CASE),$(RTL_FILES))

memread-fails:
	$(call memread_list,case,$(MEMREAD_BAD_RTL),$(MEMREAD_BIND))
	$(call memread_list,case_alone,$(MEMREAD_BAD_RTL),)
	@grep -q '/$(MEMREAD_CASE)$$' $(MEMREAD_DIR)/case.f || { echo "memread-fails: $(MEMREAD_CASE) is not in the file list"; exit 1; }
	@( cd $(MEMREAD_DIR) && timeout $(MEMREAD_TIMEOUT) $(SIM_RUN) $(MEMREAD_TOP) -f case_alone.f +test=workload > case_alone.log 2>&1 ); \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(MEMREAD_DIR)/case_alone.log; then \
	    echo "memread-fails: the bench alone passes $(MEMREAD_CASE) in workload"; \
	  else \
	    tail -3 $(MEMREAD_DIR)/case_alone.log; \
	    echo "memread-fails: the bench alone does not pass $(MEMREAD_CASE), so the case does not test the check"; exit 1; \
	  fi
	@$(MEMREAD_ENV) $(MEMREAD_SCRIPT) $(MEMREAD_DIR) case $(MEMREAD_RUNS) > $(MEMREAD_DIR)/case.txt; \
	  status=$$?; \
	  cat $(MEMREAD_DIR)/case.txt; \
	  if [ $$status -ne 0 ] && grep -q '^MEMORY READ FAIL: the bench failed' $(MEMREAD_DIR)/case.txt; then \
	    echo "memread-fails: the check failed on $(MEMREAD_CASE) as it must"; \
	  else \
	    echo "memread-fails: the check did not fail on $(MEMREAD_CASE)"; exit 1; \
	  fi
