# the derivative's configurations and design files, read without layouts
DERIVATIVE_LEVELS = atsss_bank atsss_8_banks
DERIVATIVE_FILES_OUT ?= build/signoff/files

.PHONY: derivative_files

derivative_files:
	@for level in $(DERIVATIVE_LEVELS); do \
	  signoff validate signoff/$$level.limits.toml && signoff validate signoff/$$level.toml || exit 1; \
	done
	@for level in $(DERIVATIVE_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design -j $(THREADS) --out $(DERIVATIVE_FILES_OUT)_$$level || exit 1; \
	done

# Each level's constraints held to its limits on its synthesized netlist, since
# CI does not place the derivative. The top is synthesized without the bank's
# views there, so its banks are black boxes.
.PHONY: derivative_early

derivative_early: $(BANK_DIR)/1_synth.v $(TOP_DIR)/1_synth.v
	signoff run signoff/atsss_bank.toml --early $(BANK_DIR)/1_synth.v
	signoff run signoff/atsss_8_banks.toml --early $(TOP_DIR)/1_synth.v
