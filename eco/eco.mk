# LATE CHANGE
# The frozen RTL stays as it is. The ECO variant is a patched copy under ECO_DIR, and
# eco/design.json names the copies at the default ECO_DIR, so that DESIGN=eco/design.json
# builds it after make eco-rtl.
ECO_DIR ?= build/eco
ECO_PATCH = eco/late_change.patch

.PHONY: eco-rtl

# A hunk that needs fuzz or an offset means the RTL moved under the patch, so the copy is
# removed and the target fails.
eco-rtl:
	@rm -rf $(ECO_DIR)/rtl
	@mkdir -p $(ECO_DIR)
	@cp -r rtl $(ECO_DIR)/rtl
	@out=$$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO_DIR) < $(ECO_PATCH) 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -ne 0 ] || echo "$$out" | grep -q "^Hunk"; then \
	    rm -rf $(ECO_DIR)/rtl; echo "$(ECO_PATCH) does not apply cleanly to rtl/"; exit 1; \
	fi
