MURPHI_MODELS := return_link write_queue
MURPHI_BUILD := build/murphi
MURPHI_THREADS := 2
MURPHI_TIME_LIMIT := 300

.PHONY: model
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.verifier)
	@for name in $(MURPHI_MODELS); do \
	  log=$(MURPHI_BUILD)/$$name.log; \
	  echo "model $$name"; \
	  timeout $(MURPHI_TIME_LIMIT) $(MURPHI_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    tail -n 60 $$log; \
	    echo "model $$name FAILED (exit $$status, log $$log)"; \
	    exit 1; \
	  fi; \
	  grep 'states, ' $$log; \
	done

$(MURPHI_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(MURPHI_BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --quiet --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
