# every stage carries a hash of the content of its inputs, chained through the stages before it,
# so a stage is rebuilt when an input changes and never because a fresh checkout has new dates

MAST_ROOT := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MAST_DIR := build/dpc_mast
MAST_THREADS ?= 4
MAST_RTL ?= $(sort $(wildcard $(MAST_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(MAST_ROOT)/rtl/mast/*.sv))
MAST_COMMON := $(addprefix $(MAST_ROOT)/flow/common/,platform.tcl settings.tcl load.tcl) \
  $(MAST_ROOT)/flow/dpc_mast/config.tcl
MAST_SDC := $(MAST_ROOT)/constraints/dpc_mast.sdc
MAST_B := $(MAST_ROOT)/$(MAST_DIR)

.PHONY: dpc_mast-synth dpc_mast-floorplan dpc_mast-global-place dpc_mast-place dpc_mast-ci \
  dpc_mast-cts dpc_mast-global-route dpc_mast-route dpc_mast-eco dpc_mast-trim dpc_mast-final dpc_mast-abstract dpc_mast-abstract-cts dpc_mast-image \
  dpc_mast-clean mast-force

dpc_mast-synth: $(MAST_B)/1_synth.v
dpc_mast-floorplan: $(MAST_B)/5_pins.odb
dpc_mast-global-place: $(MAST_B)/7_scan_stitch.odb
dpc_mast-place: $(MAST_B)/9_detail_place.odb
dpc_mast-cts: $(MAST_B)/10_cts.odb
dpc_mast-global-route: $(MAST_B)/11_global_route.odb
dpc_mast-route: $(MAST_B)/12_detail_route.odb
dpc_mast-eco: $(MAST_B)/13_eco.odb
dpc_mast-trim: $(MAST_B)/14_trim.odb
dpc_mast-final: $(MAST_B)/final.odb $(MAST_B)/final.gds

# stamp: $(1) files whose names and content count, with the tool versions; written only when the hash changes
# names are taken from the root, so a clone in another folder hashes alike
define mast_stamp
@mkdir -p $(@D)
@cat $(1) > $@.in
@{ $(MAST_TOOLS); echo $(patsubst $(MAST_ROOT)/%,%,$(1)); cat $@.in; } | sha256sum > $@.new
@rm $@.in
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
MAST_TOOLS = openroad -version 2>&1 | head -1; yosys -V

# run: $(1) stage, $(2) input, $(3) output, $(4) command; a failed stage leaves no output and shows its log
define mast_run
@mkdir -p $(MAST_B)/logs
@echo "dpc_mast: $(1)"
@cd $(MAST_ROOT) && start=$$(date +%s) && \
  if DESIGN=dpc_mast THREADS=$(MAST_THREADS) FLOW_TEST_PINS=free STAGE_DIR=$(MAST_DIR) STAGE_IN=$(2) STAGE_OUT=$(3) \
     $(4) > $(MAST_DIR)/logs/$(1).log 2>&1 && test -f $(3); then \
    echo "$(1) $$(( $$(date +%s) - start )) s" > $(MAST_DIR)/logs/$(1).time; \
  else \
    tail -30 $(MAST_DIR)/logs/$(1).log; rm -f $(3); exit 1; \
  fi
endef

MAST_OPENROAD = openroad -no_init -exit -threads $(MAST_THREADS)
MAST_PYTHON = openroad -python -no_init -exit -threads $(MAST_THREADS)

$(MAST_B)/stamps/%.hash: mast-force
	$(call mast_stamp,$(MAST_STAMP_$*))

# each stamp reads the one before it, so those are made first
MAST_STAGES := 1_synth 2_floorplan 3_scan_swap 4_pdn 5_pins 6_global_place 7_scan_stitch 8_repair 9_detail_place \
  10_cts 11_global_route 12_detail_route 13_eco 14_trim final gds
$(foreach index,2 3 4 5 6 7 8 9 10 11 12 13 14 15 16,$(eval $(MAST_B)/stamps/$(word $(index),$(MAST_STAGES)).hash: \
  $(MAST_B)/stamps/$(word $(shell expr $(index) - 1),$(MAST_STAGES)).hash))
$(MAST_B)/stamps/image.hash: $(MAST_B)/stamps/9_detail_place.hash
$(MAST_B)/stamps/abstract.hash: $(MAST_B)/stamps/final.hash

# synthesis
MAST_STAMP_1_synth = $(MAST_ROOT)/flow/common/platform.tcl $(MAST_ROOT)/flow/dpc_mast/synth.tcl $(MAST_RTL)
$(MAST_B)/1_synth.v: $(MAST_B)/stamps/1_synth.hash
	$(call mast_run,1_synth,,$(MAST_DIR)/1_synth.v,SYNTH_FILES="$(MAST_RTL)" SYNTH_OUT=$(MAST_DIR)/1_synth.v yosys -c flow/dpc_mast/synth.tcl)

# floorplan: outline, macros, channels and taps
MAST_STAMP_2_floorplan = $(MAST_COMMON) $(MAST_ROOT)/flow/dpc_mast/floorplan.py $(MAST_B)/stamps/1_synth.hash
$(MAST_B)/2_floorplan.odb: $(MAST_B)/stamps/2_floorplan.hash $(MAST_B)/1_synth.v
	$(call mast_run,2_floorplan,$(MAST_DIR)/1_synth.v,$(MAST_DIR)/2_floorplan.odb,$(MAST_PYTHON) flow/dpc_mast/floorplan.py)

# scan flops in place of plain ones
MAST_STAMP_3_scan_swap = $(MAST_COMMON) $(MAST_ROOT)/flow/common/scan_swap.py $(MAST_B)/stamps/2_floorplan.hash
$(MAST_B)/3_scan_swap.odb: $(MAST_B)/stamps/3_scan_swap.hash $(MAST_B)/2_floorplan.odb
	$(call mast_run,3_scan_swap,$(MAST_DIR)/2_floorplan.odb,$(MAST_DIR)/3_scan_swap.odb,$(MAST_PYTHON) flow/common/scan_swap.py)

# power grid
MAST_STAMP_4_pdn = $(MAST_COMMON) $(MAST_ROOT)/flow/dpc_mast/pdn.tcl $(MAST_B)/stamps/3_scan_swap.hash
$(MAST_B)/4_pdn.odb: $(MAST_B)/stamps/4_pdn.hash $(MAST_B)/3_scan_swap.odb
	$(call mast_run,4_pdn,$(MAST_DIR)/3_scan_swap.odb,$(MAST_DIR)/4_pdn.odb,$(MAST_OPENROAD) flow/dpc_mast/pdn.tcl)

# pins on the spine edge
MAST_STAMP_5_pins = $(MAST_COMMON) $(MAST_ROOT)/flow/dpc_mast/pins.py $(MAST_B)/stamps/4_pdn.hash
$(MAST_B)/5_pins.odb: $(MAST_B)/stamps/5_pins.hash $(MAST_B)/4_pdn.odb
	$(call mast_run,5_pins,$(MAST_DIR)/4_pdn.odb,$(MAST_DIR)/5_pins.odb,$(MAST_PYTHON) flow/dpc_mast/pins.py)

# global placement
MAST_STAMP_6_global_place = $(MAST_COMMON) $(MAST_SDC) $(MAST_ROOT)/flow/common/global_place.tcl $(MAST_B)/stamps/5_pins.hash
$(MAST_B)/6_global_place.odb: $(MAST_B)/stamps/6_global_place.hash $(MAST_B)/5_pins.odb
	$(call mast_run,6_global_place,$(MAST_DIR)/5_pins.odb,$(MAST_DIR)/6_global_place.odb,$(MAST_OPENROAD) flow/common/global_place.tcl)

# scan chains stitched by location
MAST_STAMP_7_scan_stitch = $(MAST_COMMON) $(MAST_ROOT)/flow/common/scan_stitch.py $(MAST_B)/stamps/6_global_place.hash
$(MAST_B)/7_scan_stitch.odb: $(MAST_B)/stamps/7_scan_stitch.hash $(MAST_B)/6_global_place.odb
	$(call mast_run,7_scan_stitch,$(MAST_DIR)/6_global_place.odb,$(MAST_DIR)/7_scan_stitch.odb,$(MAST_PYTHON) flow/common/scan_stitch.py)

# design and timing repair
MAST_STAMP_8_repair = $(MAST_COMMON) $(MAST_SDC) $(MAST_ROOT)/flow/common/repair.tcl $(MAST_B)/stamps/7_scan_stitch.hash
$(MAST_B)/8_repair.odb: $(MAST_B)/stamps/8_repair.hash $(MAST_B)/7_scan_stitch.odb
	$(call mast_run,8_repair,$(MAST_DIR)/7_scan_stitch.odb,$(MAST_DIR)/8_repair.odb,$(MAST_OPENROAD) flow/common/repair.tcl)

# detailed placement
MAST_STAMP_9_detail_place = $(MAST_COMMON) $(MAST_SDC) $(MAST_ROOT)/flow/common/detail_place.tcl $(MAST_B)/stamps/8_repair.hash
$(MAST_B)/9_detail_place.odb: $(MAST_B)/stamps/9_detail_place.hash $(MAST_B)/8_repair.odb
	$(call mast_run,9_detail_place,$(MAST_DIR)/8_repair.odb,$(MAST_DIR)/9_detail_place.odb,$(MAST_OPENROAD) flow/common/detail_place.tcl)

# clock tree, with hold repair at both corners
MAST_STAMP_10_cts = $(MAST_COMMON) $(MAST_SDC) $(MAST_ROOT)/flow/common/route_settings.tcl $(MAST_ROOT)/flow/common/cts.tcl $(MAST_ROOT)/flow/common/port_skew.tcl $(MAST_B)/stamps/9_detail_place.hash
$(MAST_B)/10_cts.odb: $(MAST_B)/stamps/10_cts.hash $(MAST_B)/9_detail_place.odb
	$(call mast_run,10_cts,$(MAST_DIR)/9_detail_place.odb,$(MAST_DIR)/10_cts.odb,$(MAST_OPENROAD) flow/common/cts.tcl)

# global route and repair on its parasitics
MAST_STAMP_11_global_route = $(MAST_COMMON) $(MAST_SDC) $(MAST_ROOT)/flow/common/route_settings.tcl $(MAST_ROOT)/flow/common/global_route.tcl $(MAST_B)/stamps/10_cts.hash
$(MAST_B)/11_global_route.odb: $(MAST_B)/stamps/11_global_route.hash $(MAST_B)/10_cts.odb
	$(call mast_run,11_global_route,$(MAST_DIR)/10_cts.odb,$(MAST_DIR)/11_global_route.odb,$(MAST_OPENROAD) flow/common/global_route.tcl)

# detailed route
MAST_STAMP_12_detail_route = $(MAST_COMMON) $(MAST_SDC) $(MAST_ROOT)/flow/common/route_settings.tcl $(MAST_ROOT)/flow/common/detail_route.tcl $(MAST_B)/stamps/11_global_route.hash
$(MAST_B)/12_detail_route.odb: $(MAST_B)/stamps/12_detail_route.hash $(MAST_B)/11_global_route.odb
	$(call mast_run,12_detail_route,$(MAST_DIR)/11_global_route.odb,$(MAST_DIR)/12_detail_route.odb,$(MAST_OPENROAD) flow/common/detail_route.tcl)

# hold repair on the extracted routing, with an incremental route of the nets it touched
MAST_STAMP_13_eco = $(MAST_COMMON) $(MAST_SDC) $(MAST_ROOT)/flow/common/route_settings.tcl $(MAST_ROOT)/flow/common/extract.tcl $(MAST_ROOT)/flow/common/eco.tcl $(MAST_ROOT)/flow/common/eco_route.tcl $(MAST_ROOT)/flow/common/eco_route.sh $(MAST_ROOT)/flow/common/hold_trim.tcl $(MAST_ROOT)/flow/common/port_skew.tcl $(MAST_ROOT)/flow/common/clock_slew.tcl $(MAST_ROOT)/flow/common/orient.tcl $(MAST_B)/stamps/12_detail_route.hash
$(MAST_B)/13_eco.odb: $(MAST_B)/stamps/13_eco.hash $(MAST_B)/12_detail_route.odb
	$(call mast_run,13_eco,$(MAST_DIR)/12_detail_route.odb,$(MAST_DIR)/13_eco.odb,ECO_REPAIRED=$(MAST_DIR)/13_eco_repaired.odb sh -c '$(MAST_OPENROAD) flow/common/extract.tcl && $(MAST_OPENROAD) flow/common/eco.tcl && sh flow/common/eco_route.sh')

# delay cells on the paths that the ECO route left short of the setup margin traded down, with a route of their nets
MAST_STAMP_14_trim = $(MAST_COMMON) $(MAST_SDC) $(MAST_ROOT)/flow/common/route_settings.tcl $(MAST_ROOT)/flow/common/extract.tcl $(MAST_ROOT)/flow/common/trim.tcl $(MAST_ROOT)/flow/common/gate_swap.tcl $(MAST_ROOT)/flow/common/hold_trim.tcl $(MAST_ROOT)/flow/common/long_nets.tcl $(MAST_ROOT)/flow/common/spef_without.py $(MAST_B)/stamps/13_eco.hash
$(MAST_B)/14_trim.odb: $(MAST_B)/stamps/14_trim.hash $(MAST_B)/13_eco.odb
	$(call mast_run,14_trim,$(MAST_DIR)/13_eco.odb,$(MAST_DIR)/14_trim.odb,sh -c '$(MAST_OPENROAD) flow/common/extract.tcl && $(MAST_OPENROAD) flow/common/trim.tcl')

# fill, the final database, netlist, DEF and the flow's own extraction
MAST_STAMP_final = $(MAST_COMMON) $(MAST_SDC) $(MAST_ROOT)/flow/common/route_settings.tcl $(MAST_ROOT)/flow/common/final.tcl $(MAST_B)/stamps/14_trim.hash
$(MAST_B)/final.odb: $(MAST_B)/stamps/final.hash $(MAST_B)/14_trim.odb
	$(call mast_run,final,$(MAST_DIR)/14_trim.odb,$(MAST_DIR)/final.odb,$(MAST_OPENROAD) flow/common/final.tcl)

# stream out, the SRAMs empty
MAST_STAMP_gds = $(MAST_ROOT)/flow/common/gds.py $(MAST_B)/stamps/final.hash
$(MAST_B)/final.gds: $(MAST_B)/stamps/gds.hash $(MAST_B)/final.odb
	$(call mast_run,gds,$(MAST_DIR)/final.odb,$(MAST_DIR)/final.gds,GDS_DEF=$(MAST_DIR)/final.def \
	  GDS_LEFS="$(MAST_LEFS)" klayout -b -r flow/common/gds.py)
MAST_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)

# checks of the globally placed partition, for CI
dpc_mast-ci: $(MAST_B)/7_scan_stitch.odb
	cd $(MAST_ROOT) && for mode in func shift; do \
	  SIGNOFF_MODE=$$mode DESIGN=dpc_mast THREADS=$(MAST_THREADS) STAGE_IN=$(MAST_DIR)/7_scan_stitch.odb \
	    $(MAST_OPENROAD) flow/common/check_placed.tcl > $(MAST_DIR)/logs/check_placed.$$mode.log 2>&1 \
	    || { grep -E "^FAIL|check_placed" $(MAST_DIR)/logs/check_placed.$$mode.log; exit 1; }; \
	done
	cd $(MAST_ROOT) && DESIGN=dpc_mast $(MAST_PYTHON) scripts/check_floorplan.py $(MAST_DIR)/7_scan_stitch.odb

# abstracts for the top, each Liberty view written in a session with its corner alone
MAST_ABSTRACT := $(MAST_DIR)/abstract
MAST_CORNERS := slow fast typical
dpc_mast-abstract: $(MAST_ROOT)/$(MAST_ABSTRACT)/dpc_mast.lef \
  $(foreach corner,$(MAST_CORNERS),$(MAST_ROOT)/$(MAST_ABSTRACT)/dpc_mast_$(corner).lib)

MAST_STAMP_abstract = $(MAST_COMMON) $(MAST_SDC) $(MAST_ROOT)/flow/common/abstract.tcl $(MAST_B)/stamps/final.hash
$(MAST_ROOT)/$(MAST_ABSTRACT)/dpc_mast.lef: $(MAST_B)/stamps/abstract.hash $(MAST_B)/final.odb
	@mkdir -p $(@D)
	$(call mast_run,abstract_lef,$(MAST_DIR)/final.odb,$(MAST_ABSTRACT)/dpc_mast.lef,FLOW_CORNERS=slow $(MAST_OPENROAD) flow/common/abstract.tcl)
$(MAST_ROOT)/$(MAST_ABSTRACT)/dpc_mast_%.lib: $(MAST_B)/stamps/abstract.hash $(MAST_B)/final.odb
	@mkdir -p $(@D)
	$(call mast_run,abstract_$*,$(MAST_DIR)/final.odb,$(MAST_ABSTRACT)/dpc_mast_$*.lib,FLOW_CORNERS=$* $(MAST_OPENROAD) flow/common/abstract.tcl)

# early views from the clock tree stage, with placement parasitics, for the top's floorplan and placement
MAST_EARLY_ABSTRACT := $(MAST_DIR)/abstract_cts
dpc_mast-abstract-cts: $(MAST_ROOT)/$(MAST_EARLY_ABSTRACT)/dpc_mast.lef \
  $(foreach corner,$(MAST_CORNERS),$(MAST_ROOT)/$(MAST_EARLY_ABSTRACT)/dpc_mast_$(corner).lib)

MAST_STAMP_abstract_cts = $(MAST_COMMON) $(MAST_SDC) $(MAST_ROOT)/flow/common/abstract.tcl $(MAST_B)/stamps/10_cts.hash
$(MAST_B)/stamps/abstract_cts.hash: $(MAST_B)/stamps/10_cts.hash
$(MAST_ROOT)/$(MAST_EARLY_ABSTRACT)/dpc_mast.lef: $(MAST_B)/stamps/abstract_cts.hash $(MAST_B)/10_cts.odb
	@mkdir -p $(@D)
	$(call mast_run,abstract_cts_lef,$(MAST_DIR)/10_cts.odb,$(MAST_EARLY_ABSTRACT)/dpc_mast.lef,FLOW_CORNERS=slow $(MAST_OPENROAD) flow/common/abstract.tcl)
$(MAST_ROOT)/$(MAST_EARLY_ABSTRACT)/dpc_mast_%.lib: $(MAST_B)/stamps/abstract_cts.hash $(MAST_B)/10_cts.odb
	@mkdir -p $(@D)
	$(call mast_run,abstract_cts_$*,$(MAST_DIR)/10_cts.odb,$(MAST_EARLY_ABSTRACT)/dpc_mast_$*.lib,FLOW_CORNERS=$* $(MAST_OPENROAD) flow/common/abstract.tcl)

# picture of the placed partition
MAST_STAMP_image = $(MAST_ROOT)/flow/common/image.tcl $(MAST_B)/stamps/9_detail_place.hash
dpc_mast-image: $(MAST_B)/9_detail_place.png
$(MAST_B)/9_detail_place.png: $(MAST_B)/stamps/image.hash $(MAST_B)/9_detail_place.odb
	$(call mast_run,image,$(MAST_DIR)/9_detail_place.odb,$(MAST_DIR)/9_detail_place.png,QT_QPA_PLATFORM=offscreen $(MAST_OPENROAD) flow/common/image.tcl)

dpc_mast-clean:
	rm -rf $(MAST_B)/[0-9]_* $(MAST_B)/stamps $(MAST_B)/logs $(MAST_B)/abstract $(MAST_B)/reports
