#
# ECO 1, release 1.2: output saturation flags on release 1.1's routed top
#
# Release 1.1's RTL, constraints and scripts stay as they are, so the levels
# above still rebuild it. The RTL patch (eco/rtl.patch) is applied to a copy
# in build/gubbio_mbf_eco1/rtl, which is synthesized as the top was, and the
# ECO's stages work on a copy of the routed top's database.
#

ECO1 := build/gubbio_mbf_eco1

$(ECO1)/stamps/rtl: $(wildcard rtl/*.sv) eco/rtl.patch FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO1)/rtl/patched: $(ECO1)/stamps/rtl
	rm -rf $(ECO1)/rtl
	mkdir -p $(ECO1)/rtl
	cp rtl/*.sv $(ECO1)/rtl/
	patch -d $(ECO1) -p1 --no-backup-if-mismatch --quiet < eco/rtl.patch
	touch $@

$(ECO1)/rtl/%.sv: $(ECO1)/rtl/patched
	test -f $@

# The top's run-time macro views serve the ECO's stages as they are.
$(ECO1)/macros/%: build/gubbio_mbf/macros/% FORCE
	$(COPY_VIEW)

eco1_macro_views := $(foreach m,$(gubbio_mbf_macros),$(ECO1)/macros/$(m).lef $(ECO1)/macros/$(m).lib) \
  $(foreach v,$(gubbio_mbf_corner_views),$(ECO1)/macros/$(v).lib)

$(ECO1)/stamps/1_synth: $(ECO1)/rtl/patched $(addprefix $(ECO1)/rtl/,$(notdir $(gubbio_mbf_rtl))) \
  eco/config.mk flow/gubbio_mbf/config.mk flow/gubbio_mbf/sources.mk constraints/gubbio_mbf_func.sdc \
  $(eco1_macro_views) FORCE
	@$(STAMP) $@ $(filter-out FORCE $(ECO1)/rtl/patched,$^)

$(ECO1)/1_synth.v: $(ECO1)/stamps/1_synth
	rm -rf $(ECO1)/orfs
	mkdir -p $(ECO1)/logs $(ECO1)/reports
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath eco/config.mk) MACRO_VIEWS=$(abspath $(ECO1)/macros) \
	  WORK_HOME=$(abspath $(ECO1)/orfs) NUM_CORES=$(NUM_CORES) synth \
	  > $(ECO1)/logs/1_synth.log 2>&1
	cp $(ECO1)/orfs/results/sky130hd/gubbio_mbf/base/1_synth.odb $(ECO1)/1_synth.odb
	cp $(ECO1)/orfs/reports/sky130hd/gubbio_mbf/base/synth_stat.txt $(ECO1)/reports/synth_stat.txt
	cp $(ECO1)/orfs/results/sky130hd/gubbio_mbf/base/1_2_yosys.v $@

$(ECO1)/1_synth.odb: $(ECO1)/1_synth.v
	test -f $@

.PHONY: eco1-rtl eco1-synth
eco1-rtl: $(ECO1)/rtl/patched
eco1-synth: $(ECO1)/1_synth.v

# The bench with the new register's tests and the ADC model with a fixed-sample
# pattern for them: eco/tb.patch on copies of both
$(ECO1)/stamps/tb: tb/gubbio_mbf_tb.sv tb/mbf_adc_model.sv eco/tb.patch FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO1)/tb/gubbio_mbf_tb.sv: $(ECO1)/stamps/tb
	rm -rf $(ECO1)/tb
	mkdir -p $(ECO1)/tb
	cp tb/gubbio_mbf_tb.sv tb/mbf_adc_model.sv $(ECO1)/tb/
	patch -d $(ECO1) -p1 --no-backup-if-mismatch --quiet < eco/tb.patch

$(ECO1)/tb/mbf_adc_model.sv: $(ECO1)/tb/gubbio_mbf_tb.sv
	test -f $@

# What the ECO configuration's function checks read
.PHONY: eco1-function
eco1-function: $(ECO1)/rtl/patched $(ECO1)/tb/gubbio_mbf_tb.sv $(ECO1)/tb/mbf_adc_model.sv
