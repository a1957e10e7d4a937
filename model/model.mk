# ----------------------------------------------------------------------
# model.mk   Build and check the Murphi protocol models
# ----------------------------------------------------------------------

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --value-type int16_t
MODEL_CC      := cc -O2 -mcx16

# model_check name, source, sed edit of the source, expected result
# The expected result is pass, or the assertion text the variant must
# fail with, so every run shows that its checks can fail.
define model_check
	@m=$(MODEL_BUILD)/$(1); \
	sed -E '$(3)' $(MODEL_DIR)/$(2) > $$m.m && \
	rumur $(RUMUR_FLAGS) --output $$m.c $$m.m > $$m.gen.log 2>&1 && \
	$(MODEL_CC) -o $$m $$m.c -lpthread || { echo "$(1): build failed"; exit 1; }; \
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $$m > $$m.log 2>&1; rc=$$?; \
	secs=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$m.log); \
	if [ $$rc -eq 124 ]; then \
	  echo "$(1): FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ "$(4)" = pass ]; then \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $$m.log; then \
	    echo "$(1): pass, $$states states, $$secs s"; \
	  else \
	    echo "$(1): FAIL, see $$m.log"; exit 1; \
	  fi; \
	elif [ $$rc -ne 0 ] && grep -qF "$(4)" $$m.log; then \
	  echo "$(1): fails as expected ($(4)), $$secs s"; \
	else \
	  echo "$(1): FAIL, expected \"$(4)\", see $$m.log"; exit 1; \
	fi
endef

MODEL_AS_WRITTEN := s/^(  FIX_[A-Z0-9_]+ *: )true;/\1false;/
MODEL_NO_RECHECK := s/^(  RECHECK +: )true;/\1false;/;s/^(  REPEATS +: )true;/\1false;/

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(call model_check,link,stk_link.m,,pass)
	$(call model_check,link_as_written,stk_link.m,$(MODEL_AS_WRITTEN),epoch discarded)
	$(call model_check,reseq,stk_reseq.m,,pass)
	$(call model_check,reseq_no_recheck,stk_reseq.m,$(MODEL_NO_RECHECK),released cell is another cell)
