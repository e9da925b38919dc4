# function checks of ECO 2 in continuous integration
ECO2_CI_TARGETS := eco2-patches-case eco2-bench-case

# sources with the ECO 1 patch alone, on which the ECO 2 patches apply
ECO1_COPY := $(BUILD)/cases/eco1
ECO1_RTL := $(addprefix $(ECO1_COPY)/,$(RELEASED_RTL))

.PHONY: eco1-copy eco2-patches-case eco2-bench-case
eco1-copy:
	rm -rf $(ECO1_COPY) && mkdir -p $(ECO1_COPY)
	cp -r rtl $(ECO1_COPY)/
	patch -d $(ECO1_COPY) -p1 --fuzz=0 --batch --no-backup-if-mismatch < eco/rtl.patch > $(ECO1_COPY)/patch.log

# The RTL patch of ECO 2 must apply to the ECO 1 copy and must not apply once
# a line of its context in the register port differs.
eco2-patches-case: eco1-copy
	patch -d $(ECO1_COPY) -p1 --fuzz=0 --batch --dry-run < eco/rtl2.patch > $(ECO1_COPY)/clean.log
	rm -rf $(BUILD)/cases/patch2 && mkdir -p $(BUILD)/cases/patch2
	cp -r $(ECO1_COPY)/rtl $(BUILD)/cases/patch2/
	sed -i 's/^  input  logic \[7:0\]  qnt_rdata$$/  input  logic [7:0]  qnt_rdata_q/' \
	  $(BUILD)/cases/patch2/rtl/cqs_ahb_regs.sv
	! cmp -s $(ECO1_COPY)/rtl/cqs_ahb_regs.sv $(BUILD)/cases/patch2/rtl/cqs_ahb_regs.sv
	! patch -d $(BUILD)/cases/patch2 -p1 --fuzz=0 --batch --dry-run < eco/rtl2.patch > $(BUILD)/cases/patch2/patch.log 2>&1
	grep -q 'FAILED' $(BUILD)/cases/patch2/patch.log

# the ECO 2 testbench must fail on the ECO 1 RTL, which drops and counts a
# completion whose dword 2 is not zero
eco2-bench-case: $(ECO_SRC)/patched eco1-copy
	-$(call bench_run,$(MACRO_MODELS) $(ECO1_RTL) $(BENCH_FILES),+test=dword2) > $(BUILD)/cases/dword2.log 2>&1
	grep -qx 'BENCH FAIL' $(BUILD)/cases/dword2.log
	! grep -q 'BENCH PASS' $(BUILD)/cases/dword2.log
	grep -q '^CASE dword2_all_ones FAIL' $(BUILD)/cases/dword2.log
	@grep -m1 '^ERROR' $(BUILD)/cases/dword2.log
	@grep '^CASE .* FAIL' $(BUILD)/cases/dword2.log
