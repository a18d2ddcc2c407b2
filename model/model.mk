# ============================================================================
# model.mk : Murphi models of the ordering and replay rules
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   := $(BUILD)/model
MODEL_LIMIT   := 300
MODEL_THREADS := 4

.PHONY: model

# $(1) run name, $(2) model file, $(3) sed edit for a variant, $(4) pass or the error the variant must report
define model_run
	@set -u; \
	name=$(1); \
	src=$(MODEL_DIR)/$(2); \
	out=$(MODEL_BUILD)/$(1); \
	sed -e '$(3)' $$src > $$out.m; \
	if [ '$(4)' != pass ] && cmp -s $$src $$out.m; then \
	  echo "model $$name FAILED: the variant edit changed nothing"; exit 1; \
	fi; \
	rumur --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) --output $$out.c $$out.m || exit 1; \
	cc -O2 -mcx16 -o $$out $$out.c -lpthread || exit 1; \
	rc=0; \
	timeout $(MODEL_LIMIT) $$out > $$out.log 2>&1 || rc=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$out.log | tr -s ' \t' ' '); \
	if [ $$rc -eq 124 ]; then \
	  echo "model $$name FAILED: over $(MODEL_LIMIT) s"; exit 1; \
	elif [ '$(4)' = pass ]; then \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $$out.log; then \
	    echo "model $$name FAILED (exit $$rc), see $$out.log"; exit 1; \
	  fi; \
	  echo "model $$name passed:$$summary"; \
	else \
	  if [ $$rc -eq 0 ] || ! grep -qF '$(4)' $$out.log; then \
	    echo "model $$name FAILED: expected the error '$(4)' (exit $$rc), see $$out.log"; exit 1; \
	  fi; \
	  echo "model $$name failed as expected ($(4)):$$summary"; \
	fi
endef

model:
	@command -v rumur > /dev/null || apt-get install -y rumur
	@mkdir -p $(MODEL_BUILD)
	$(call model_run,messages,kmtt_messages.m,,pass)
	$(call model_run,messages_no_cancel,kmtt_messages.m,s/^  WALKER_CANCELS : true;/  WALKER_CANCELS : false;/,fill of a walk sent before the core reset answers a later miss)
	$(call model_run,pipeline,kmtt_pipeline.m,,pass)
	$(call model_run,pipeline_one_slot,kmtt_pipeline.m,s/^  NSLOT          : 2;/  NSLOT          : 1;/,pass)
	$(call model_run,pipeline_no_bypass,kmtt_pipeline.m,s/^  JOIN_BYPASS    : true;/  JOIN_BYPASS    : false;/,group member waits on a live leader of its page)
