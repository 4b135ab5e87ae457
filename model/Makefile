# Murphi models of the tile-load protocol and the cache pipeline

BUILD := ../build/model
MODELS := pcf_messages pcf_cache_cycles
THREADS := 2
LIMIT := 300

RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16

.PHONY: all check faults clean
.SECONDARY:

all: check

check: $(MODELS:%=run-%)

# Each fault of faults.txt must be caught by the property named for it.
faults: $(BUILD)/rumur.ok
	@mkdir -p $(BUILD)/fault
	@failed=0; \
	while read -r model fault expect; do \
	  case "$$model" in ''|'#'*) continue ;; esac; \
	  name=$(BUILD)/fault/$$model-$$fault; \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" $$model.m > $$name.m; \
	  $(RUMUR) --quiet --threads $(THREADS) --output $$name.c $$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$name.bin $$name.c -lpthread || exit 1; \
	  timeout $(LIMIT) $$name.bin > $$name.log 2>&1 < /dev/null; \
	  if grep -A2 "error trace for the error" $$name.log | grep -qF "$$expect"; then \
	    echo "fault $$model $$fault: caught ($$expect)"; \
	  else \
	    echo "fault $$model $$fault: NOT caught, expected $$expect (log $$name.log)"; failed=1; \
	  fi; \
	done < faults.txt; \
	exit $$failed

$(BUILD)/rumur.ok:
	@mkdir -p $(BUILD)
	@command -v $(RUMUR) >/dev/null || apt-get install -y rumur >/dev/null || \
	  { apt-get update >/dev/null && apt-get install -y rumur >/dev/null; }
	@$(RUMUR) --version > $@

$(BUILD)/%.c: %.m $(BUILD)/rumur.ok
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run fails on any error, failed cover, deadlock or liveness, and on the time limit.
run-%: $(BUILD)/%.bin
	@echo "model $*: running"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 < /dev/null; status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired" $(BUILD)/$*.log | tail -n 1; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A3 "error trace for the error" $(BUILD)/$*.log | head -n 4; \
	  echo "model $*: FAIL (exit $$status, $$((end - start)) s, log $(BUILD)/$*.log)"; \
	  exit 1; \
	fi; \
	echo "model $*: PASS in $$((end - start)) s"

clean:
	rm -rf $(BUILD)
