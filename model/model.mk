# ----------------------------------------------------------------------
# model.mk   Build and check the Murphi protocol models
# ----------------------------------------------------------------------

MODEL_DIR     := model
MODEL_BUILD   ?= build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --value-type int16_t
MODEL_CC      := cc -O2 -mcx16

# model_check name, source, sed edit of the source, expected result,
# extra rumur options
# The expected result is pass, or the assertion text the variant must
# fail with, so every run shows that its checks can fail.
define model_check
	@m=$(MODEL_BUILD)/$(1); \
	sed -E '$(3)' $(MODEL_DIR)/$(2) > $$m.m && \
	rumur $(RUMUR_FLAGS) $(5) --output $$m.c $$m.m > $$m.gen.log 2>&1 && \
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

# Message model configurations, the run one being the source as it stands
LINK_RESET1       := s/^(  CELLS +: )[0-9]+;/\11;/;s/^(  RESETS +: )[0-9]+;/\11;/;s/^(  DEATHS +: )[0-9]+;/\10;/
LINK_RESET0       := $(LINK_RESET1);s/^(  RESET_SIDE +: )[0-9]+;/\10;/
LINK_RESET1_DEATH := s/^(  CELLS +: )[0-9]+;/\11;/;s/^(  RESETS +: )[0-9]+;/\11;/;s/^(  DEATHS +: )[0-9]+;/\11;/
LINK_RESET0_DEATH := $(LINK_RESET1_DEATH);s/^(  RESET_SIDE +: )[0-9]+;/\10;/
LINK_RESET1_STALL := $(LINK_RESET1_DEATH);s/^(  STALLS +: )[0-9]+;/\11;/
LINK_RESET0_STALL := $(LINK_RESET1_STALL);s/^(  RESET_SIDE +: )[0-9]+;/\10;/

# A finished run has no step left, so the message model checks only for
# states with no rule enabled and leaves progress to its liveness property.
LINK_FLAGS       := --deadlock-detection stuck

MODEL_C1         := s/^(  FIX_(OPEN|CELL)_ACCEPT +: )true;/\1false;/
MODEL_POSITION   := s/^(  FIX_FULL_POSITION +: )true;/\1false;/
MODEL_LANE       := s/^(  FIX_LANE_DELAY +: )true;/\1false;/
MODEL_STEP2      := s/^(  FIX_STEP2_FIRST +: )true;/\1false;/
MODEL_MARKERS    := s/^(  RESET_MARKERS +: )true;/\1false;/
MODEL_LOCK_LOSS  := s/^(  LOCK_LOSS +: )true;/\1false;/
MODEL_NO_RECHECK := s/^(  RECHECK +: )true;/\1false;/;s/^(  REPEATS +: )true;/\1false;/

# ----------------------------------------------------------------------
# View clear on restarting markers
# ----------------------------------------------------------------------

# The _stall runs with FIX_CLEAR_VIEW off, in which words that resume on
# their marker slots leave the receiver on its view from before the reset.
MODEL_CLEAR := s/^(  FIX_CLEAR_VIEW +: )true;/\1false;/

.PHONY: model-clear
model: model-clear
model-clear:
	@command -v rumur > /dev/null || { echo "model-clear: rumur not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(call model_check,link_reset1_stall_c10,stk_link.m,$(LINK_RESET1_STALL);$(MODEL_CLEAR),cell of another session taken,$(LINK_FLAGS))
	$(call model_check,link_reset0_stall_c10,stk_link.m,$(LINK_RESET0_STALL);$(MODEL_CLEAR),cell of another session taken,$(LINK_FLAGS))

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(call model_check,link_run,stk_link.m,,pass,$(LINK_FLAGS))
	$(call model_check,link_c1,stk_link.m,$(MODEL_C1),cell of the running session discarded,$(LINK_FLAGS))
	$(call model_check,link_c3,stk_link.m,$(MODEL_POSITION),skip of a cell not yet handed to a link,$(LINK_FLAGS))
	$(call model_check,link_c7,stk_link.m,$(MODEL_STEP2),cell of another session taken,$(LINK_FLAGS))
	$(call model_check,link_reset1,stk_link.m,$(LINK_RESET1),pass,$(LINK_FLAGS))
	$(call model_check,link_reset1_c6,stk_link.m,$(LINK_RESET1);$(MODEL_LANE),cell of another session taken,$(LINK_FLAGS))
	$(call model_check,link_reset0,stk_link.m,$(LINK_RESET0),pass,$(LINK_FLAGS))
	$(call model_check,link_reset0_c6,stk_link.m,$(LINK_RESET0);$(MODEL_LANE),cell of another session taken,$(LINK_FLAGS))
	$(call model_check,link_reset1_death,stk_link.m,$(LINK_RESET1_DEATH),pass,$(LINK_FLAGS))
	$(call model_check,link_reset1_death_c8,stk_link.m,$(LINK_RESET1_DEATH);$(MODEL_MARKERS),cell of another session taken,$(LINK_FLAGS))
	$(call model_check,link_reset0_death,stk_link.m,$(LINK_RESET0_DEATH),pass,$(LINK_FLAGS))
	$(call model_check,link_reset0_death_c8,stk_link.m,$(LINK_RESET0_DEATH);$(MODEL_MARKERS),cell of another session taken,$(LINK_FLAGS))
	$(call model_check,link_reset1_stall,stk_link.m,$(LINK_RESET1_STALL),pass,$(LINK_FLAGS))
	$(call model_check,link_reset1_stall_c9,stk_link.m,$(LINK_RESET1_STALL);$(MODEL_LOCK_LOSS),cell of another session taken,$(LINK_FLAGS))
	$(call model_check,link_reset0_stall,stk_link.m,$(LINK_RESET0_STALL),pass,$(LINK_FLAGS))
	$(call model_check,link_reset0_stall_c9,stk_link.m,$(LINK_RESET0_STALL);$(MODEL_LOCK_LOSS),cell of another session taken,$(LINK_FLAGS))
	$(call model_check,reseq,stk_reseq.m,,pass)
	$(call model_check,reseq_no_recheck,stk_reseq.m,$(MODEL_NO_RECHECK),released cell is another cell)

# ----------------------------------------------------------------------
# Restart steps on links aligned both ways
# ----------------------------------------------------------------------

# The restart unit of the RTL counts a link for steps 2 to 4 only while
# its view shows aligned 1; section 9 of the specification counts every
# link that the end itself is aligned on. These runs check the RTL's rule
# at both ends (_bw) and at end 1 alone (_bw1), against an end with the
# specification's rule, in each configuration that passes, and the C9
# variant must still fail. They are built in their own folder.
MODEL_BW  := s/^(  BOTH_WAYS_ENDS +: )[0-9]+;/\12;/
MODEL_BW1 := s/^(  BOTH_WAYS_ENDS +: )[0-9]+;/\11;/

.PHONY: model-restart
model: model-restart
model-restart: MODEL_BUILD = build/model_restart
model-restart:
	@command -v rumur > /dev/null || { echo "model-restart: rumur not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(call model_check,link_run_bw,stk_link.m,$(MODEL_BW),pass,$(LINK_FLAGS))
	$(call model_check,link_reset1_bw,stk_link.m,$(LINK_RESET1);$(MODEL_BW),pass,$(LINK_FLAGS))
	$(call model_check,link_reset0_bw,stk_link.m,$(LINK_RESET0);$(MODEL_BW),pass,$(LINK_FLAGS))
	$(call model_check,link_reset1_death_bw,stk_link.m,$(LINK_RESET1_DEATH);$(MODEL_BW),pass,$(LINK_FLAGS))
	$(call model_check,link_reset0_death_bw,stk_link.m,$(LINK_RESET0_DEATH);$(MODEL_BW),pass,$(LINK_FLAGS))
	$(call model_check,link_reset1_stall_bw,stk_link.m,$(LINK_RESET1_STALL);$(MODEL_BW),pass,$(LINK_FLAGS))
	$(call model_check,link_reset0_stall_bw,stk_link.m,$(LINK_RESET0_STALL);$(MODEL_BW),pass,$(LINK_FLAGS))
	$(call model_check,link_reset1_stall_c9_bw,stk_link.m,$(LINK_RESET1_STALL);$(MODEL_LOCK_LOSS);$(MODEL_BW),cell of another session taken,$(LINK_FLAGS))
	$(call model_check,link_run_bw1,stk_link.m,$(MODEL_BW1),pass,$(LINK_FLAGS))
	$(call model_check,link_reset1_bw1,stk_link.m,$(LINK_RESET1);$(MODEL_BW1),pass,$(LINK_FLAGS))
	$(call model_check,link_reset0_bw1,stk_link.m,$(LINK_RESET0);$(MODEL_BW1),pass,$(LINK_FLAGS))
	$(call model_check,link_reset1_death_bw1,stk_link.m,$(LINK_RESET1_DEATH);$(MODEL_BW1),pass,$(LINK_FLAGS))
	$(call model_check,link_reset0_death_bw1,stk_link.m,$(LINK_RESET0_DEATH);$(MODEL_BW1),pass,$(LINK_FLAGS))
	$(call model_check,link_reset1_stall_bw1,stk_link.m,$(LINK_RESET1_STALL);$(MODEL_BW1),pass,$(LINK_FLAGS))
	$(call model_check,link_reset0_stall_bw1,stk_link.m,$(LINK_RESET0_STALL);$(MODEL_BW1),pass,$(LINK_FLAGS))
	$(call model_check,link_reset1_stall_c9_bw1,stk_link.m,$(LINK_RESET1_STALL);$(MODEL_LOCK_LOSS);$(MODEL_BW1),cell of another session taken,$(LINK_FLAGS))

# Lock model configurations (Ottawa-STK protocol model, section 5), built
# in their own folder. The run one is the source as it stands: the 1.1
# rule, marker words in every payload pair of a cell frame, hunts and
# stops at any time.
MODEL_LOCK_BUILD := build/model_lock
LOCK_NO_PAUSE    := s/^(  FIX_PAUSE +: )true;/\1false;/
LOCK_10          := s/^(  FIX_GOOD_SLOT +: )true;/\1false;/;$(LOCK_NO_PAUSE)
LOCK_ANY         := s/^(  TRAFFIC_ALL +: )true;/\1false;/
LOCK_STOP        := $(LOCK_ANY);s/^(  STOP_ANY +: )false;/\1true;/
LOCK_STOP_PAUSE  := $(LOCK_STOP);$(LOCK_NO_PAUSE)
LOCK_STOP_VIEW   := $(LOCK_STOP_PAUSE);s/^(  CHECK_ALIGNED +: )true;/\1false;/
LOCK_TIGHT       := $(LOCK_ANY);s/^(  BOUND_CUT +: )0;/\12;/

.PHONY: model-lock
model: model-lock
model-lock: MODEL_BUILD = $(MODEL_LOCK_BUILD)
model-lock:
	@command -v rumur > /dev/null || { echo "model-lock: rumur not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(call model_check,lock_l5,stk_lock.m,,pass)
	$(call model_check,lock_l5_10,stk_lock.m,$(LOCK_10),aligned away from the sender's marker)
	$(call model_check,lock_any,stk_lock.m,$(LOCK_ANY),pass)
	$(call model_check,lock_any_tight,stk_lock.m,$(LOCK_TIGHT),recovery bound exceeded)
	$(call model_check,lock_l4,stk_lock.m,$(LOCK_STOP),pass)
	$(call model_check,lock_l4_no_pause,stk_lock.m,$(LOCK_STOP_PAUSE),aligned away from the sender's marker)
	$(call model_check,lock_l4_view,stk_lock.m,$(LOCK_STOP_VIEW),view taken from traffic)

# ----------------------------------------------------------------------
# Token record rule
# ----------------------------------------------------------------------

# Token model configurations (Ottawa-STK protocol model, section 6), built
# in their own folder. The run one is the source as it stands: window 2,
# counts modulo 4, move counts saturating at 1, records on their way up to
# 2 steps, tick period 3 steps.
MODEL_TOKEN_BUILD := build/model_token
TOKEN_N8          := s/^(  N +: )[0-9]+;/\18;/;s/^(  K +: )[0-9]+;/\13;/
TOKEN_W4          := s/^(  W +: )[0-9]+;/\14;/;s/^(  N +: )[0-9]+;/\18;/;s/^(  K +: )[0-9]+;/\12;/
TOKEN_PATH3       := s/^(  PATH +: )[0-9]+;/\13;/
TOKEN_OLD         := s/^(  FIX_ORDER +: )true;/\1false;/;s/^(  CHECK_COPY +: )true;/\1false;/
TOKEN_SHORT       := s/^(  PERIOD_CUT +: )0;/\11;/
TOKEN_K_UP        := s/^(  K +: )([0-9]+);/\1\2 + 1;/

# The other link's lag bound one above N - W, which must fail, and the rule
# without the lag count, whose cover is then left out
TOKEN_LAG_UP      := s/^(  LAG_UP +: )0;/\11;/
TOKEN_NO_LAG      := s/^(  FIX_LAG +: )true;/\1false;/;s/^( +cover "other link taken with its lag)/-- \1/;s/^( +l != copy_link & other_lag)/-- \1/

# The order check made to ignore the earlier move count, and the range
# check made to stop short of the stamped count, which must fail the
# liveness property.
TOKEN_RECENT      := s/\(recent < K & earlier < K\)/recent < K/
TOKEN_OPEN_END    := s/if count > stamped then/if count >= stamped then/

.PHONY: model-token
model: model-token
model-token: MODEL_BUILD = $(MODEL_TOKEN_BUILD)
model-token: MODEL_TIMEOUT = 900
model-token:
	@command -v rumur > /dev/null || { echo "model-token: rumur not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(call model_check,token_run,stk_token.m,,pass)
	$(call model_check,token_path3,stk_token.m,$(TOKEN_PATH3),pass)
	$(call model_check,token_n8,stk_token.m,$(TOKEN_N8),pass)
	$(call model_check,token_n8_path3,stk_token.m,$(TOKEN_N8);$(TOKEN_PATH3),pass)
	$(call model_check,token_w4,stk_token.m,$(TOKEN_W4),pass)
	$(call model_check,token_old,stk_token.m,$(TOKEN_OLD),window overrun)
	$(call model_check,token_short_period,stk_token.m,$(TOKEN_SHORT),copy ahead of the freed count)
	$(call model_check,token_n8_short_period,stk_token.m,$(TOKEN_N8);$(TOKEN_SHORT),copy ahead of the freed count)
	$(call model_check,token_k2,stk_token.m,$(TOKEN_K_UP),copy ahead of the freed count)
	$(call model_check,token_n8_k4,stk_token.m,$(TOKEN_N8);$(TOKEN_K_UP),copy ahead of the freed count)
	$(call model_check,token_w4_k3,stk_token.m,$(TOKEN_W4);$(TOKEN_K_UP),copy ahead of the freed count)
	$(call model_check,token_n8_recent,stk_token.m,$(TOKEN_N8);$(TOKEN_RECENT),copy ahead of the freed count)
	$(call model_check,token_no_lag,stk_token.m,$(TOKEN_NO_LAG),pass)
	$(call model_check,token_lag_up,stk_token.m,$(TOKEN_LAG_UP),copy ahead of the freed count)
	$(call model_check,token_n8_lag_up,stk_token.m,$(TOKEN_N8);$(TOKEN_LAG_UP),copy ahead of the freed count)
	$(call model_check,token_open_end,stk_token.m,$(TOKEN_OPEN_END),copy up to date)
