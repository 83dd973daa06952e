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

# The patch: changed registers, their cones from the patched netlist, and the
# edits that put them into the routed top (eco/patch.py)
$(ECO1)/stamps/patch: $(ECO1)/1_synth.odb build/gubbio_mbf/1_synth.odb build/gubbio_mbf/final.odb \
  eco/patch.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO1)/patch_edits.tcl: $(ECO1)/stamps/patch
	mkdir -p $(ECO1)/logs
	RELEASED_SYNTH=build/gubbio_mbf/1_synth.odb PATCHED_SYNTH=$(ECO1)/1_synth.odb ROUTED=build/gubbio_mbf/final.odb \
	  LIBERTY=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  EDITS=$@ RECORD=$(ECO1)/patch.json openroad -python -no_splash -exit eco/patch.py \
	  > $(ECO1)/logs/patch.log 2>&1 || { tail -20 $(ECO1)/logs/patch.log; rm -f $@; exit 1; }
	grep '^patch: [0-9]' $(ECO1)/logs/patch.log

# The ECO's stages run as the level gubbio_mbf_eco1 (flow/gubbio_mbf_eco1)
# on its own build folder.
eco1_stage_inputs := flow/common/util.tcl flow/gubbio_mbf_eco1/settings.tcl flow/gubbio_mbf/settings.tcl \
  constraints/gubbio_mbf_func.sdc constraints/gubbio_mbf_flow.sdc constraints/gubbio_mbf_eco1_flow.sdc \
  eco/gubbio_mbf_eco1_func.sdc $(eco1_macro_views)

# placed, spliced into the chains and routed
$(ECO1)/stamps/1_patch: $(ECO1)/patch_edits.tcl build/gubbio_mbf/final.odb eco/route.tcl $(eco1_stage_inputs) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO1)/1_patch.odb: $(ECO1)/stamps/1_patch
	mkdir -p $(ECO1)/reports
	LEVEL=gubbio_mbf_eco1 STAGE=1_patch RELEASED=build/gubbio_mbf/final.odb EDITS=$(ECO1)/patch_edits.tcl \
	  $(OPENROAD) eco/route.tcl > $(ECO1)/logs/1_patch.log 2>&1 || { tail -20 $(ECO1)/logs/1_patch.log; exit 1; }
	grep -E '^(eco|route):' $(ECO1)/logs/1_patch.log

# repaired on its extracted parasitics until nothing misses
$(ECO1)/stamps/2_repair: $(ECO1)/1_patch.odb eco/repair.tcl eco/repair_pass.tcl flow/common/extract.tcl \
  flow/common/rc.tcl flow/common/timing.tcl $(eco1_stage_inputs) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO1)/2_repair.odb: $(ECO1)/stamps/2_repair
	LEVEL=gubbio_mbf_eco1 STAGE=2_repair INPUT=1_patch \
	  $(OPENROAD) eco/repair.tcl > $(ECO1)/logs/2_repair.log 2>&1 || { tail -20 $(ECO1)/logs/2_repair.log; exit 1; }
	grep -E '^(pass|eco1)' $(ECO1)/logs/2_repair.log

# final database, DEF, netlist and SPEF, as for the levels
$(ECO1)/stamps/final: $(ECO1)/2_repair.odb eco/final.tcl eco/spef_names.tcl flow/common/final.tcl \
  flow/common/timing.tcl flow/common/rc.tcl $(eco1_stage_inputs) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO1)/final.odb: $(ECO1)/stamps/final
	LEVEL=gubbio_mbf_eco1 STAGE=final INPUT=2_repair \
	  $(OPENROAD) eco/final.tcl > $(ECO1)/logs/final.log 2>&1 || { tail -20 $(ECO1)/logs/final.log; exit 1; }

$(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final.spef $(ECO1)/final_ss.spef $(ECO1)/final_ff.spef: $(ECO1)/final.odb
	test -f $@

$(ECO1)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(foreach m,$(gubbio_mbf_macros),$(ECO1)/macros/$(m).lef)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(ECO1) --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	  $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$^)

$(ECO1)/final.gds: $(ECO1)/final.odb $(ECO1)/klayout.lyt $(gubbio_mbf_gds)
	GDS_ALLOW_EMPTY="$(gubbio_mbf_black_boxes)" klayout -zz -rd design_name=gubbio_mbf -rd in_def=$(ECO1)/final.def \
	  -rd out_file=$@ -rd in_files="$(CELL_GDS) $(gubbio_mbf_gds)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(ECO1)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO1)/logs/gds.log; rm -f $@; exit 1; }
	! grep -E '^\[ERROR\]|WARNING.*(LEF|via)' $(ECO1)/logs/gds.log | grep -v "LEF Cell '$(gubbio_mbf_black_boxes)' ignored"

$(ECO1)/gubbio_mbf_eco1.png: $(ECO1)/final.gds scripts/layout_picture.py
	klayout -zz -rd gds=$< -rd layers=$(PLATFORM_DIR)/sky130hd.lyp -rd picture=$@ -r scripts/layout_picture.py

.PHONY: eco1-patch eco1-route eco1-final eco1-gds
eco1-patch: $(ECO1)/patch_edits.tcl
eco1-route: $(ECO1)/1_patch.odb
eco1-final: $(ECO1)/final.odb
eco1-gds: $(ECO1)/final.gds $(ECO1)/gubbio_mbf_eco1.png

#
# Own checks on the ECO's database: the same scripts as for release 1.1, on
# the ECO's netlist, parasitics and database, with its SDC addition
#
ECO1_CHECKS := build/eco1_checks
eco1_flat_env := TOP_NETLIST=$(ECO1)/final.v TOP_SPEF_SS=$(ECO1)/final_ss.spef TOP_SPEF_FF=$(ECO1)/final_ff.spef \
  TOP_MACROS=$(ECO1)/macros TOP_EXTRA_SDC="func eco/gubbio_mbf_eco1_func.sdc" OUT_DIR=$(ECO1_CHECKS) THREADS=4
eco1_flat_inputs := $(ECO1)/final.odb build/mbf_slice/final.odb

.PHONY: eco1-reset-sim eco1-scan-sim eco1-flat-timing eco1-clock-tree eco1-ir-split eco1-floorplan
# The reset simulation's bench expects release 1.2's ID (eco/reset_tb.patch,
# on a copy made afresh each time).
eco1-reset-sim: $(ECO1)/rtl/patched
	rm -rf $(ECO1)/scripts
	mkdir -p $(ECO1)/scripts/reset_sim
	cp scripts/reset_sim/reset_tb.sv $(ECO1)/scripts/reset_sim/
	patch -d $(ECO1) -p1 --no-backup-if-mismatch --quiet < eco/reset_tb.patch
	RTL_DIR=$(ECO1)/rtl RESET_TB=$(ECO1)/scripts/reset_sim/reset_tb.sv BUILD_DIR=$(ECO1_CHECKS)/reset_sim \
	  scripts/reset_sim/run.sh

eco1-scan-sim: $(eco1_flat_inputs)
	BUILD_DIR=$(ECO1_CHECKS)/scan_sim scripts/scan_sim/run.sh $(ECO1)/final.odb build/mbf_slice/final.odb

eco1-flat-timing: $(eco1_flat_inputs)
	mkdir -p $(ECO1_CHECKS)
	$(eco1_flat_env) $(OPENROAD) scripts/flat_timing.tcl | tee $(ECO1_CHECKS)/flat_timing.log
	grep -q '^flat timing: all passed' $(ECO1_CHECKS)/flat_timing.log

eco1-clock-tree: $(eco1_flat_inputs)
	mkdir -p $(ECO1_CHECKS)
	$(eco1_flat_env) $(OPENROAD) scripts/clock_tree_report.tcl | tee $(ECO1_CHECKS)/clock_tree.log
	grep -q '^clock tree report: all passed' $(ECO1_CHECKS)/clock_tree.log

eco1-ir-split: $(eco1_flat_inputs)
	mkdir -p $(ECO1_CHECKS)
	TOP_DATABASE=$(ECO1)/final.odb TOP_SPEF=$(ECO1)/final.spef TOP_MACROS=$(ECO1)/macros OUT_DIR=$(ECO1_CHECKS) \
	  IR_PRELUDE=eco/spef_names.tcl THREADS=4 $(OPENROAD) scripts/ir_split.tcl | tee $(ECO1_CHECKS)/ir_split.log
	grep -q '^ir split: all passed' $(ECO1_CHECKS)/ir_split.log

# floorplan and chain checks of the ECO's routed database
eco1-floorplan: $(ECO1)/final.odb
	mkdir -p $(ECO1_CHECKS)
	DATABASE=$< SETTINGS=flow/gubbio_mbf_eco1/settings.tcl \
	  $(OPENROAD) scripts/check_top_floorplan.tcl 2>&1 | tee $(ECO1_CHECKS)/check_floorplan.log
	grep -q 'top floorplan check: all passed' $(ECO1_CHECKS)/check_floorplan.log

# The [frozen] exceptions committed in signoff/gubbio_mbf_eco1_frozen.toml
# must be those of this build's patch.
.PHONY: eco1-frozen eco1-frozen-check
eco1-frozen: $(ECO1)/1_patch.odb
	python3 eco/frozen.py $(ECO1) signoff/gubbio_mbf_eco1_frozen.toml

eco1-frozen-check: $(ECO1)/1_patch.odb
	python3 eco/frozen.py $(ECO1) signoff/gubbio_mbf_eco1_frozen.toml --check

#
# Hand-off from the ECO's database: make eco1-handoff writes build/handoff as
# make handoff does, with the top's views from build/gubbio_mbf_eco1
#
eco1_abstract_final := $(foreach view,gubbio_mbf.lef gubbio_mbf_ss.lib gubbio_mbf_tt.lib gubbio_mbf_ff.lib,$(ECO1)/abstract_final/$(view))
$(eco1_abstract_final) &: $(ECO1)/final.odb $(ECO1)/final.spef $(ECO1)/final_ss.spef $(ECO1)/final_ff.spef \
  eco/abstract.tcl eco/spef_names.tcl flow/common/abstract.tcl flow/common/util.tcl flow/gubbio_mbf/settings.tcl \
  constraints/gubbio_mbf_func.sdc
	for corner in ss tt ff; do \
	  LEVEL=gubbio_mbf BUILD=$(ECO1) STAGE=final CORNER=$$corner $(OPENROAD) eco/abstract.tcl \
	    > $(ECO1)/logs/abstract_final_$$corner.log 2>&1 || { tail -20 $(ECO1)/logs/abstract_final_$$corner.log; exit 1; }; \
	done

$(ECO1)/black_boxes.txt: $(ECO1)/final.odb scripts/handoff/black_boxes.tcl
	DATABASE=$< MASTERS="$(gubbio_mbf_black_boxes)" OUT=$@ $(OPENROAD) scripts/handoff/black_boxes.tcl \
	  > $(ECO1)/logs/black_boxes.log 2>&1 || { tail -20 $(ECO1)/logs/black_boxes.log; exit 1; }

$(ECO1)/handoff.gds: $(ECO1)/final.gds $(ECO1)/black_boxes.txt $(ECO1)/klayout.lyt \
  scripts/handoff/black_box.py scripts/handoff/placement.py
	klayout -zz -rd gds=$< -rd out=$@ -rd placement=$(ECO1)/black_boxes.txt \
	  -rd tech=$(ECO1)/klayout.lyt -r scripts/handoff/black_box.py

.PHONY: eco1-handoff
eco1-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_TOP=$(ECO1) HANDOFF_TOP_SDC=eco/gubbio_mbf_eco1_func.sdc \
	  HANDOFF_LIB_SCRIPT=eco/forwarded_liberty.tcl
