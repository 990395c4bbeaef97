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
