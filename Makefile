# ============================================================================
# Makefile
# Mullion-T1 implementation flow, partition and top
# ============================================================================

# ----------------------------------------------------------------------------
# Tools and kit
# ----------------------------------------------------------------------------

YOSYS      ?= yosys
OPENROAD   ?= openroad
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

# Floorplan settings, shared by both levels where the SRAM column sets them
DEC_UTILIZATION := 0.50
DEC_DENSITY     := 0.60
TOP_DENSITY     := 0.50
SRAM_HEIGHT     := 416.54
COLUMN_GAP      := 59.56

COMMON_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
    CORNERS="slow fast" SRAM_HEIGHT=$(SRAM_HEIGHT) COLUMN_GAP=$(COLUMN_GAP)

DEC_ENV = $(COMMON_ENV) LEVEL=mullion_dec LEVEL_DIR=$(DEC) SDC_FILE=$(DEC_SDC) \
    MACRO_LEFS="" SLOW_LIBS="$(SLOW_LIB)" FAST_LIBS="$(FAST_LIB)" TYPICAL_LIBS="$(TYPICAL_LIB)" \
    MAX_LAYER=met4 PLACE_DENSITY=$(DEC_DENSITY) DEC_UTILIZATION=$(DEC_UTILIZATION)

TOP_ENV = $(COMMON_ENV) LEVEL=mullion_t1 LEVEL_DIR=$(TOP) SDC_FILE=$(TOP_SDC) \
    MACRO_LEFS="$(SRAM_LEF) $(DEC)/mullion_dec.lef" \
    SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIB) $(DEC)/mullion_dec_slow.lib" \
    FAST_LIBS="$(FAST_LIB) $(SRAM_LIB) $(DEC)/mullion_dec_fast.lib" \
    MAX_LAYER=met5 PLACE_DENSITY=$(TOP_DENSITY)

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
run_yosys    = $(YOSYS) -q -l $(@D)/logs/synth.log -c flow/synth.tcl

.DELETE_ON_ERROR:
.PHONY: FORCE sram-views synth-dec floorplan-dec pdn-dec place-dec views-dec \
    synth-top floorplan-top pdn-top place-top clean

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
views-dec:     $(DEC)/mullion_dec.lef $(DEC)/mullion_dec_slow.lib $(DEC)/mullion_dec_fast.lib \
               $(DEC)/mullion_dec_typical.lib

DEC_SYNTH_IN := flow/synth.tcl $(DEC_RTL) $(SLOW_LIB) $(SRAM_LIB)
$(DEC)/synth.stamp: $(DEC_SYNTH_IN) FORCE
	$(call stamp,$(DEC_SYNTH_IN),$(DEC_RTL))
$(DEC)/synth.v: $(DEC)/synth.stamp
	env LEVEL=mullion_dec LEVEL_DIR=$(DEC) SYNTH_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) \
	    RTL_FILES="$(DEC_RTL)" BLACKBOX_FILES="" $(run_yosys)

# Every OpenROAD stage reads the views and the SDC again.
DEC_COMMON := flow/load.tcl $(DEC_SDC) $(TECH_LEF) $(SC_LEF) $(SLOW_LIB) $(FAST_LIB)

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

DEC_PLACE_IN := $(DEC_COMMON) flow/place.tcl $(DEC)/2_pdn.odb
$(DEC)/3_place.stamp: $(DEC_PLACE_IN) FORCE
	$(call stamp,$(DEC_PLACE_IN),$(DEC_ENV))
$(DEC)/3_place.odb $(DEC)/3_place.def &: $(DEC)/3_place.stamp
	env $(DEC_ENV) $(call run_openroad,flow/place.tcl,3_place)

DEC_IMAGE_IN := flow/image.py $(DEC)/3_place.def
$(DEC)/3_place_image.stamp: $(DEC_IMAGE_IN) FORCE
	$(call stamp,$(DEC_IMAGE_IN))
$(DEC)/3_place.png: $(DEC)/3_place_image.stamp
	$(PYTHON_EXE) flow/image.py $(DEC)/3_place.def $@ $(TECH_LEF) $(SC_LEF)

# Each timing view is written in a session with its corner alone, because
# with both loaded the fast view gets the slow clock-to-output delays.
DEC_VIEWS_IN := $(DEC_COMMON) flow/views.tcl flow/antenna.tcl $(DEC)/3_place.odb
$(DEC)/views.stamp: $(DEC_VIEWS_IN) FORCE
	$(call stamp,$(DEC_VIEWS_IN),$(DEC_ENV))
$(DEC)/mullion_dec.lef: $(DEC)/views.stamp
	env $(DEC_ENV) CORNERS=slow VIEW=lef STAGE=3_place $(call run_openroad,flow/views.tcl,views_lef)
$(DEC)/mullion_dec_slow.lib: $(DEC)/views.stamp
	env $(DEC_ENV) CORNERS=slow VIEW=lib STAGE=3_place $(call run_openroad,flow/views.tcl,views_slow)
$(DEC)/mullion_dec_fast.lib: $(DEC)/views.stamp
	env $(DEC_ENV) CORNERS=fast VIEW=lib STAGE=3_place $(call run_openroad,flow/views.tcl,views_fast)
$(DEC)/mullion_dec_typical.lib: $(DEC)/views.stamp
	env $(DEC_ENV) CORNERS=typical VIEW=lib STAGE=3_place $(call run_openroad,flow/views.tcl,views_typical)

# ----------------------------------------------------------------------------
# Top mullion_t1
# ----------------------------------------------------------------------------

synth-top:     $(TOP)/synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top:       $(TOP)/2_pdn.odb
place-top:     $(TOP)/3_place.odb $(TOP)/3_place.png

DEC_VIEWS := $(DEC)/mullion_dec.lef $(DEC)/mullion_dec_slow.lib $(DEC)/mullion_dec_fast.lib \
    $(DEC)/mullion_dec_typical.lib

TOP_SYNTH_IN := flow/synth.tcl $(TOP_RTL) $(DEC_PORTS) $(SLOW_LIB) $(SRAM_LIB)
$(TOP)/synth.stamp: $(TOP_SYNTH_IN) FORCE
	$(call stamp,$(TOP_SYNTH_IN),$(TOP_RTL) $(DEC_PORTS))
$(TOP)/synth.v: $(TOP)/synth.stamp
	env LEVEL=mullion_t1 LEVEL_DIR=$(TOP) SYNTH_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) \
	    RTL_FILES="$(TOP_RTL)" BLACKBOX_FILES="$(DEC_PORTS)" $(run_yosys)

TOP_COMMON := flow/load.tcl $(TOP_SDC) $(TECH_LEF) $(SC_LEF) $(SLOW_LIB) $(FAST_LIB) \
    $(SRAM_LEF) $(SRAM_LIB) $(DEC_VIEWS)

TOP_FLOORPLAN_IN := $(TOP_COMMON) flow/mullion_t1/floorplan.tcl $(TOP)/synth.v
$(TOP)/2_floorplan.stamp: $(TOP_FLOORPLAN_IN) FORCE
	$(call stamp,$(TOP_FLOORPLAN_IN),$(TOP_ENV))
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	env $(TOP_ENV) $(call run_openroad,flow/mullion_t1/floorplan.tcl,2_floorplan)

TOP_PDN_IN := $(TOP_COMMON) flow/mullion_t1/pdn.tcl $(TOP)/2_floorplan.odb
$(TOP)/2_pdn.stamp: $(TOP_PDN_IN) FORCE
	$(call stamp,$(TOP_PDN_IN),$(TOP_ENV))
$(TOP)/2_pdn.odb: $(TOP)/2_pdn.stamp
	env $(TOP_ENV) $(call run_openroad,flow/mullion_t1/pdn.tcl,2_pdn)

TOP_PLACE_IN := $(TOP_COMMON) flow/place.tcl $(TOP)/2_pdn.odb
$(TOP)/3_place.stamp: $(TOP_PLACE_IN) FORCE
	$(call stamp,$(TOP_PLACE_IN),$(TOP_ENV))
$(TOP)/3_place.odb $(TOP)/3_place.def &: $(TOP)/3_place.stamp
	env $(TOP_ENV) $(call run_openroad,flow/place.tcl,3_place)

TOP_IMAGE_IN := flow/image.py $(TOP)/3_place.def $(SRAM_LEF) $(DEC)/mullion_dec.lef
$(TOP)/3_place_image.stamp: $(TOP_IMAGE_IN) FORCE
	$(call stamp,$(TOP_IMAGE_IN))
$(TOP)/3_place.png: $(TOP)/3_place_image.stamp
	$(PYTHON_EXE) flow/image.py $(TOP)/3_place.def $@ $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(DEC)/mullion_dec.lef

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean:
	rm -rf $(DEC) $(TOP) build/sram

include test.mk
