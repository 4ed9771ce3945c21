ECO_SRC := $(BUILD)/eco/src
ECO_SOURCE_WORK := $(BUILD)/eco/work
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

# the frozen RTL and testbench with every ECO patch applied. The patches are applied to a scratch copy,
# and only files whose content differs are written to the copy that the ECO revision reads, so its
# timestamps move only when its content does.
eco-source:
	rm -rf $(ECO_SOURCE_WORK)
	mkdir -p $(ECO_SOURCE_WORK) $(ECO_SRC)
	cp -r rtl tb $(ECO_SOURCE_WORK)/
	for patch in $(abspath $(ECO_PATCHES)); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE_WORK) -i $$patch \
	    || { echo "FAIL $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	rsync -rc --delete $(ECO_SOURCE_WORK)/ $(ECO_SRC)/
