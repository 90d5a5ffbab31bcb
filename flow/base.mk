# Release 1.0 is the base of every metal-only change. The RTL and the layout
# scripts stay as they were released, so the flow rebuilds its layout from
# this checkout, and the final DEF must equal the released one byte for byte.
# A change asked for later is a patch in eco/, applied to a copy.

BASE_DEF_SHA256 := 8dbc5a893898ae940d734683df13057b599d2c4300b36370d9f20e1a12f1b2e7
BASE_DEF ?= $(DEF_DIR)/6_final.def

.PHONY: base release-1.0 check-base check-base-def check-base-def-bad

base: finish
	@$(MAKE) --no-print-directory check-base-def
release-1.0: base

# the routed layout alone, without its GDS
check-base: $(DEF_DIR)/6_final.def
	@$(MAKE) --no-print-directory check-base-def

check-base-def:
	@test -f $(BASE_DEF) || { echo "base: no $(BASE_DEF): FAIL"; exit 1; }
	@sum=$$(sha256sum < $(BASE_DEF) | cut -d' ' -f1); \
	if [ "$$sum" = "$(BASE_DEF_SHA256)" ]; then echo "base: final DEF sha256 $$sum is release 1.0's: pass"; \
	else echo "base: final DEF sha256 $$sum differs from release 1.0's $(BASE_DEF_SHA256): FAIL"; exit 1; fi

check-base-def-bad:
	$(MAKE) --no-print-directory check-base-def BASE_DEF=tests/cases/base_changed.def
