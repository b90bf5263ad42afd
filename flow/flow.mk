FLOW_HOME ?= /opt/orfs/flow
# Threads of each level's steps. The results repeat at a fixed count, so each level keeps its own. The top
# takes more, since its detailed routing is the longest step (1 h 39 min at 8 threads, route-top-j).
FLOW_THREADS := 8
FLOW_THREADS_dpm_part := 8
FLOW_THREADS_dpm_top := 12
FLOW_PLATFORM := build/platform/asap7
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Clock gates stay out of synthesis and placement, and the stock steps may size them.
FLOW_BACKEND_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DPM_ROOT=$(CURDIR) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
BACKEND_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DPM_ROOT=$(CURDIR) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_BACKEND_DONT_USE)"
OPENROAD_RUN = openroad -no_init -exit -threads $(FLOW_THREADS)

# run one of the own stages: level, script, stage name
flow_stage = mkdir -p build/$(1)/logs && \
  DPM_SETTINGS=flow/$(1).tcl DPM_BUILD=build/$(1) PLATFORM_DIR=$(CURDIR)/$(FLOW_PLATFORM) \
  openroad -no_init -exit -threads $(FLOW_THREADS_$(1)) $(2) > build/$(1)/logs/$(3).log 2>&1 || { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }

.PHONY: platform synth-part floorplan-part place-part abstract-part synth-top floorplan-top place-top
.PHONY: early-part early-top early check-floorplan check-floorplan-top pictures pictures-routed FORCE
.PHONY: stitch-part cts-part route-part eco-part final-part stitch-top cts-top route-top eco-top swap-top final-top

# content stamps
# A stage depends on a stamp of its inputs, which is rewritten only when their sha256 changes, so a touch or
# a fresh checkout of unchanged files leaves a finished stage alone.
FORCE:

inputs_stamp = @mkdir -p $(@D) && sha256sum $(filter-out FORCE,$^) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run-time platform without the withdrawn macro
platform: $(FLOW_PLATFORM)/config.mk

$(FLOW_PLATFORM)/config.mk:
	rm -rf $(FLOW_PLATFORM)
	mkdir -p $(dir $(FLOW_PLATFORM))
	rsync -a --exclude '*fakeram7_64x256*' $(FLOW_HOME)/platforms/asap7/ $(FLOW_PLATFORM)/
	sed -i -e '/"fakeram7_64x256"/,/}/d' -e '/"fakeram7_64x25"/s/},$$/}/' $(FLOW_PLATFORM)/ram/cva6.cfg

# synthesis
PART_SOURCES := rtl/common/dpm_clock_gate.sv rtl/common/dpm_sram_128x64.sv $(wildcard rtl/part/*.sv)
TOP_SOURCES := $(wildcard rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv)
SYNTH_SCRIPTS := flow/synth.tcl flow/dpm_clock_gate_icg.v

build/%/1_synth.inputs.sha: FORCE $(FLOW_PLATFORM)/config.mk flow/%.mk constraints/%_func.sdc $(SYNTH_SCRIPTS)
	$(inputs_stamp)

build/dpm_part/1_synth.inputs.sha: $(PART_SOURCES)
build/dpm_top/1_synth.inputs.sha: $(TOP_SOURCES)

# The netlist leaves out source locations, so that an edit that changes no logic, or another checkout,
# leaves the later stages alone.
build/%/1_synth.v: build/%/1_synth.inputs.sha
	mkdir -p build/$*/logs
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$*.mk WORK_HOME=$(CURDIR)/build/$*/orfs clean_synth
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$*.mk WORK_HOME=$(CURDIR)/build/$*/orfs do-yosys-canonicalize \
	  > build/$*/logs/1_1_canonicalize.log 2>&1 || { tail -n 30 build/$*/logs/1_1_canonicalize.log; exit 1; }
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$*.mk WORK_HOME=$(CURDIR)/build/$*/orfs do-yosys \
	  > build/$*/logs/1_2_synth.log 2>&1 || { tail -n 30 build/$*/logs/1_2_synth.log; exit 1; }
	sed '/^ *(\* src = "[^"]*" \*)$$/d' build/$*/orfs/results/asap7/$*/base/1_2_yosys.v > $@
	cp build/$*/orfs/reports/asap7/$*/base/synth_stat.txt build/$*/synth_stat.txt

# own stages
build/%/2_1_floorplan.inputs.sha: FORCE build/%/1_synth.v flow/%.tcl flow/floorplan.tcl flow/lef.tcl
	$(inputs_stamp)

build/%/2_1_floorplan.odb: build/%/2_1_floorplan.inputs.sha
	$(call flow_stage,$*,flow/floorplan.tcl,2_1_floorplan)

build/%/2_2_pins.inputs.sha: FORCE build/%/2_1_floorplan.odb flow/pins.tcl flow/%.tcl
	$(inputs_stamp)

build/%/2_2_pins.odb: build/%/2_2_pins.inputs.sha
	$(call flow_stage,$*,flow/pins.tcl,2_2_pins)

build/%/2_3_macros.inputs.sha: FORCE build/%/2_2_pins.odb flow/%_macros.tcl flow/%.tcl
	$(inputs_stamp)

build/%/2_3_macros.odb: build/%/2_3_macros.inputs.sha
	$(call flow_stage,$*,flow/$*_macros.tcl,2_3_macros)

build/%/2_4_pdn.inputs.sha: FORCE build/%/2_3_macros.odb flow/%_pdn.tcl flow/%.tcl
	$(inputs_stamp)

build/%/2_4_pdn.odb: build/%/2_4_pdn.inputs.sha
	$(call flow_stage,$*,flow/$*_pdn.tcl,2_4_pdn)

build/%/2_5_scan.inputs.sha: FORCE build/%/2_4_pdn.odb flow/scan.tcl flow/%.tcl
	$(inputs_stamp)

build/%/2_5_scan.odb: build/%/2_5_scan.inputs.sha
	$(call flow_stage,$*,flow/scan.tcl,2_5_scan)

# The flow leaves scan_en and scan_mode free, so both get buffer trees and shift paths get hold repair.
# The top's flow also times the resets' hold, which shift mode times through the reset bypass
# (flow/dpm_top_flow.sdc).
FLOW_SDC_SED_dpm_top := -e '/^set_false_path -hold -from \$$reset_inputs$$/d'
build/%/flow.sdc: FORCE constraints/%_func.sdc flow/flow_scan_en.sdc
	mkdir -p build/$*
	sed -e '/set_case_analysis.*scan_en/d' -e '/set_case_analysis.*scan_mode/d' $(FLOW_SDC_SED_$*) constraints/$*_func.sdc \
	  | cat - flow/flow_scan_en.sdc $(wildcard flow/$*_flow.sdc) > $@.new
	@if [ -n "$(FLOW_SDC_SED_$*)" ] && { ! grep -q '^set_false_path -hold -from \$$reset_inputs$$' constraints/$*_func.sdc \
	  || grep -q '^set_false_path -hold -from \$$reset_inputs$$' $@.new; }; then \
	  echo "flow.sdc: the reset hold exception of constraints/$*_func.sdc was not found and dropped"; rm $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/3_place.inputs.sha: FORCE build/%/2_5_scan.odb build/%/flow.sdc flow/place.tcl flow/liberty.tcl flow/%.tcl
	$(inputs_stamp)

build/%/3_place.odb: build/%/3_place.inputs.sha
	$(call flow_stage,$*,flow/place.tcl,3_place)

# scan chains stitched by location
build/%/3_stitch.inputs.sha: FORCE build/%/3_place.odb flow/stitch.tcl flow/%.tcl
	$(inputs_stamp)

build/%/3_stitch.odb: build/%/3_stitch.inputs.sha
	$(call flow_stage,$*,flow/stitch.tcl,3_stitch)

# stock flow from the clock tree to GDS
# Each step starts from the database of the step before it, copied into the stock flow's results.
BACKEND_CONFIG := flow/backend.mk flow/pre_cts.tcl flow/post_cts.tcl flow/final_rc.tcl flow/restitch.tcl flow/clock_balance.tcl
backend_results = build/$(1)/orfs/results/asap7/$(1)/base
backend_stage = mkdir -p build/$(1)/logs $(call backend_results,$(1)) && \
  $(BACKEND_ENV_$(1)) $(BACKEND_MAKE) NUM_CORES=$(FLOW_THREADS_$(1)) DESIGN_CONFIG=$(CURDIR)/flow/backend.mk DPM_LEVEL=$(1) \
  WORK_HOME=$(CURDIR)/build/$(1)/orfs $(BACKEND_VARS_$(1)) $(2) \
  > build/$(1)/logs/$(3).log 2>&1 || { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }

build/%/4_cts.inputs.sha: FORCE build/%/3_stitch.odb build/%/flow.sdc flow/%.mk $(BACKEND_CONFIG)
	$(inputs_stamp)

build/%/4_cts.odb: build/%/4_cts.inputs.sha
	mkdir -p $(call backend_results,$*)
	cp build/$*/3_stitch.odb $(call backend_results,$*)/3_place.odb
	cp build/$*/flow.sdc $(call backend_results,$*)/3_place.sdc
	$(call backend_stage,$*,do-4_1_cts do-4_cts,4_cts)
	cp $(call backend_results,$*)/4_cts.odb $@
	cp $(call backend_results,$*)/4_cts.sdc build/$*/4_cts.sdc

build/%/5_1_grt.inputs.sha: FORCE build/%/4_cts.odb
	$(inputs_stamp)

build/%/5_1_grt.odb: build/%/5_1_grt.inputs.sha
	cp build/$*/4_cts.odb build/$*/4_cts.sdc $(call backend_results,$*)/
	$(call backend_stage,$*,do-5_1_grt,5_1_grt)
	cp $(call backend_results,$*)/5_1_grt.odb $@
	cp $(call backend_results,$*)/5_1_grt.sdc build/$*/5_1_grt.sdc

build/%/5_route.inputs.sha: FORCE build/%/5_1_grt.odb
	$(inputs_stamp)

build/%/5_route.odb: build/%/5_route.inputs.sha
	cp build/$*/5_1_grt.odb build/$*/5_1_grt.sdc $(call backend_results,$*)/
	$(call backend_stage,$*,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route)
	cp $(call backend_results,$*)/5_route.odb $@
	cp $(call backend_results,$*)/5_route.sdc build/$*/5_route.sdc

# ECO on the routed database
# The final step takes the ECO's database as the stock flow's 5_route, so that its own steps stay unchanged.
build/%/5_eco.inputs.sha: FORCE build/%/5_route.odb build/%/flow.sdc flow/eco.tcl flow/liberty.tcl flow/%.tcl
	$(inputs_stamp)

build/%/5_eco.odb: build/%/5_eco.inputs.sha
	$(call flow_stage,$*,flow/eco.tcl,5_eco)

# The top has an ECO stage of its own, which balances the clock on extracted parasitics and routes again
# only the nets that it changed.
build/dpm_top/5_eco.inputs.sha: FORCE build/dpm_top/5_route.odb build/dpm_top/flow.sdc flow/dpm_top_eco.tcl flow/dpm_top_pre_grt.tcl \
  flow/dpm_top_clock_tree.tcl flow/liberty.tcl flow/dpm_top.tcl flow/dpm_top.mk
	$(inputs_stamp)

build/dpm_top/5_eco.odb: build/dpm_top/5_eco.inputs.sha
	$(call flow_stage,dpm_top,flow/dpm_top_eco.tcl,5_eco)

# threshold-voltage swaps on the top's routed database
# The top's ECO stage routes every net again, which moved hold and slew past its repair (route-top-k). The
# swap stage repairs what is left with swaps between the cells' threshold-voltage flavours, which share a
# footprint, so that nothing is placed or routed again (flow/swap.tcl).
build/dpm_top/5_eco.spef: build/dpm_top/5_eco.odb

build/dpm_top/5_swap.inputs.sha: FORCE build/dpm_top/5_eco.odb build/dpm_top/5_eco.spef build/dpm_top/flow.sdc \
  flow/swap.tcl flow/liberty.tcl flow/dpm_top.tcl build/dpm_part/abstract/dpm_part_slow.lib build/dpm_part/abstract/dpm_part_fast.lib
	$(inputs_stamp)

build/dpm_top/5_swap.odb: build/dpm_top/5_swap.inputs.sha
	export DPM_SWAP_SOURCE=5_eco; $(call flow_stage,dpm_top,flow/swap.tcl,5_swap)

# The partition finishes from its ECO's database, the top from the swap stage's.
FINAL_SOURCE_dpm_part := 5_eco
FINAL_SOURCE_dpm_top := 5_swap

build/dpm_part/6_final.inputs.sha: FORCE build/dpm_part/5_eco.odb
	$(inputs_stamp)

build/dpm_top/6_final.inputs.sha: FORCE build/dpm_top/5_swap.odb
	$(inputs_stamp)

build/%/6_final.odb: build/%/6_final.inputs.sha
	cp build/$*/$(FINAL_SOURCE_$*).odb $(call backend_results,$*)/5_route.odb
	cp build/$*/$(FINAL_SOURCE_$*).sdc $(call backend_results,$*)/5_route.sdc
	$(call backend_stage,$*,do-finish,6_report)
	$(call backend_stage,$*,do-gds,6_gds)
	for view in v sdc spef def gds; do cp $(call backend_results,$*)/6_final.$$view build/$*/6_final.$$view; done
	cp $(call backend_results,$*)/6_final.odb $@

# partition abstract from the placed database, for the top
PART_ABSTRACT := build/dpm_part/abstract
PART_VIEWS := $(addprefix $(PART_ABSTRACT)/,dpm_part.lef dpm_part_fast.lib dpm_part_typical.lib dpm_part_slow.lib)

# The top is built on the routed partition. ABSTRACT_SOURCE = 3_place gives views of the placed one,
# to try the top's flow early.
ABSTRACT_SOURCE ?= 6_final

build/dpm_part/abstract.inputs.sha: FORCE build/dpm_part/$(ABSTRACT_SOURCE).odb flow/dpm_part.tcl flow/abstract.tcl \
  flow/view_constraints.tcl constraints/dpm_part_func.sdc
	$(inputs_stamp)

$(PART_VIEWS) &: build/dpm_part/abstract.inputs.sha
	mkdir -p $(PART_ABSTRACT)
	sed -e '/set_driving_cell/d' -e '/set_load/d' constraints/dpm_part_func.sdc > $(PART_ABSTRACT)/view.sdc
	export DPM_ABSTRACT_SOURCE=$(ABSTRACT_SOURCE); \
	for corner in fast typical slow; do \
	  export DPM_CORNER=$$corner; $(call flow_stage,dpm_part,flow/abstract.tcl,abstract_$$corner) || exit 1; \
	done

synth-part: build/dpm_part/1_synth.v
floorplan-part: build/dpm_part/2_4_pdn.odb
place-part: build/dpm_part/3_place.odb
abstract-part: $(PART_ABSTRACT)/dpm_part.lef

build/dpm_part/6_final.gds build/dpm_part/6_final.spef: build/dpm_part/6_final.odb
build/dpm_top/6_final.gds build/dpm_top/6_final.spef: build/dpm_top/6_final.odb

stitch-part: build/dpm_part/3_stitch.odb
cts-part: build/dpm_part/4_cts.odb
route-part: build/dpm_part/5_route.odb
eco-part: build/dpm_part/5_eco.odb
final-part: build/dpm_part/6_final.odb

synth-top: build/dpm_top/1_synth.v
build/dpm_top/2_1_floorplan.inputs.sha: $(PART_ABSTRACT)/dpm_part.lef
build/dpm_top/3_place.inputs.sha: $(PART_ABSTRACT)/dpm_part_slow.lib $(PART_ABSTRACT)/dpm_part_fast.lib
floorplan-top: build/dpm_top/2_4_pdn.odb
place-top: build/dpm_top/3_place.odb
build/dpm_top/4_cts.inputs.sha: $(PART_ABSTRACT)/dpm_part_slow.lib $(PART_ABSTRACT)/dpm_part_fast.lib \
  flow/dpm_top_pre_cts.tcl flow/dpm_top_post_cts.tcl flow/dpm_top_clock_tree.tcl flow/dpm_top_clock_balance.tcl

# The top's own hooks take the partitions' clock pins off the tree builder's net and feed them from a trunk
# along the distributor column, balance the top's tree and the trunk to the partitions' insertion delay, and
# repair hold with a larger buffer allowance. With the chains regrouped by
# clock leaf the hook's hold repair takes about 2,700 buffers, and the repair after global routing runs
# again: without it the routed top missed hold at FF on 424 endpoints and kept a 500 ps long-wire buffer
# (route-top-d).
BACKEND_VARS_dpm_top := PRE_CTS_TCL=$(CURDIR)/flow/dpm_top_pre_cts.tcl POST_CTS_TCL=$(CURDIR)/flow/dpm_top_post_cts.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/dpm_top_pre_grt.tcl PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/dpm_top_pre_drt.tcl
# The global router blocks M7 over the partitions while M7 is its top layer, so it gets M8 under an
# obstruction, and detailed routing M7 again (the two hooks).
build/dpm_top/5_1_grt.inputs.sha: flow/dpm_top_pre_grt.tcl
build/dpm_top/5_route.inputs.sha: flow/dpm_top_pre_drt.tcl
build/dpm_top/6_final.inputs.sha: build/dpm_part/6_final.gds
stitch-top: build/dpm_top/3_stitch.odb
cts-top: build/dpm_top/4_cts.odb
route-top: build/dpm_top/5_route.odb
eco-top: build/dpm_top/5_eco.odb
swap-top: build/dpm_top/5_swap.odb
final-top: build/dpm_top/6_final.odb

# early sign-off of constraints and taps
early-part: build/dpm_part/3_place.odb
	signoff run signoff/dpm_part.toml --early build/dpm_part/3_place.odb --out build/signoff/early/dpm_part

early-top: build/dpm_top/1_synth.v $(PART_ABSTRACT)/dpm_part.lef
	signoff run signoff/dpm_top.toml --early $(if $(wildcard build/dpm_top/3_place.odb),build/dpm_top/3_place.odb,build/dpm_top/1_synth.v) \
	  --out build/signoff/early/dpm_top

early: early-part early-top

# floorplan and scan targets
check-floorplan: build/dpm_part/3_place.odb
	CHECK_DATABASE=build/dpm_part/3_place.odb CHECK_SETTINGS=flow/dpm_part.tcl openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-top: build/dpm_top/3_place.odb
	CHECK_DATABASE=build/dpm_top/3_place.odb CHECK_SETTINGS=flow/dpm_top.tcl openroad -no_init -exit scripts/check_floorplan.tcl

# layout pictures of the placed databases
PICTURE_LEFS := $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURE_LEFS_dpm_part := $(FLOW_PLATFORM)/lef/fakeram7_128x64.lef
PICTURE_LEFS_dpm_top := $(FLOW_PLATFORM)/lef/fakeram7_2048x39.lef $(FLOW_PLATFORM)/lef/fakeram_256x64.lef \
  $(PART_ABSTRACT)/dpm_part.lef

pictures: build/pictures/dpm_part_placed.png build/pictures/dpm_top_placed.png

build/pictures/%_placed.png: build/%/3_place.odb scripts/layout_picture.py flow/def.tcl
	mkdir -p build/pictures
	DPM_DATABASE=$< DPM_DEF=build/pictures/$*_placed.def $(OPENROAD_RUN) flow/def.tcl \
	  > build/pictures/$*_placed.log 2>&1 || { tail -n 30 build/pictures/$*_placed.log; exit 1; }
	$(PYTHON) scripts/layout_picture.py build/pictures/$*_placed.def $@ $(FLOW_PLATFORM)/lef 900 \
	  $(PICTURE_LEFS) $(PICTURE_LEFS_$*)

pictures-routed: build/pictures/dpm_part_routed.png build/pictures/dpm_top_routed.png

build/pictures/%_routed.png: build/%/6_final.odb scripts/layout_picture.py
	mkdir -p build/pictures
	PICTURE_LAYERS=M4,M5,M6,M7,M4.OBS $(PYTHON) scripts/layout_picture.py build/$*/6_final.def $@ $(FLOW_PLATFORM)/lef 900 \
	  $(PICTURE_LEFS) $(PICTURE_LEFS_$*)

# stage databases and stamps stay for the checks and for reruns of later stages
# The swap stage's database and the ECO's parasitics are named in explicit rules and stay without this list.
# Listed here while they did not exist yet, they made make 4.4 rebuild the top's synthesis for reasons that
# its debug output calls unknown.
FLOW_STAGES := 1_synth 2_1_floorplan 2_2_pins 2_3_macros 2_4_pdn 2_5_scan 3_place 3_stitch 4_cts 5_1_grt 5_route 5_eco \
  5_swap 6_final
.SECONDARY: $(foreach level,dpm_part dpm_top,$(addprefix build/$(level)/,1_synth.v 2_1_floorplan.odb 2_2_pins.odb \
  2_3_macros.odb 2_4_pdn.odb 2_5_scan.odb flow.sdc 3_place.odb 3_stitch.odb 4_cts.odb 5_1_grt.odb 5_route.odb \
  5_eco.odb 6_final.odb 6_final.gds 6_final.spef $(addsuffix .inputs.sha,$(FLOW_STAGES))))
