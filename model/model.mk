# ============================================================================
# model.mk  Protocol model checks of the tag tracker and queues
# ============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# One run per entry, separated by semicolons: name, source model, constant
# overrides (CONST=VALUE), and the expected outcome, which is pass or the
# text of the violation that the run must report.
MODEL_RUNS := \
  messages|messages|-|pass; \
  messages_one_entry|messages|ENTRIES=1|pass; \
  messages_count|messages|HELD=0 MAX_AGE=3|pass; \
  messages_wrap|messages|HELD=0 MAX_AGE=4|stale-generation message accepted; \
  messages_passes|messages|HELD=0|stale-generation message accepted; \
  pipeline|pipeline|-|pass; \
  pipeline_hold_one_later|pipeline|HOLD=5|pass; \
  pipeline_hold_late|pipeline|HOLD=6|staging overflow; \
  pipeline_normal|pipeline|SKEW=1 NORMAL=1|pass; \
  pipeline_normal_depth5|pipeline|DEPTH=5 HOLD=4 SKEW=1 NORMAL=1|pass; \
  pipeline_two_sources|pipeline|NORMAL=1|no needless rx_hold; \
  pipeline_two_sources_depth7|pipeline|DEPTH=7 HOLD=5 NORMAL=1|pass; \
  pipeline_two_sources_hold5|pipeline|HOLD=5 NORMAL=1|pass; \
  injection|injection|-|pass; \
  injection_full|injection|REQUESTERS=5 MASKS=32 SATURATE=1|pass; \
  injection_full_plan|injection|REQUESTERS=5 MASKS=32 SATURATE=1 BYPASS=0|no beat inserted; \
  injection_lone|injection|REQUESTERS=1 MASKS=2 SATURATE=1|pass; \
  injection_lone_no_hold|injection|REQUESTERS=1 MASKS=2 SATURATE=1 HOLD=0|no beat inserted

.PHONY: model model-clean

# A run that times out or ends other than expected fails the target
model:
	@mkdir -p $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found"; exit 1; }
	@echo '$(MODEL_RUNS)' | tr ';' '\n' | sed 's/^ *//' | { \
	  status=0; \
	  while IFS='|' read -r name source overrides expect; do \
	    [ -n "$$name" ] || continue; \
	    script="-e s/x/x/"; \
	    for pair in $$overrides; do \
	      [ "$$pair" = "-" ] && continue; \
	      script="$$script -e s/^\([[:space:]]*$${pair%%=*}[[:space:]]*:[[:space:]]*\)[0-9]*;/\1$${pair#*=};/"; \
	    done; \
	    sed $$script $(MODEL_DIR)/$$source.m > $(MODEL_BUILD)/$$name.m || exit 1; \
	    $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off \
	      --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
	    $(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	    start=$$(date +%s); \
	    timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	    rc=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log | tail -1); \
	    if [ $$rc -eq 124 ]; then \
	      result="FAIL timeout"; status=1; \
	    elif [ "$$expect" = "pass" ]; then \
	      if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	        result="pass"; \
	      else \
	        result="FAIL"; status=1; \
	      fi; \
	    elif [ $$rc -ne 0 ] && grep -q "$$expect" $(MODEL_BUILD)/$$name.log; then \
	      result="pass, finds $$expect"; \
	    else \
	      result="FAIL, expected $$expect"; status=1; \
	    fi; \
	    printf '%-28s %-50s %4s s  %s\n' "$$name" "$$result" "$$seconds" "$$states"; \
	  done; \
	  exit $$status; \
	}

model-clean:
	rm -rf $(MODEL_BUILD)
