# synthesis of the trial top, with the copies as black boxes from the 1 GHz
# grade's SS model, read last because the first file sets the units
$(CHIP_NETLIST): $(CHIP_RTL) $(CHIP_SDC) $(CHIP_MACRO_SS) tools/chip.mk
	@mkdir -p $(@D)
	$(GATESYN) --top $(CHIP_TOP) $(addprefix --lib ,$(SS_LIBS) $(CHIP_MACRO_SS)) --threads $(CHIP_THREADS) \
	    --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --dont-use 'SDF*' --dont-use 'ICG*' --dont-use 'DFFHQx4*' \
	    --sdc $(CHIP_SDC) --same-polarity --registers keep -o $@ $(CHIP_RTL) 2>&1 | tee $(@D)/synth.log
