# Replay-age ECO RTL

ECO_RTL_DIR := $(BUILD)/eco/rtl
ECO_RTL_STAMP := $(BUILD)/eco/stamps/rtl

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_DIR)/gxb_bank.v

# Record the frozen RTL and the patch by content
$(ECO_RTL_STAMP): FORCE
	@flow/stamp.sh $@ rtl/*.v eco/age.patch

# Copy the frozen RTL and apply the patch to the copy, exactly or not at all
$(ECO_RTL_DIR)/gxb_bank.v: $(ECO_RTL_STAMP)
	@echo "eco: applying eco/age.patch to a copy of rtl/"
	@rm -rf $(BUILD)/eco/patch_tree
	@mkdir -p $(BUILD)/eco/patch_tree
	@cp -r rtl $(BUILD)/eco/patch_tree/rtl
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(BUILD)/eco/patch_tree < eco/age.patch
	@rm -rf $(ECO_RTL_DIR)
	@mv $(BUILD)/eco/patch_tree/rtl $(ECO_RTL_DIR)
	@rmdir $(BUILD)/eco/patch_tree
	@touch $@
