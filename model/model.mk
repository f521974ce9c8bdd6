MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT_S := 300
MODEL_NAMES := count_messages count_pipeline

# deadlock: the message model stops when no rule fires; the pipeline model
# clocks every cycle and checks progress itself once ingress has stopped
MODEL_DEADLOCK_count_messages := stuck
MODEL_DEADLOCK_count_pipeline := off

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD)/%: model/%.m
	mkdir -p $(MODEL_BUILD)
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_TIME_LIMIT_S) $< > $<.log 2>&1; status=$$?; \
	  grep -v 'states explored' $<.log | tail -25; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $<.log; then \
	    echo "MODEL FAIL $* (exit $$status, log $<.log)"; exit 1; \
	  fi; \
	  echo "MODEL PASS $*"
