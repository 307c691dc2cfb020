# ============================================================================
# Makefile
# Mullion-T1 implementation flow, partition and top
# ============================================================================

# ----------------------------------------------------------------------------
# Tools and kit
# ----------------------------------------------------------------------------

YOSYS      ?= yosys
OPENROAD   ?= openroad
STA        ?= sta
TCLSH      ?= tclsh
PYTHON_EXE ?= /opt/eda/bin/python3
PDK_ROOT   ?= /opt/pdk
FLOW_HOME  ?= /opt/orfs/flow
THREADS    := 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF       := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SC_LIB_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB     := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB     := $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB  := $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_KIT_LIB := $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_KIT_LEF := $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_KIT_GDS := $(SRAM_DIR)/gds/$(SRAM).gds
SC_GDS       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
RCX_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_RULES    := $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre
KLAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
SRAM_LIB     := build/sram/$(SRAM).lib
SRAM_LEF     := build/sram/$(SRAM).lef

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

DEC := build/mullion_dec
TOP := build/mullion_t1

COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
DEC_RTL    ?= $(COMMON_RTL) $(sort $(wildcard rtl/dec/*.v))
TOP_RTL    ?= $(COMMON_RTL) $(sort $(wildcard rtl/top/*.v))
DEC_PORTS  ?= rtl/dec/mullion_dec.v

DEC_SDC := constraints/mullion_dec.func.sdc
TOP_SDC := constraints/mullion_t1.func.sdc

# Floorplan settings, shared by both levels where the SRAM column sets them.
# At a top density of 0.50 the dispatcher and the merger packed into the
# middle of the thin margins, and global routing overflowed there by 15,689
# edges, mostly on met1. A lower density spreads them along the margins.
DEC_UTILIZATION := 0.50
# Synthesized cell area of the partition at RTL freeze (R10, ea350e9), from
# which its outline is set.
DEC_FREEZE_CELL_AREA := 241836
DEC_DENSITY     := 0.60
TOP_DENSITY     := 0.35
SRAM_HEIGHT     := 416.54
COLUMN_GAP      := 59.56

# The top's gaps between the SRAMs of a column carry the collars' traffic
# and the port 1 read data east and west. At 59.56 um they overflowed, and
# global routing sent 60 or so nets across the macros (3,092 edges over,
# R20). At 73.36 um, the next height that keeps the SRAMs on their 6.9 um
# grid below the 80 um channel limit, 764 edges were left. The partition
# keeps the outline of the 59.56 um column and stands 4.4 um clear of the
# taller column at each end.
TOP_COLUMN_GAP  := 73.36

COMMON_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
    CORNERS="slow fast" SRAM_HEIGHT=$(SRAM_HEIGHT) COLUMN_GAP=$(COLUMN_GAP)

DEC_ENV = $(COMMON_ENV) LEVEL=mullion_dec LEVEL_DIR=$(DEC) SDC_FILE=$(DEC_SDC) \
    MACRO_LEFS="" SLOW_LIBS="$(SLOW_LIB)" FAST_LIBS="$(FAST_LIB)" TYPICAL_LIBS="$(TYPICAL_LIB)" \
    MAX_LAYER=met4 PLACE_DENSITY=$(DEC_DENSITY) DEC_UTILIZATION=$(DEC_UTILIZATION) \
    DEC_FREEZE_CELL_AREA=$(DEC_FREEZE_CELL_AREA) RC_TCL=flow/rc.tcl RCX_RULES_DIR=$(RCX_RULES_DIR)

# The top reads the partition's views from the folder given.
top_env = $(COMMON_ENV) LEVEL=mullion_t1 LEVEL_DIR=$(TOP) SDC_FILE=$(TOP_SDC) \
    MACRO_LEFS="$(SRAM_LEF) $(1)/mullion_dec.lef" \
    SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIB) $(1)/mullion_dec_slow.lib" \
    FAST_LIBS="$(FAST_LIB) $(SRAM_LIB) $(1)/mullion_dec_fast.lib" \
    MAX_LAYER=met5 PLACE_DENSITY=$(TOP_DENSITY) TOP_COLUMN_GAP=$(TOP_COLUMN_GAP)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs or its settings change.
# The stamp holds their hashes and is rewritten only when they differ, so
# its date moves only then.
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

run_openroad = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(@D)/logs/$(2).log $(1)
# The top's routing stages run their script behind the top's routing
# settings (flow/mullion_t1/session.tcl).
run_top      = STAGE_SCRIPT=$(1) $(call run_openroad,flow/mullion_t1/session.tcl,$(2))
run_yosys    = $(YOSYS) -q -l $(@D)/logs/synth.log -c flow/synth.tcl

.DELETE_ON_ERROR:
.PHONY: FORCE sram-views synth-dec floorplan-dec pdn-dec place-dec cts-dec grt-dec route-dec eco-dec \
    final-dec gds-dec views-dec synth-top floorplan-top pdn-top place-top cts-top grt-top \
    route-top eco-top touch-top final-top gds-top clean

FORCE:

# ----------------------------------------------------------------------------
# SRAM run-time views
# ----------------------------------------------------------------------------

sram-views: $(SRAM_LIB) $(SRAM_LEF)

build/sram/views.stamp: flow/sram_views.tcl flow/antenna.tcl $(SRAM_KIT_LIB) $(SRAM_KIT_LEF) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(SRAM_LIB) $(SRAM_LEF) &: build/sram/views.stamp
	$(TCLSH) flow/sram_views.tcl $(SRAM_KIT_LIB) $(SRAM_KIT_LEF) $(SRAM_LIB) $(SRAM_LEF)

# ----------------------------------------------------------------------------
# Partition mullion_dec
# ----------------------------------------------------------------------------

synth-dec:     $(DEC)/synth.v
floorplan-dec: $(DEC)/2_floorplan.odb
pdn-dec:       $(DEC)/2_pdn.odb
place-dec:     $(DEC)/3_place.odb $(DEC)/3_place.png
cts-dec:       $(DEC)/4_cts.odb
grt-dec:       $(DEC)/5_1_grt.odb
route-dec:     $(DEC)/5_2_route.odb
eco-dec:       $(DEC)/5_4_drive.odb
final-dec:     $(DEC)/final.odb
gds-dec:       $(DEC)/final.gds
views-dec:     $(DEC)/mullion_dec.lef $(DEC)/mullion_dec_slow.lib $(DEC)/mullion_dec_fast.lib \
               $(DEC)/mullion_dec_typical.lib

DEC_SYNTH_IN := flow/synth.tcl $(DEC_RTL) $(SLOW_LIB) $(SRAM_LIB)
$(DEC)/synth.stamp: $(DEC_SYNTH_IN) FORCE
	$(call stamp,$(DEC_SYNTH_IN),$(DEC_RTL))
$(DEC)/synth.v: $(DEC)/synth.stamp
	env LEVEL=mullion_dec LEVEL_DIR=$(DEC) SYNTH_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) \
	    RTL_FILES="$(DEC_RTL)" BLACKBOX_FILES="" $(run_yosys)

# Every OpenROAD stage reads the views and the SDC again.
DEC_COMMON := flow/load.tcl flow/rc.tcl $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre $(DEC_SDC) $(TECH_LEF) $(SC_LEF) $(SLOW_LIB) $(FAST_LIB)

DEC_FLOORPLAN_IN := $(DEC_COMMON) flow/mullion_dec/floorplan.tcl $(DEC)/synth.v
$(DEC)/2_floorplan.stamp: $(DEC_FLOORPLAN_IN) FORCE
	$(call stamp,$(DEC_FLOORPLAN_IN),$(DEC_ENV))
$(DEC)/2_floorplan.odb: $(DEC)/2_floorplan.stamp
	env $(DEC_ENV) $(call run_openroad,flow/mullion_dec/floorplan.tcl,2_floorplan)

DEC_PDN_IN := $(DEC_COMMON) flow/mullion_dec/pdn.tcl $(DEC)/2_floorplan.odb
$(DEC)/2_pdn.stamp: $(DEC_PDN_IN) FORCE
	$(call stamp,$(DEC_PDN_IN),$(DEC_ENV))
$(DEC)/2_pdn.odb: $(DEC)/2_pdn.stamp
	env $(DEC_ENV) $(call run_openroad,flow/mullion_dec/pdn.tcl,2_pdn)

DEC_PLACE_IN := $(DEC_COMMON) flow/place.tcl flow/scan.tcl flow/sites.tcl flow/mullion_dec/output_buffers.tcl $(DEC)/2_pdn.odb
$(DEC)/3_place.stamp: $(DEC_PLACE_IN) FORCE
	$(call stamp,$(DEC_PLACE_IN),$(DEC_ENV))
$(DEC)/3_place.odb $(DEC)/3_place.def &: $(DEC)/3_place.stamp
	env $(DEC_ENV) $(call run_openroad,flow/place.tcl,3_place)

DEC_IMAGE_IN := flow/image.py $(DEC)/3_place.def
$(DEC)/3_place_image.stamp: $(DEC_IMAGE_IN) FORCE
	$(call stamp,$(DEC_IMAGE_IN))
$(DEC)/3_place.png: $(DEC)/3_place_image.stamp
	$(PYTHON_EXE) flow/image.py $(DEC)/3_place.def $@ $(TECH_LEF) $(SC_LEF)

DEC_CTS_IN := $(DEC_COMMON) flow/cts.tcl flow/clock_groups.tcl flow/mullion_dec/clock.tcl $(DEC)/3_place.odb
$(DEC)/4_cts.stamp: $(DEC_CTS_IN) FORCE
	$(call stamp,$(DEC_CTS_IN),$(DEC_ENV))
$(DEC)/4_cts.odb: $(DEC)/4_cts.stamp
	env $(DEC_ENV) $(call run_openroad,flow/cts.tcl,4_cts)

DEC_GRT_IN := $(DEC_COMMON) flow/routing.tcl flow/global_route.tcl $(DEC)/4_cts.odb
$(DEC)/5_1_grt.stamp: $(DEC_GRT_IN) FORCE
	$(call stamp,$(DEC_GRT_IN),$(DEC_ENV))
$(DEC)/5_1_grt.odb: $(DEC)/5_1_grt.stamp
	env $(DEC_ENV) $(call run_openroad,flow/global_route.tcl,5_1_grt)

DEC_ROUTE_IN := $(DEC_COMMON) flow/routing.tcl flow/detail_route.tcl $(DEC)/5_1_grt.odb
$(DEC)/5_2_route.stamp: $(DEC_ROUTE_IN) FORCE
	$(call stamp,$(DEC_ROUTE_IN),$(DEC_ENV))
$(DEC)/5_2_route.odb: $(DEC)/5_2_route.stamp
	env $(DEC_ENV) $(call run_openroad,flow/detail_route.tcl,5_2_route)

# The ECO runs in two rounds, the second on the first one's extracted
# routes, which moved the partition's slack by up to 0.2 ns (R17). The
# first round repairs on the sign-off's parasitics when ECO_SPEF_DIR names
# the parasitics folder of a sign-off run of the level, else on the flow's
# own.
ECO_SPEF_DIR ?=

DEC_ECO_IN := $(DEC_COMMON) flow/routing.tcl flow/extract.tcl $(RCX_RULES) flow/eco.tcl $(DEC)/5_2_route.odb
$(DEC)/5_3_eco.stamp: $(DEC_ECO_IN) FORCE
	$(call stamp,$(DEC_ECO_IN),$(DEC_ENV) $(ECO_SPEF_DIR))
$(DEC)/5_3_eco.odb: $(DEC)/5_3_eco.stamp
	env $(DEC_ENV) RCX_RULES_DIR=$(RCX_RULES_DIR) STAGE=5_2_route $(call run_openroad,flow/extract.tcl,5_2_extract)
	env $(DEC_ENV) ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_INPUT=5_2_route ECO_STAGE=5_3_eco \
	    $(call run_openroad,flow/eco.tcl,5_3_eco)

# The second round ends with a hold repair in each other signed-off mode,
# read with that mode's own SDC on the extracted wires of the step before.
DEC_MODES := shift

DEC_ECO2_IN := $(DEC_COMMON) flow/routing.tcl flow/extract.tcl $(RCX_RULES) flow/eco.tcl flow/mode_hold.tcl \
    $(foreach mode,$(DEC_MODES),constraints/mullion_dec.$(mode).sdc) $(DEC)/5_3_eco.odb
$(DEC)/5_4_eco.stamp: $(DEC_ECO2_IN) FORCE
	$(call stamp,$(DEC_ECO2_IN),$(DEC_ENV) $(DEC_MODES))
$(DEC)/5_4_eco.odb: $(DEC)/5_4_eco.stamp
	env $(DEC_ENV) RCX_RULES_DIR=$(RCX_RULES_DIR) STAGE=5_3_eco $(call run_openroad,flow/extract.tcl,5_3_extract)
	env $(DEC_ENV) ECO_SPEF_DIR= ECO_INPUT=5_3_eco ECO_STAGE=5_4_eco_func $(call run_openroad,flow/eco.tcl,5_4_eco)
	input=5_4_eco_func; \
	for mode in $(DEC_MODES); do \
	    env $(DEC_ENV) RCX_RULES_DIR=$(RCX_RULES_DIR) STAGE=$$input $(call run_openroad,flow/extract.tcl,5_4_extract_$$mode) || exit 1; \
	    env $(DEC_ENV) SDC_FILE=constraints/mullion_dec.$$mode.sdc MODE=$$mode MODE_INPUT=$$input MODE_STAGE=5_4_eco_$$mode \
	        $(call run_openroad,flow/mode_hold.tcl,5_4_hold_$$mode) || exit 1; \
	    input=5_4_eco_$$mode; \
	done; \
	cp $(DEC)/$$input.odb $@

# A third round repairs the partition on the second one's extracted routes
# to a margin of 0.4 ns, routed in place. After two rounds to 0.1 ns the
# partition read -0.38 ns at sign-off, each round's repair having met its
# margin on estimates and lost 0.4 to 0.7 ns when the changed nets and the
# antenna diodes' nets were routed (R27). After the third round (+0.26 ns
# on estimates, +0.07 ns on the flow's extraction) it read -0.039 ns at
# sign-off on 2 endpoints. A fourth round to the same margin (+0.41 ns on
# estimates, 14 resized cells, 2 antenna nets) read -0.426 ns at sign-off
# on 7 endpoints, on nets that its routes had lengthened, and was taken
# out (R27). The procedure below serves any number of rounds.
DEC_LATE_MARGIN := 0.4
define dec_late_round
DEC_ECO$(1)_IN := $$(DEC_COMMON) flow/routing.tcl flow/extract.tcl $$(RCX_RULES) flow/eco.tcl $$(DEC)/$(2).odb
$$(DEC)/5_4_eco$(1).stamp: $$(DEC_ECO$(1)_IN) FORCE
	$$(call stamp,$$(DEC_ECO$(1)_IN),$$(DEC_ENV) $$(DEC_LATE_MARGIN))
$$(DEC)/5_4_eco$(1).odb: $$(DEC)/5_4_eco$(1).stamp
	env $$(DEC_ENV) RCX_RULES_DIR=$$(RCX_RULES_DIR) STAGE=$(2) $$(call run_openroad,flow/extract.tcl,$(2)_extract)
	env $$(DEC_ENV) ECO_SPEF_DIR= ECO_SETUP_MARGIN=$$(DEC_LATE_MARGIN) ECO_INPUT=$(2) ECO_STAGE=5_4_eco$(1) \
	    $$(call run_openroad,flow/eco.tcl,5_4_eco$(1))
endef
$(eval $(call dec_late_round,3,5_4_eco))

# The chain leaves the third round out. On the 120-bit partition it met its
# margin on estimates and lost 0.71 ns on the routes in place of the nets
# that it changed (-0.59 to -1.30 ns on the flow's extraction, R42), as the
# fourth round had in R27. make build/mullion_dec/5_4_eco3.odb still builds
# it.

# The seven window registers of the quad context loop are put on the one
# clock leaf that clocks most of them, and the two leaf nets routed again
# in place (flow/mullion_dec/leaf.tcl gives the reason).
DEC_LEAF_IN := $(DEC_COMMON) flow/routing.tcl flow/extract.tcl $(RCX_RULES) flow/mullion_dec/leaf.tcl \
    $(DEC)/5_4_eco.odb
$(DEC)/5_4_leaf.stamp: $(DEC_LEAF_IN) FORCE
	$(call stamp,$(DEC_LEAF_IN),$(DEC_ENV))
$(DEC)/5_4_leaf.odb: $(DEC)/5_4_leaf.stamp
	env $(DEC_ENV) RCX_RULES_DIR=$(RCX_RULES_DIR) STAGE=5_4_eco $(call run_openroad,flow/extract.tcl,5_4_eco_extract)
	env $(DEC_ENV) LEAF_INPUT=5_4_eco $(call run_openroad,flow/mullion_dec/leaf.tcl,5_4_leaf)

# Drivers over their slew or capacitance limit, and the setup misses left
# on the extracted wires, are sized up, and the changed nets routed again
# in place (flow/mullion_dec/drive.tcl). The stage runs twice, the second
# time on the first one's extracted routes, because the routes in place
# of the first pass can take back what its sizing gained on the context
# loop (0.25 ns in R47).
DEC_DRIVE_IN := $(DEC_COMMON) flow/routing.tcl flow/extract.tcl $(RCX_RULES) flow/drive_strength.tcl \
    flow/mullion_dec/drive.tcl $(DEC)/5_4_leaf.odb
$(DEC)/5_4_drive.stamp: $(DEC_DRIVE_IN) FORCE
	$(call stamp,$(DEC_DRIVE_IN),$(DEC_ENV) drive passes 2)
$(DEC)/5_4_drive.odb: $(DEC)/5_4_drive.stamp
	env $(DEC_ENV) RCX_RULES_DIR=$(RCX_RULES_DIR) STAGE=5_4_leaf $(call run_openroad,flow/extract.tcl,5_4_leaf_extract)
	env $(DEC_ENV) DRIVE_INPUT=5_4_leaf DRIVE_STAGE=5_4_drive_1 $(call run_openroad,flow/mullion_dec/drive.tcl,5_4_drive_1)
	env $(DEC_ENV) RCX_RULES_DIR=$(RCX_RULES_DIR) STAGE=5_4_drive_1 $(call run_openroad,flow/extract.tcl,5_4_drive_1_extract)
	env $(DEC_ENV) DRIVE_INPUT=5_4_drive_1 DRIVE_STAGE=5_4_drive $(call run_openroad,flow/mullion_dec/drive.tcl,5_4_drive)

# Abutting cell pairs that the kit's deck reports under npc.2 are pulled
# apart on the routed database, and their nets routed again.
DEC_ABUT_IN := $(DEC_COMMON) flow/routing.tcl flow/abutment.tcl $(DEC)/5_4_drive.odb
$(DEC)/5_5_abutment.stamp: $(DEC_ABUT_IN) FORCE
	$(call stamp,$(DEC_ABUT_IN),$(DEC_ENV))
$(DEC)/5_5_abutment.odb: $(DEC)/5_5_abutment.stamp
	env $(DEC_ENV) ABUT_INPUT=5_4_drive $(call run_openroad,flow/abutment.tcl,5_5_abutment)

DEC_FINAL_IN := $(DEC_COMMON) flow/final.tcl flow/extract.tcl $(RCX_RULES) $(DEC)/5_5_abutment.odb
$(DEC)/final.stamp: $(DEC_FINAL_IN) FORCE
	$(call stamp,$(DEC_FINAL_IN),$(DEC_ENV))
$(DEC)/final.odb $(DEC)/final.def $(DEC)/final.v $(DEC)/final.spef $(DEC)/final_slow.spef $(DEC)/final_fast.spef &: $(DEC)/final.stamp
	env $(DEC_ENV) $(call run_openroad,flow/final.tcl,6_final)
	env $(DEC_ENV) RCX_RULES_DIR=$(RCX_RULES_DIR) STAGE=final $(call run_openroad,flow/extract.tcl,6_extract)

DEC_GDS_IN := flow/gds.py $(DEC)/final.def $(TECH_LEF) $(SC_LEF) $(SC_GDS)
$(DEC)/gds.stamp: $(DEC_GDS_IN) FORCE
	$(call stamp,$(DEC_GDS_IN))
$(DEC)/final.gds: $(DEC)/gds.stamp
	$(PYTHON_EXE) flow/gds.py $(DEC)/final.def mullion_dec $@ --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) --gds $(SC_GDS) > $(DEC)/logs/gds.log

# The top's sign-off, ECO rounds and final stage read the partition's views
# from the routed partition. Continuous integration takes them from the
# placed one (VIEW_STAGE=3_place).
# Each timing view is written in a session with its corner alone, because
# with both loaded the fast view gets the slow clock-to-output delays. The
# fast and typical sessions leave out rc.tcl, which sets the slow corner's
# wires only (without that corner the tool stopped with a segmentation
# fault).
VIEW_STAGE ?= final
DEC_VIEWS_IN := $(DEC_COMMON) flow/views.tcl flow/antenna.tcl $(DEC)/$(VIEW_STAGE).odb \
    $(if $(filter final,$(VIEW_STAGE)),$(DEC)/final.spef $(DEC)/final_slow.spef $(DEC)/final_fast.spef)
$(DEC)/views.stamp: $(DEC_VIEWS_IN) FORCE
	$(call stamp,$(DEC_VIEWS_IN),$(DEC_ENV) $(VIEW_STAGE))
$(DEC)/mullion_dec.lef: $(DEC)/views.stamp
	env $(DEC_ENV) CORNERS=slow VIEW=lef STAGE=$(VIEW_STAGE) $(call run_openroad,flow/views.tcl,views_lef)
$(DEC)/mullion_dec_slow.lib: $(DEC)/views.stamp
	env $(DEC_ENV) CORNERS=slow VIEW=lib STAGE=$(VIEW_STAGE) $(call run_openroad,flow/views.tcl,views_slow)
$(DEC)/mullion_dec_fast.lib: $(DEC)/views.stamp
	env $(DEC_ENV) RC_TCL= CORNERS=fast VIEW=lib STAGE=$(VIEW_STAGE) $(call run_openroad,flow/views.tcl,views_fast)
$(DEC)/mullion_dec_typical.lib: $(DEC)/views.stamp
	env $(DEC_ENV) RC_TCL= CORNERS=typical VIEW=lib STAGE=$(VIEW_STAGE) $(call run_openroad,flow/views.tcl,views_typical)

# The top's flow through detailed routing reads views of the partition
# with its clock tree built, so that the top can be laid out while the
# partition is routed. Their pins and outline are those of the routed
# partition, and their clock insertion differs from it by the useful skew
# of the partition's ECO rounds, which the top's own ECO rounds meet with
# the routed views. Continuous integration takes them from the placed
# partition (DEC_EARLY_STAGE=3_place).
DEC_EARLY_STAGE ?= 4_cts
DEC_EARLY := $(DEC)/views_$(DEC_EARLY_STAGE)
DEC_EARLY_VIEWS := $(DEC_EARLY)/mullion_dec.lef $(DEC_EARLY)/mullion_dec_slow.lib $(DEC_EARLY)/mullion_dec_fast.lib
DEC_EARLY_IN := $(DEC_COMMON) flow/views.tcl flow/antenna.tcl $(DEC)/$(DEC_EARLY_STAGE).odb
$(DEC_EARLY)/views.stamp: $(DEC_EARLY_IN) FORCE
	$(call stamp,$(DEC_EARLY_IN),$(DEC_ENV) $(DEC_EARLY_STAGE))
$(DEC_EARLY)/mullion_dec.lef: $(DEC_EARLY)/views.stamp
	env $(DEC_ENV) CORNERS=slow VIEW=lef STAGE=$(DEC_EARLY_STAGE) VIEW_DIR=$(DEC_EARLY) \
	    $(call run_openroad,flow/views.tcl,views_$(DEC_EARLY_STAGE)_lef)
$(DEC_EARLY)/mullion_dec_slow.lib: $(DEC_EARLY)/views.stamp
	env $(DEC_ENV) CORNERS=slow VIEW=lib STAGE=$(DEC_EARLY_STAGE) VIEW_DIR=$(DEC_EARLY) \
	    $(call run_openroad,flow/views.tcl,views_$(DEC_EARLY_STAGE)_slow)
$(DEC_EARLY)/mullion_dec_fast.lib: $(DEC_EARLY)/views.stamp
	env $(DEC_ENV) RC_TCL= CORNERS=fast VIEW=lib STAGE=$(DEC_EARLY_STAGE) VIEW_DIR=$(DEC_EARLY) \
	    $(call run_openroad,flow/views.tcl,views_$(DEC_EARLY_STAGE)_fast)

# ----------------------------------------------------------------------------
# Top mullion_t1
# ----------------------------------------------------------------------------

synth-top:     $(TOP)/synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top:       $(TOP)/2_pdn.odb
place-top:     $(TOP)/3_place.odb $(TOP)/3_place.png
cts-top:       $(TOP)/4_cts.odb
grt-top:       $(TOP)/5_1_grt.odb
route-top:     $(TOP)/5_2_route.odb
eco-top:       $(TOP)/5_4_eco.odb
touch-top:     $(TOP)/5_4_touch.odb
final-top:     $(TOP)/final.odb
gds-top:       $(TOP)/final.gds

DEC_VIEWS := $(DEC)/mullion_dec.lef $(DEC)/mullion_dec_slow.lib $(DEC)/mullion_dec_fast.lib \
    $(DEC)/mullion_dec_typical.lib

TOP_SYNTH_IN := flow/synth.tcl $(TOP_RTL) $(DEC_PORTS) $(SLOW_LIB) $(SRAM_LIB)
$(TOP)/synth.stamp: $(TOP_SYNTH_IN) FORCE
	$(call stamp,$(TOP_SYNTH_IN),$(TOP_RTL) $(DEC_PORTS))
$(TOP)/synth.v: $(TOP)/synth.stamp
	env LEVEL=mullion_t1 LEVEL_DIR=$(TOP) SYNTH_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) \
	    RTL_FILES="$(TOP_RTL)" BLACKBOX_FILES="$(DEC_PORTS)" $(run_yosys)

TOP_ENV_EARLY := $(call top_env,$(DEC_EARLY))
TOP_ENV       := $(call top_env,$(DEC))

TOP_COMMON_EARLY := flow/load.tcl $(TOP_SDC) $(TECH_LEF) $(SC_LEF) $(SLOW_LIB) $(FAST_LIB) \
    $(SRAM_LEF) $(SRAM_LIB) $(DEC_EARLY_VIEWS)
TOP_COMMON := flow/load.tcl $(TOP_SDC) $(TECH_LEF) $(SC_LEF) $(SLOW_LIB) $(FAST_LIB) \
    $(SRAM_LEF) $(SRAM_LIB) $(DEC_VIEWS)

TOP_FLOORPLAN_IN := $(TOP_COMMON_EARLY) flow/mullion_t1/floorplan.tcl $(TOP)/synth.v
$(TOP)/2_floorplan.stamp: $(TOP_FLOORPLAN_IN) FORCE
	$(call stamp,$(TOP_FLOORPLAN_IN),$(TOP_ENV_EARLY))
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	env $(TOP_ENV_EARLY) $(call run_openroad,flow/mullion_t1/floorplan.tcl,2_floorplan)

TOP_PDN_IN := $(TOP_COMMON_EARLY) flow/mullion_t1/pdn.tcl $(TOP)/2_floorplan.odb
$(TOP)/2_pdn.stamp: $(TOP_PDN_IN) FORCE
	$(call stamp,$(TOP_PDN_IN),$(TOP_ENV_EARLY))
$(TOP)/2_pdn.odb: $(TOP)/2_pdn.stamp
	env $(TOP_ENV_EARLY) $(call run_openroad,flow/mullion_t1/pdn.tcl,2_pdn)

TOP_PLACE_IN := $(TOP_COMMON_EARLY) flow/place.tcl flow/mullion_t1/capture.tcl flow/mullion_t1/merge.tcl \
    flow/sites.tcl flow/mullion_t1/reset.tcl flow/mullion_t1/reset_lane.tcl \
    flow/mullion_t1/lane.tcl flow/mullion_t1/pin_buffers.tcl flow/scan.tcl $(TOP)/2_pdn.odb
$(TOP)/3_place.stamp: $(TOP_PLACE_IN) FORCE
	$(call stamp,$(TOP_PLACE_IN),$(TOP_ENV_EARLY))
$(TOP)/3_place.odb $(TOP)/3_place.def &: $(TOP)/3_place.stamp
	env $(TOP_ENV_EARLY) $(call run_openroad,flow/place.tcl,3_place)

TOP_CTS_IN := $(TOP_COMMON_EARLY) flow/cts.tcl flow/clock_groups.tcl flow/mullion_t1/clock.tcl \
    flow/mullion_t1/view_latency.tcl $(TOP)/3_place.odb
$(TOP)/4_cts.stamp: $(TOP_CTS_IN) FORCE
	$(call stamp,$(TOP_CTS_IN),$(TOP_ENV_EARLY))
$(TOP)/4_cts.odb: $(TOP)/4_cts.stamp
	env $(TOP_ENV_EARLY) $(call run_openroad,flow/cts.tcl,4_cts)

# The top's global routes take met5 over the blocks, and the trunk's nets
# then take guides of their own on met5 (flow/mullion_t1/trunk_routes.tcl).
TOP_SESSION := flow/mullion_t1/session.tcl flow/mullion_t1/trunk.tcl
TOP_GRT_IN := $(TOP_COMMON_EARLY) $(TOP_SESSION) flow/routing.tcl flow/global_route.tcl \
    flow/mullion_t1/trunk_routes.tcl $(TOP)/4_cts.odb
$(TOP)/5_1_grt.stamp: $(TOP_GRT_IN) FORCE
	$(call stamp,$(TOP_GRT_IN),$(TOP_ENV_EARLY))
$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.stamp
	env $(TOP_ENV_EARLY) $(call run_top,flow/global_route.tcl,5_1_grt)
	env $(TOP_ENV_EARLY) $(call run_openroad,flow/mullion_t1/trunk_routes.tcl,5_1_trunk)

TOP_ROUTE_IN := $(TOP_COMMON_EARLY) $(TOP_SESSION) flow/routing.tcl flow/detail_route.tcl $(TOP)/5_1_grt.odb
$(TOP)/5_2_route.stamp: $(TOP_ROUTE_IN) FORCE
	$(call stamp,$(TOP_ROUTE_IN),$(TOP_ENV_EARLY))
$(TOP)/5_2_route.odb: $(TOP)/5_2_route.stamp
	env $(TOP_ENV_EARLY) $(call run_top,flow/detail_route.tcl,5_2_route)

TOP_ECO_IN := $(TOP_COMMON) $(TOP_SESSION) flow/routing.tcl flow/extract.tcl $(RCX_RULES) flow/eco.tcl \
    flow/mullion_t1/clock_match.tcl flow/mullion_t1/view_latency.tcl flow/clock_groups.tcl $(TOP)/5_2_route.odb
$(TOP)/5_3_eco.stamp: $(TOP_ECO_IN) FORCE
	$(call stamp,$(TOP_ECO_IN),$(TOP_ENV) $(ECO_SPEF_DIR))
$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.stamp
	env $(TOP_ENV) RCX_RULES_DIR=$(RCX_RULES_DIR) STAGE=5_2_route $(call run_openroad,flow/extract.tcl,5_2_extract)
	env $(TOP_ENV) ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_INPUT=5_2_route ECO_STAGE=5_3_eco \
	    $(call run_top,flow/eco.tcl,5_3_eco)

TOP_MODES := bist shift

TOP_ECO2_IN := $(TOP_COMMON) $(TOP_SESSION) flow/routing.tcl flow/extract.tcl $(RCX_RULES) flow/eco.tcl flow/mode_hold.tcl \
    flow/mullion_t1/clock_match.tcl flow/mullion_t1/view_latency.tcl flow/clock_groups.tcl \
    $(foreach mode,$(TOP_MODES),constraints/mullion_t1.$(mode).sdc) $(TOP)/5_3_eco.odb
$(TOP)/5_4_eco.stamp: $(TOP_ECO2_IN) FORCE
	$(call stamp,$(TOP_ECO2_IN),$(TOP_ENV) $(TOP_MODES))
$(TOP)/5_4_eco.odb: $(TOP)/5_4_eco.stamp
	env $(TOP_ENV) RCX_RULES_DIR=$(RCX_RULES_DIR) STAGE=5_3_eco $(call run_openroad,flow/extract.tcl,5_3_extract)
	env $(TOP_ENV) ECO_SPEF_DIR= ECO_INPUT=5_3_eco ECO_STAGE=5_4_eco_func $(call run_top,flow/eco.tcl,5_4_eco)
	input=5_4_eco_func; \
	for mode in $(TOP_MODES); do \
	    env $(TOP_ENV) RCX_RULES_DIR=$(RCX_RULES_DIR) STAGE=$$input $(call run_openroad,flow/extract.tcl,5_4_extract_$$mode) || exit 1; \
	    env $(TOP_ENV) SDC_FILE=constraints/mullion_t1.$$mode.sdc MODE=$$mode MODE_INPUT=$$input MODE_STAGE=5_4_eco_$$mode \
	        $(call run_top,flow/mode_hold.tcl,5_4_hold_$$mode) || exit 1; \
	    input=5_4_eco_$$mode; \
	done; \
	cp $(TOP)/$$input.odb $@

# The last repairs, routed in place (touch.tcl). A trial outside the
# chain: its routes in place opened six of the trunk's nets with its slew
# repair (R34) and without it (R35), so the abutment stage reads the
# second ECO round. make touch-top builds it as R35 ran it.
TOP_TOUCH_IN := $(TOP_COMMON) flow/routing.tcl flow/extract.tcl $(RCX_RULES) flow/mullion_t1/touch.tcl \
    flow/mullion_t1/reset_bound.tcl flow/mullion_t1/view_latency.tcl $(TOP)/5_4_eco.odb
$(TOP)/5_4_touch.stamp: $(TOP_TOUCH_IN) FORCE
	$(call stamp,$(TOP_TOUCH_IN),$(TOP_ENV))
$(TOP)/5_4_touch.odb: $(TOP)/5_4_touch.stamp
	env $(TOP_ENV) RCX_RULES_DIR=$(RCX_RULES_DIR) STAGE=5_4_eco $(call run_openroad,flow/extract.tcl,5_4_extract)
	env $(TOP_ENV) TOUCH_INPUT=5_4_eco TOUCH_STAGE=5_4_touch TOUCH_SLEW=0 TOUCH_ANTENNA_PASSES=1 \
	    $(call run_openroad,flow/mullion_t1/touch.tcl,5_4_touch)

TOP_ABUT_IN := $(TOP_COMMON) $(TOP_SESSION) flow/routing.tcl flow/abutment.tcl $(TOP)/5_4_eco.odb
$(TOP)/5_5_abutment.stamp: $(TOP_ABUT_IN) FORCE
	$(call stamp,$(TOP_ABUT_IN),$(TOP_ENV))
$(TOP)/5_5_abutment.odb: $(TOP)/5_5_abutment.stamp
	env $(TOP_ENV) ABUT_INPUT=5_4_eco $(call run_top,flow/abutment.tcl,5_5_abutment)

# Port paths that the ECO rounds' hold repairs left short of setup or hold
# are mended on the extracted wires (flow/mullion_t1/ports.tcl).
# The partition's mean register latency at each corner goes with them, so
# that the hold repair also meets the strip's flat port reference. The
# stage runs twice, the second time on the first one's extracted routes,
# because the antenna passes of the first put diodes on long nets, whose
# far diodes then see the slew of the whole wire (R49: 92 pins on four
# nets).
TOP_PORTS_IN := $(TOP_COMMON) $(TOP_SESSION) flow/routing.tcl flow/extract.tcl $(RCX_RULES) flow/drive_strength.tcl \
    flow/mullion_t1/ports.tcl flow/mullion_t1/partition_latency.tcl $(DEC_SDC) $(DEC)/final.v \
    $(DEC)/final_slow.spef $(DEC)/final_fast.spef $(TOP)/5_5_abutment.odb
$(TOP)/5_6_ports.stamp: $(TOP_PORTS_IN) FORCE
	$(call stamp,$(TOP_PORTS_IN),$(TOP_ENV) ports passes 2)
$(TOP)/5_6_ports.odb: $(TOP)/5_6_ports.stamp
	for corner in slow fast; do \
	    lib=$(SLOW_LIB); [ $$corner = fast ] && lib=$(FAST_LIB); \
	    env CELL_LIB=$$lib DEC_NETLIST=$(DEC)/final.v DEC_SPEF=$(DEC)/final_$$corner.spef DEC_SDC=$(DEC_SDC) \
	        OUTPUT=$(TOP)/partition_latency_$$corner.txt \
	        $(STA) -no_init -no_splash -exit flow/mullion_t1/partition_latency.tcl > $(TOP)/logs/partition_latency_$$corner.log 2>&1 || exit 1; \
	done
	env $(TOP_ENV) RCX_RULES_DIR=$(RCX_RULES_DIR) STAGE=5_5_abutment $(call run_openroad,flow/extract.tcl,5_5_extract)
	env $(TOP_ENV) PORTS_INPUT=5_5_abutment PORTS_STAGE=5_6_ports_1 $(call run_top,flow/mullion_t1/ports.tcl,5_6_ports_1)
	env $(TOP_ENV) RCX_RULES_DIR=$(RCX_RULES_DIR) STAGE=5_6_ports_1 $(call run_openroad,flow/extract.tcl,5_6_ports_1_extract)
	env $(TOP_ENV) PORTS_INPUT=5_6_ports_1 PORTS_STAGE=5_6_ports $(call run_top,flow/mullion_t1/ports.tcl,5_6_ports)

TOP_FINAL_IN := $(TOP_COMMON) flow/final.tcl flow/extract.tcl $(RCX_RULES) $(TOP)/5_6_ports.odb
$(TOP)/final.stamp: $(TOP_FINAL_IN) FORCE
	$(call stamp,$(TOP_FINAL_IN),$(TOP_ENV))
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(TOP)/final_slow.spef $(TOP)/final_fast.spef &: $(TOP)/final.stamp
	env $(TOP_ENV) FINAL_INPUT=5_6_ports $(call run_openroad,flow/final.tcl,6_final)
	env $(TOP_ENV) RCX_RULES_DIR=$(RCX_RULES_DIR) STAGE=final $(call run_openroad,flow/extract.tcl,6_extract)

TOP_GDS_IN := flow/gds.py $(TOP)/final.def $(TECH_LEF) $(SC_LEF) $(SC_GDS) $(SRAM_LEF) $(SRAM_KIT_GDS) \
    $(DEC)/mullion_dec.lef $(DEC)/final.gds
$(TOP)/gds.stamp: $(TOP_GDS_IN) FORCE
	$(call stamp,$(TOP_GDS_IN))
$(TOP)/final.gds: $(TOP)/gds.stamp
	$(PYTHON_EXE) flow/gds.py $(TOP)/final.def mullion_t1 $@ --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(DEC)/mullion_dec.lef \
	    --gds $(SC_GDS) $(SRAM_KIT_GDS) $(DEC)/final.gds > $(TOP)/logs/gds.log

TOP_IMAGE_IN := flow/image.py $(TOP)/3_place.def $(SRAM_LEF) $(DEC_EARLY)/mullion_dec.lef
$(TOP)/3_place_image.stamp: $(TOP_IMAGE_IN) FORCE
	$(call stamp,$(TOP_IMAGE_IN))
$(TOP)/3_place.png: $(TOP)/3_place_image.stamp
	$(PYTHON_EXE) flow/image.py $(TOP)/3_place.def $@ $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(DEC_EARLY)/mullion_dec.lef

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF ?= build/handoff

# Both corners' parasitics go with each netlist, since the hand-off SPEF of
# final.tcl is the nominal one and timing is signed off at ss and ff.
HANDOFF_FILES := \
    $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(TOP)/final_slow.spef $(TOP)/final_fast.spef \
    $(DEC)/final.gds $(DEC)/final.v $(DEC)/final.spef $(DEC)/final_slow.spef $(DEC)/final_fast.spef \
    $(DEC)/mullion_dec.lef $(DEC)/mullion_dec_slow.lib $(DEC)/mullion_dec_fast.lib \
    $(DEC)/mullion_dec_typical.lib $(SRAM_LIB) $(SRAM_LEF)

.PHONY: handoff handoff-script signoff
handoff: $(HANDOFF_FILES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/mullion_t1 $(HANDOFF)/mullion_dec $(HANDOFF)/sram
	cp $(TOP)/final.gds $(HANDOFF)/mullion_t1/mullion_t1.gds
	cp $(TOP)/final.v $(HANDOFF)/mullion_t1/mullion_t1.v
	cp $(TOP)/final.spef $(HANDOFF)/mullion_t1/mullion_t1.spef
	cp $(TOP)/final_slow.spef $(HANDOFF)/mullion_t1/mullion_t1_slow.spef
	cp $(TOP)/final_fast.spef $(HANDOFF)/mullion_t1/mullion_t1_fast.spef
	cp constraints/mullion_t1.*.sdc $(HANDOFF)/mullion_t1/
	cp $(DEC)/final.gds $(HANDOFF)/mullion_dec/mullion_dec.gds
	cp $(DEC)/final.v $(HANDOFF)/mullion_dec/mullion_dec.v
	cp $(DEC)/final.spef $(HANDOFF)/mullion_dec/mullion_dec.spef
	cp $(DEC)/final_slow.spef $(HANDOFF)/mullion_dec/mullion_dec_slow.spef
	cp $(DEC)/final_fast.spef $(HANDOFF)/mullion_dec/mullion_dec_fast.spef
	cp $(DEC)/mullion_dec.lef $(DEC)/mullion_dec_*.lib $(HANDOFF)/mullion_dec/
	cp constraints/mullion_dec.*.sdc $(HANDOFF)/mullion_dec/
	cp $(SRAM_LIB) $(SRAM_LEF) $(HANDOFF)/sram/
	$(MAKE) HANDOFF=$(HANDOFF) handoff-script handoff-sdc
	ls -l $(HANDOFF)/*
	$(MAKE) HANDOFF=$(HANDOFF) handoff-check

# The flat OpenSTA script of the hand-off, from its template with the kit's
# cell views filled in.
handoff-script: scripts/read_strip.tcl.in
	mkdir -p $(HANDOFF)
	sed -e 's|@SLOW_LIB@|$(SLOW_LIB)|' -e 's|@FAST_LIB@|$(FAST_LIB)|' -e 's|@SRAM@|$(SRAM)|' \
	    scripts/read_strip.tcl.in > $(HANDOFF)/read_strip.tcl
	! grep -n '@[A-Z_]*@' $(HANDOFF)/read_strip.tcl

# The strip's constraints as read in each mode and corner, with the
# reference pins of their port budgets resolved, so that a tool without the
# sign-off's SDC library can read them. Each session also reports the flat
# timing of its mode and corner.
HANDOFF_CHECKS := build/handoff_checks
HANDOFF_MODES  := func bist shift

.PHONY: handoff-sdc handoff-check
handoff-sdc:
	@mkdir -p $(HANDOFF_CHECKS) $(HANDOFF)/mullion_t1/resolved
	for mode in $(HANDOFF_MODES); do \
	    for corner in slow fast; do \
	        log=$(HANDOFF_CHECKS)/read_strip_$${mode}_$$corner.log; \
	        env MODE=$$mode CORNER=$$corner WRITE_SDC=$(HANDOFF)/mullion_t1/resolved/mullion_t1.$$mode.$$corner.sdc \
	            $(STA) -no_init -no_splash -threads $(THREADS) -exit $(HANDOFF)/read_strip.tcl > $$log 2>&1 || exit 1; \
	        grep -q "^tns max" $$log || { echo "handoff-sdc: no report in $$log"; exit 1; }; \
	        echo "$$mode $$corner $$(grep -E '^(worst slack|tns)' $$log | tr '\n' ' ')"; \
	    done; \
	done

# The resolved constraints of func at ss must time the strip exactly as
# the SDC that they came from, and a copy with the core clock at 11 ns must
# not. A copy of the script that reads the partition's Liberty view beside
# its netlist must stop.
slack_lines = grep -E '^(worst slack|tns)' $(HANDOFF_CHECKS)/$(1).log > $(HANDOFF_CHECKS)/$(1).slack

handoff-check:
	@mkdir -p $(HANDOFF_CHECKS)
	env MODE=func CORNER=slow SDC=$(HANDOFF)/mullion_t1/resolved/mullion_t1.func.slow.sdc \
	    $(STA) -no_init -no_splash -threads $(THREADS) -exit $(HANDOFF)/read_strip.tcl > $(HANDOFF_CHECKS)/resolved.log 2>&1
	$(call slack_lines,read_strip_func_slow)
	$(call slack_lines,resolved)
	diff $(HANDOFF_CHECKS)/read_strip_func_slow.slack $(HANDOFF_CHECKS)/resolved.slack
	sed 's/-name clk_core -period 12.0000/-name clk_core -period 11.0000/' \
	    $(HANDOFF)/mullion_t1/resolved/mullion_t1.func.slow.sdc > $(HANDOFF_CHECKS)/resolved_fault.sdc
	! cmp -s $(HANDOFF)/mullion_t1/resolved/mullion_t1.func.slow.sdc $(HANDOFF_CHECKS)/resolved_fault.sdc
	env MODE=func CORNER=slow SDC=$(abspath $(HANDOFF_CHECKS))/resolved_fault.sdc \
	    $(STA) -no_init -no_splash -threads $(THREADS) -exit $(HANDOFF)/read_strip.tcl > $(HANDOFF_CHECKS)/resolved_fault.log 2>&1
	$(call slack_lines,resolved_fault)
	! diff $(HANDOFF_CHECKS)/read_strip_func_slow.slack $(HANDOFF_CHECKS)/resolved_fault.slack
	sed -e 's|^set here .*|set here $(abspath $(HANDOFF))|' \
	    -e 's|^    read_verilog \$$here/mullion_dec/mullion_dec.v|    read_liberty $$here/mullion_dec/mullion_dec_$$corner.lib\n&|' \
	    $(HANDOFF)/read_strip.tcl > $(HANDOFF_CHECKS)/read_strip_fault.tcl
	grep -B1 'read_verilog .here/mullion_dec/' $(HANDOFF_CHECKS)/read_strip_fault.tcl | grep -q read_liberty
	! env MODE=func CORNER=slow $(STA) -no_init -no_splash -threads $(THREADS) -exit $(HANDOFF_CHECKS)/read_strip_fault.tcl \
	    > $(HANDOFF_CHECKS)/read_strip_fault.log 2>&1
	grep -q "u_dec0 is not linked to the partition's netlist view" $(HANDOFF_CHECKS)/read_strip_fault.log

# Pin tables of doc/integration.rst, from the top's routed database and the
# partition's abstract. PIN_RUN names the run that they belong to. A copy
# without the partition's clock pin must then fail.
PIN_TOP_ODB ?= $(TOP)/final.odb
PIN_DEC_LEF ?= $(DEC)/mullion_dec.lef
PIN_RUN     ?=

.PHONY: pin-tables
pin-tables:
	test -n "$(PIN_RUN)" || { echo "pin-tables: PIN_RUN must name the run of the layouts"; exit 1; }
	$(OPENROAD) -python -exit scripts/pin_table.py --top-odb $(PIN_TOP_ODB) --partition-lef $(PIN_DEC_LEF) \
	    --run $(PIN_RUN) --section 2 --out doc/pins.rst
	@mkdir -p $(HANDOFF_CHECKS)
	! $(OPENROAD) -python -exit scripts/pin_table.py --top-odb $(PIN_TOP_ODB) --partition-lef $(PIN_DEC_LEF) \
	    --run $(PIN_RUN) --out $(HANDOFF_CHECKS)/pins_fault.rst --fault drop-pin > $(HANDOFF_CHECKS)/pins_fault.log 2>&1
	grep -q "^pin_table: mullion_dec has 0 pins for clk_core, expected 1" $(HANDOFF_CHECKS)/pins_fault.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from its sources to GDS, then the sign-off command on the
# partition and the top, then the project's own checks. Every step runs,
# and the target fails at the end if any of them failed.

signoff: handoff
	status=0; \
	$(SIGNOFF) run signoff/mullion_dec.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/mullion_t1.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks on the final layouts
# ----------------------------------------------------------------------------

# Flat timing across both levels reads the netlists and parasitics that the
# sign-off runs wrote, so it follows them.
.PHONY: own-checks flat-timing
flat-timing:
	env PDK_ROOT=$(PDK_ROOT) SRAM_LIB=$(SRAM_LIB) sh scripts/flat_timing.sh

# Scan shift through every chain and the four-state reset run, each on the
# final netlists, and each once more on a damaged copy that must fail.
.PHONY: scan-sim capture-sim reset-sim
scan-sim:
	@mkdir -p build/gate_sim
	$(PYTHON_EXE) scripts/gate_sim.py shift mullion_dec --stage final
	$(PYTHON_EXE) scripts/gate_sim.py shift mullion_t1 --stage final
	! $(PYTHON_EXE) scripts/gate_sim.py shift mullion_dec --stage final --fault cut \
	    --out build/gate_sim/shift_fault > build/gate_sim/shift_fault.log
	grep -q "^CHAIN 0 .* FAIL$$" build/gate_sim/shift_fault.log

# Capture through every chain against the zero-delay reference of the
# synthesized netlists, and on the partition once with a flipped expected bit
# and once with a held D pin, both of which must fail.
capture-sim:
	@mkdir -p build/gate_sim
	$(PYTHON_EXE) scripts/gate_sim.py capture mullion_dec --stage final --patterns 8
	$(PYTHON_EXE) scripts/gate_sim.py capture mullion_t1 --stage final --patterns 4
	! $(PYTHON_EXE) scripts/gate_sim.py capture mullion_dec --stage final --patterns 1 --fault flip \
	    --out build/gate_sim/capture_flip > build/gate_sim/capture_flip.log
	grep -q "^CHAIN 0 .* FAIL$$" build/gate_sim/capture_flip.log
	! $(PYTHON_EXE) scripts/gate_sim.py capture mullion_dec --stage final --patterns 1 --fault stuck \
	    --out build/gate_sim/capture_stuck > build/gate_sim/capture_stuck.log
	grep -q "^CHAIN 0 .* FAIL$$" build/gate_sim/capture_stuck.log

reset-sim:
	@mkdir -p build/gate_sim
	$(PYTHON_EXE) scripts/gate_sim.py reset mullion_t1 --stage final
	! $(PYTHON_EXE) scripts/gate_sim.py reset mullion_t1 --stage final --fault x \
	    --out build/gate_sim/reset_fault > build/gate_sim/reset_fault.log
	grep -q "^UNKNOWN reg_ack" build/gate_sim/reset_fault.log

# Antenna ratios on each level's GDS with the macros' own metal and gates,
# which check_antennas reads only from their LEF. Then four small layouts:
# a short wire and a diode joined on met1 must pass, a long met4 wire on a
# gate and the diode joined only through met5 must fail.
.PHONY: antenna-gds
antenna-gds:
	@mkdir -p build/antenna
	$(PYTHON_EXE) scripts/check_antenna_gds.py $(DEC)/final.gds mullion_dec --out build/antenna \
	    --def $(DEC)/final.def --lef $(SC_LEF) --threads 8
	$(PYTHON_EXE) scripts/check_antenna_gds.py $(TOP)/final.gds mullion_t1 --out build/antenna \
	    --def $(TOP)/final.def --lef $(SC_LEF) $(SRAM_LEF) $(DEC)/mullion_dec.lef --threads 8
	$(PYTHON_EXE) scripts/antenna_gds_case.py build/antenna/case
	for case in short_wire diode_low; do \
	    $(PYTHON_EXE) scripts/check_antenna_gds.py build/antenna/case/$$case.gds antenna_case \
	        --out build/antenna/case/$$case || exit 1; \
	done
	for case in long_wire diode_high; do \
	    ! $(PYTHON_EXE) scripts/check_antenna_gds.py build/antenna/case/$$case.gds antenna_case \
	        --out build/antenna/case/$$case > build/antenna/case/$$case.log || exit 1; \
	    grep -q "^FAIL  met4  1 nets over the limit$$" build/antenna/case/$$case.log || exit 1; \
	done

own-checks:
	status=0; \
	$(OPENROAD) -python -exit scripts/check_floorplan.py mullion_dec --odb $(DEC)/final.odb || status=1; \
	$(OPENROAD) -python -exit scripts/check_floorplan.py mullion_t1 --odb $(TOP)/final.odb \
	    --partition-odb $(DEC)/final.odb || status=1; \
	python3 scripts/check_ir_split.py || status=1; \
	$(MAKE) antenna-gds || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) capture-sim || status=1; \
	$(MAKE) reset-sim || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean:
	rm -rf $(DEC) $(TOP) build/sram

include test.mk
