# ECO 1: DOSE CEILING
# The frozen RTL and testbench stay as they are. The ECO's sources are a
# patched copy under the build folder, and its layout is a stage on the
# released routed top.
ECO1_DIR := $(BUILD)/dpc_top_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/dose_ceiling.patch $(wildcard eco/dose_ceiling_tb.patch)
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))

$(eval $(call content_stamp,eco1_src,$(TOP_RTL) $(wildcard tb/*.sv tb/cells/*.sv) $(ECO1_PATCHES),patch -p1))

$(ECO1_SRC)/patched.done: $(STAMPS)/eco1_src.md5
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; done
	touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/patched.done
