# MURPHI MODELS
# make model runs every check below. MODEL_ONLY picks some of them by name,
# for example make model MODEL_ONLY=pipeline_mutant2.

MODEL_OUT ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc

# name, model, constant overrides, message the run must end with (none: pass)
define model_checks
protocol                   rsm_protocol  -                                                 -
protocol_init              rsm_protocol  PEER_INIT=true,NET=1                              -
protocol_init_as_written   rsm_protocol  PEER_INIT=true,NET=1,INIT_MARK=false              more message credits than slots
protocol_expire_over_init  rsm_protocol  PEER_INIT=true,NET=1,INIT_FENCES_EXPIRE=false,EXP_RACE=2  message expired without an expire for its MSN
protocol_nack_as_written   rsm_protocol  NACK_ENDS_ON_DUP=false                            outstanding NACK_SEQ has an open hole
protocol_tag_wrap          rsm_protocol  TAG_EXACT=false                                   -
protocol_init_tag_wrap     rsm_protocol  PEER_INIT=true,NET=1,TAG_EXACT=false,CHECK_LIVENESS=false  -
protocol_no_tag_clear      rsm_protocol  TAG_EXACT=false,TAG_CLEAR=false                   message complete with a packet missing
protocol_mutant1           rsm_protocol  MUTANT=1,EXP_RACE=3                               message expired without an expire for its MSN
protocol_mutant2           rsm_protocol  MUTANT=2                                          message complete with a packet missing
pipeline                   rsm_pipeline  -                                                 -
pipeline_tag_wrap          rsm_pipeline  TAG_WRAP=true                                     -
pipeline_no_tag_clear      rsm_pipeline  TAG_WRAP=true,TAG_CLEAR=false                     message complete with a packet missing
pipeline_issue_on_commit   rsm_pipeline  TAG_WRAP=true,ISSUE_ON_COMMIT=true                 tag clear wipes the coverage of another message
pipeline_mutant1           rsm_pipeline  MUTANT=1                                          classification differs from the window rules
pipeline_mutant2           rsm_pipeline  MUTANT=2                                          retirement re-read waits too long for its bank
pipeline_mutant3           rsm_pipeline  MUTANT=3                                          base is the lowest PSN not received
endef
export model_checks

MODEL_ONLY ?= $(shell printf '%s\n' "$$model_checks" | awk '{print $$1}')

.PHONY: model
model: $(addprefix $(MODEL_OUT)/,$(addsuffix .result,$(MODEL_ONLY)))

# Every run is repeated, because a verifier run is the check itself.
.PHONY: model-always
$(MODEL_OUT)/%.result: model-always
	@mkdir -p $(MODEL_OUT)
	@set -e; \
	line=$$(printf '%s\n' "$$model_checks" | awk -v n='$*' '$$1 == n'); \
	test -n "$$line" || { echo "model: no check named $*"; exit 1; }; \
	source=$$(echo "$$line" | awk '{print $$2}'); \
	overrides=$$(echo "$$line" | awk '{print $$3}'); \
	expect=$$(echo "$$line" | awk '{$$1 = $$2 = $$3 = ""; sub(/^ +/, ""); print}'); \
	cp formal/murphi/$$source.m $(MODEL_OUT)/$*.m; \
	if [ "$$overrides" != "-" ]; then \
	  for pair in $$(echo "$$overrides" | tr ',' ' '); do \
	    name=$${pair%%=*}; value=$${pair#*=}; \
	    grep -q "^  $$name: " $(MODEL_OUT)/$*.m || { echo "model: $* has no constant $$name"; exit 1; }; \
	    sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $(MODEL_OUT)/$*.m; \
	  done; \
	fi; \
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --value-type int32_t \
	  --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m; \
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread; \
	start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $(MODEL_OUT)/$*.log | tail -1 | awk '{print $$1}'); \
	if [ $$status -eq 124 ]; then \
	  echo "$* FAIL time-out after $(MODEL_TIMEOUT) s" > $@; \
	elif [ "$$expect" = "-" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	    echo "$* PASS $$states states $$seconds s" > $@; \
	  else \
	    echo "$* FAIL $$(grep -A2 'error trace for' $(MODEL_OUT)/$*.log | tail -1 | sed 's/^[[:space:]]*//')" > $@; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q 'error(s) found' $(MODEL_OUT)/$*.log \
	     && grep -A2 'error trace for' $(MODEL_OUT)/$*.log | grep -qF "$$expect"; then \
	    echo "$* PASS fails as expected ($$expect) after $$states states $$seconds s" > $@; \
	  else \
	    echo "$* FAIL expected '$$expect', got: $$(grep -A2 'error trace for' $(MODEL_OUT)/$*.log | tail -1 | sed 's/^[[:space:]]*//')" > $@; \
	  fi; \
	fi; \
	cat $@; \
	grep -q "^$* PASS" $@
