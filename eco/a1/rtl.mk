# ==========================================================================
# rtl.mk  Revision A1 RTL, patched copy and lint
# ==========================================================================

# --------------------------------------------------------------------------
# A1 RTL copy
# --------------------------------------------------------------------------

A1_RTL_DIR   := $(BUILD)/a1/rtl
A1_RTL_PATCH := eco/a1/rtl.patch
A1_RTL_FILES := $(patsubst rtl/%,$(A1_RTL_DIR)/%,$(RTL))

.PHONY: a1-rtl

# The copy is made afresh and the patch must apply without fuzz, so a patch
# that no longer fits the A0 files stops make instead of landing elsewhere.
a1-rtl: $(A1_RTL_PATCH)
	rm -rf $(A1_RTL_DIR) && mkdir -p $(dir $(A1_RTL_DIR))
	cp -r rtl $(A1_RTL_DIR)
	patch -d $(dir $(A1_RTL_DIR)) -p1 --forward --fuzz=0 --no-backup-if-mismatch <$(A1_RTL_PATCH)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -I$(A1_RTL_DIR) --top-module pfu $(A1_RTL_FILES) $(SIM_MODELS)
