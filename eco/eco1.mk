# ECO 1: vertical vector threshold of the boundary strength. The frozen
# sources stay as they are; the ECO's sources are a copy with the patches of
# eco/eco1 applied, RTL first, then the model and the testbench.
ECO1_DIR = $(VDEC_ROOT)/build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(wildcard $(VDEC_ROOT)/eco/eco1/rtl.patch $(VDEC_ROOT)/eco/eco1/model.patch $(VDEC_ROOT)/eco/eco1/bench.patch)

# the patched copy is laid anew whenever a patch or a frozen source changes
$(ECO1_SRC)/.applied: $(ECO1_PATCHES) $(wildcard $(VDEC_ROOT)/rtl/*.sv) $(VDEC_ROOT)/model/vdec_model_pkg.sv $(wildcard $(VDEC_ROOT)/tb/*)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(VDEC_ROOT)/rtl $(VDEC_ROOT)/model $(VDEC_ROOT)/tb $(ECO1_SRC)/
	for p in $(ECO1_PATCHES); do \
		patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$p || { echo "eco1-src: $$p did not apply"; exit 1; }; \
	done
	touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/.applied

include $(wildcard $(VDEC_ROOT)/eco/eco1_bench.mk $(VDEC_ROOT)/eco/eco1_flow.mk)
