# ============================================================================
# Makefile
# Builds and runs the copy-window Murphi models
# ============================================================================

BUILD   := ../build/model
RUMUR   ?= rumur
CC      ?= gcc
CFLAGS  := -std=c11 -O2 -mcx16
THREADS := 2
LIMIT   := 300

MODELS  := copy_window_msgs copy_window_pipe

copy_window_msgs_DEADLOCK := stuck
copy_window_pipe_DEADLOCK := stuttering

# Variants that must fail, each with the message its trace ends on
VARIANTS := h2_only_rule_msgs h2_only_rule_pipe h1_read_blocks_copy \
            spare_write_skips_landing no_scrub_cancel

h2_only_rule_msgs_BASE        := copy_window_msgs
h2_only_rule_msgs_EDIT        := s/COPY_READ_WAITS_FOR_H1_WRITE : true;/COPY_READ_WAITS_FOR_H1_WRITE : false;/
h2_only_rule_msgs_EXPECT      := host write to the old rank after its copy read

h2_only_rule_pipe_BASE        := copy_window_pipe
h2_only_rule_pipe_EDIT        := s/COPY_READ_WAITS_FOR_H1_WRITE : true;/COPY_READ_WAITS_FOR_H1_WRITE : false;/
h2_only_rule_pipe_EXPECT      := host write to the old rank after its copy read

h1_read_blocks_copy_BASE       := copy_window_pipe
h1_read_blocks_copy_EDIT       := s/if COPY_READ_WAITS_FOR_H1_WRITE & host_write_in_h1(l) then/if h1.valid \& h1.line = l then/
h1_read_blocks_copy_EXPECT     := deadlock

spare_write_skips_landing_BASE   := copy_window_pipe
spare_write_skips_landing_EDIT   := s/return entries\[e\].granted & entries\[e\].landed &/return entries[e].granted \&/
spare_write_skips_landing_EXPECT := copy data lands with no window entry

no_scrub_cancel_BASE           := copy_window_pipe
no_scrub_cancel_EDIT           := s/      scrub.cancel := true;/      scrub.cancel := false;/
no_scrub_cancel_EXPECT         := host read returned stale data

.PHONY: all counterexamples check-rumur

all: check-rumur $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

counterexamples: check-rumur $(addprefix $(BUILD)/,$(addsuffix .fail,$(VARIANTS)))

check-rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "error: rumur not found; install the Debian package rumur" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that times out, crashes or reports an error leaves no .pass file.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@echo "checking $*"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  tail -n 4 $(BUILD)/$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	    echo "error: $* failed (exit $$status), see $(BUILD)/$*.log" >&2; exit 1; fi
	@touch $@

# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------

$(BUILD)/%.fail: check-rumur | $(BUILD)
	@echo "checking variant $* fails"
	@sed '$($*_EDIT)' $($*_BASE).m > $(BUILD)/$*.m
	@if cmp -s $($*_BASE).m $(BUILD)/$*.m; then \
	  echo "error: variant $* changed nothing" >&2; exit 1; fi
	@$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $($($*_BASE)_DEADLOCK) \
	  --output $(BUILD)/$*.c $(BUILD)/$*.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$*.verifier $(BUILD)/$*.c -lpthread
	@timeout $(LIMIT) $(BUILD)/$*.verifier > $(BUILD)/$*.log 2>&1; \
	  if grep -q "$($*_EXPECT)" $(BUILD)/$*.log; then echo "  fails as expected: $($*_EXPECT)"; \
	  else echo "error: variant $* did not fail with '$($*_EXPECT)'" >&2; exit 1; fi
	@touch $@

$(BUILD):
	mkdir -p $@
