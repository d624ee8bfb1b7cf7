MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_MEMORY_KB := 7000000
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --counterexample-trace diff
MODEL_CC := cc -O2 -mcx16

comma := ,

# name, source, constants, expected message with _ for space, - for none
MODEL_RUNS := \
  link_one_way:link_messages:-:- \
  link_two_way:link_messages:FLITS_0=8,FLITS_1=1,BOUNCE=0,PROGRESS=0:- \
  link_two_way_progress:link_messages:FLITS_0=2,FLITS_1=1,BOUNCE=0:- \
  link_stored_ack:link_messages:FLITS_0=8,FLITS_1=1,BOUNCE=0,PROGRESS=0,CURRENT_ACK=0:ack_retires_a_flit_the_far_end_has_not_received \
  link_no_ack_in_wait:link_messages:FLITS_0=3,BOUNCE=0,ACK_IN_WAIT=0:liveness_property \
  link_no_duplicate_ack:link_messages:FLITS_0=3,BOUNCE=0,DUPLICATE_ACK=0:liveness_property \
  deliver_receive:deliver_pipeline:CHECK_RETRY=0:- \
  deliver_retry:deliver_pipeline:CHECK_RECEIVE=0:- \
  deliver_stream:deliver_pipeline:CHECK_RETRY=0,STREAM=1:- \
  deliver_stream_no_lookahead:deliver_pipeline:CHECK_RETRY=0,STREAM=1,LOOKAHEAD=0:half_waits_two_cycles \
  deliver_stream_room_before_read:deliver_pipeline:CHECK_RETRY=0,STREAM=1,ROOM_AFTER_READ=0:half_dropped_for_want_of_fifo_room \
  deliver_early_replay:deliver_pipeline:CHECK_RECEIVE=0,REPLAY_AFTER_WRITE=0:replay_reads_a_flit_before

model_field = $(word $(2),$(subst :, ,$(1)))
model_names := $(foreach run,$(MODEL_RUNS),$(firstword $(subst :, ,$(run))))

.PHONY: model rumur-installed

model: $(foreach name,$(model_names),$(MODEL_BUILD)/$(name).verdict)
	@cat $^

rumur-installed:
	@command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)

$(MODEL_BUILD):
	mkdir -p $@

define model_rule
$(MODEL_BUILD)/$(1).verdict: murphi/$(2).m murphi/model.mk | $(MODEL_BUILD) rumur-installed
	cp murphi/$(2).m $(MODEL_BUILD)/$(1).m
	for setting in $(subst $(comma), ,$(3)); do \
	  [ "$$$$setting" = - ] && continue; \
	  name=$$$${setting%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$$$name: $$$$value;" $(MODEL_BUILD)/$(1).m || { echo "$(1): no constant $$$$name"; exit 1; }; \
	done
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	( ulimit -v $(MODEL_MEMORY_KB); start=$$$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	  status=$$$$?; echo "exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" >> $(MODEL_BUILD)/$(1).log )
	@log=$(MODEL_BUILD)/$(1).log; expected="$(subst _, ,$(subst -,,$(4)))"; \
	states=$$$$(grep -o "^[[:space:]]*[0-9]* states" $$$$log | tail -1 | tr -d '\t' | sed 's/^ *//'); \
	took=$$$$(tail -1 $$$$log | sed 's/.* after //'); \
	if [ -z "$$$$expected" ]; then \
	  grep -q "No error found" $$$$log && tail -1 $$$$log | grep -q "^exit 0 " \
	    || { echo "$(1): FAILED, see $$$$log"; exit 1; }; \
	  verdict="no error"; \
	else \
	  ! tail -1 $$$$log | grep -q "^exit 0 " && grep -q "$$$$expected" $$$$log \
	    || { echo "$(1): expected counterexample not found, see $$$$log"; exit 1; }; \
	  verdict="counterexample as expected"; \
	fi; \
	printf '%-34s %16s %8s  %s\n' $(1) "$$$$states" "$$$$took" "$$$$verdict" > $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_rule,$(call model_field,$(run),1),$(call model_field,$(run),2),$(call model_field,$(run),3),$(call model_field,$(run),4))))
