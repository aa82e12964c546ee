BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR := rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --colour off
CC := cc
CFLAGS := -O2 -mcx16 -pthread
TIME_LIMIT := 300

.NOTPARALLEL:
.PHONY: model clean

# run name, model, option settings, expected outcome: pass, or the text of
# the error that the run must end with
define run
$(BUILD)/$(1).done: $(2) Makefile
	@mkdir -p $(BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "$(1): $(RUMUR) not found"; exit 1; }
	sed -e '' $(foreach o,$(3),-e 's/^  $(word 1,$(subst =, ,$(o))) : [a-z0-9]*;/  $(word 1,$(subst =, ,$(o))) : $(word 2,$(subst =, ,$(o)));/') $(2) > $(BUILD)/$(1).m
	@for o in $(3); do \
	  grep -q "^  $$$${o%%=*} : $$$${o#*=};" $(BUILD)/$(1).m || { echo "$(1): option $$$$o not applied"; exit 1; }; \
	done
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c
	@start=$$$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; rc=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -E '^[[:space:]]*[0-9]+ states,' $(BUILD)/$(1).log | tail -1 | awk '{print $$$$1}'); \
	if [ $$$$rc -eq 124 ]; then echo "$(1): time limit of $(TIME_LIMIT) s reached"; exit 1; fi; \
	if [ '$(4)' = pass ]; then \
	  if [ $$$$rc -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(1).log; then \
	    echo "$(1): FAILED (exit $$$$rc), see $(BUILD)/$(1).log"; exit 1; fi; \
	  echo "$(1): passed, $$$$states states, $$$$seconds s"; \
	else \
	  if [ $$$$rc -eq 0 ] || ! grep -q -F '$(4)' $(BUILD)/$(1).log; then \
	    echo "$(1): expected error '$(4)' not found (exit $$$$rc), see $(BUILD)/$(1).log"; exit 1; fi; \
	  echo "$(1): failed as expected ($(4)), $$$$states states, $$$$seconds s"; \
	fi
	@touch $$@

RUNS += $(BUILD)/$(1).done
endef

MESSAGES := messages.m
PIPELINE := pipeline.m
ABSENT := ABSENCE=true CYCLES=3 FIRST_LOW=1 SECOND_LOW=2 LENGTH_LAST=1
START := BRING_UP=true CYCLES=3 LATE_LAST=1
AHEAD := SKIP_CYCLE=true CYCLES=3 LATE_LAST=1
RETURN := REJOIN_AFTER_SENT=true LONG_ABSENCE=true
SOUTH_ONLY := a window that lists only the south source releases its frames from the rejoin on

$(eval $(call run,messages_any,$(MESSAGES),,pass))
$(eval $(call run,messages_key_order,$(MESSAGES),KEY_ORDER=true,pass))
$(eval $(call run,messages_commit,$(MESSAGES),CHANGE_TABLES=true RENEWED_LAST=5,pass))
$(eval $(call run,messages_absent,$(MESSAGES),$(ABSENT),pass))
$(eval $(call run,messages_absent_as_written,$(MESSAGES),$(ABSENT) PROGRESS=false HOLD_UNTIL_HEARD=false STALE_ANY_QUEUE=false,deadlock))
$(eval $(call run,messages_absent_heard_only,$(MESSAGES),$(ABSENT) PROGRESS=false STALE_ANY_QUEUE=false,deadlock))
$(eval $(call run,messages_absent_stale_only,$(MESSAGES),$(ABSENT) PROGRESS=false HOLD_UNTIL_HEARD=false,deadlock))
$(eval $(call run,messages_absent_progress_no_hold,$(MESSAGES),$(ABSENT) HOLD_UNTIL_HEARD=false,pass))
$(eval $(call run,messages_absent_gone_table,$(MESSAGES),$(ABSENT) $(RETURN) GONE_TABLE=true,pass))
$(eval $(call run,messages_absent_tag_runs_ahead,$(MESSAGES),$(ABSENT) $(RETURN),$(SOUTH_ONLY)))
$(eval $(call run,messages_absent_gone_table_short,$(MESSAGES),$(ABSENT) REJOIN_AFTER_SENT=true GONE_TABLE=true,$(SOUTH_ONLY)))
$(eval $(call run,messages_absent_gone_table_resent,$(MESSAGES),$(ABSENT) LONG_ABSENCE=true GONE_TABLE=true,frame released twice))
$(eval $(call run,messages_bring_up,$(MESSAGES),$(START),pass))
$(eval $(call run,messages_bring_up_heard_by_word,$(MESSAGES),$(START) HEARD_AT_COMMIT=false,entry skipped while its source was present throughout))
$(eval $(call run,messages_skip,$(MESSAGES),$(AHEAD),pass))
$(eval $(call run,messages_skip_no_progress,$(MESSAGES),$(AHEAD) PROGRESS=false,deadlock))
$(eval $(call run,messages_skip_progress_equal,$(MESSAGES),$(AHEAD) PROGRESS_EQUAL_SKIPS=true,a progress word skipped a frame that can still arrive))

$(eval $(call run,pipeline_checks_d0,$(PIPELINE),ROUTE_LAST=0,pass))
$(eval $(call run,pipeline_checks_d1,$(PIPELINE),ROUTE_LOW=1,pass))
$(eval $(call run,pipeline_stream_w4,$(PIPELINE),STREAM=true W=4,pass))
$(eval $(call run,pipeline_stream_w6,$(PIPELINE),STREAM=true W=6,pass))
$(eval $(call run,pipeline_stream_w3,$(PIPELINE),STREAM=true W=3,invariant "one source streams at full rate" failed))
$(eval $(call run,pipeline_no_wait,$(PIPELINE),WAIT=false,a new head was compared by another key))

model: $(RUNS)

clean:
	rm -rf $(BUILD)
