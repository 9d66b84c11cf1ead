# Build of both levels

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.ONESHELL:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
export FLOW_HOME THREADS
export TMPDIR := /tmp

YOSYS ?= yosys
OPENROAD ?= openroad
TOOL_VERSIONS := $(shell $(YOSYS) -V) $(shell $(OPENROAD) -version)

# Sources by level
# Synthesis reads the cell versions of the wrappers in flow/cells instead of their models.
CELL_FILES := $(sort $(wildcard flow/cells/*.sv))
CELL_MODELS := $(patsubst flow/cells/%,rtl/common/%,$(CELL_FILES))
COMMON_RTL := $(filter-out $(CELL_MODELS),$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/mem/*.sv rtl/lane/*.sv rtl/link/*.sv rtl/wcb/*.sv rtl/ahb/*.sv rtl/*.sv))

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
CLOCK_PERIOD_PS := 1000

# Constraints of the functional mode
sdc = constraints/$(1).func.sdc

# Run a stage when the content of its inputs or its settings changed
# $(1) level, $(2) stage, $(3) input files, $(4) settings, $(5) output, $(6) command
define stage
	@mkdir -p build/$(1)/reports build/$(1)/logs
	stamp=build/$(1)/$(2).stamp
	hash=$$( { echo '$(4) $(TOOL_VERSIONS)'; sha256sum $(3); } | sha256sum | cut -d' ' -f1 )
	if [[ -f build/$(1)/$(5) && -f $$stamp && "$$(cat $$stamp)" == "$$hash" ]]; then
	  echo "$(2) $(1): inputs unchanged, keeping build/$(1)/$(5)"
	else
	  echo "$(2) $(1): running, log in build/$(1)/logs/$(2).log"
	  rm -f $$stamp
	  start=$$(date +%s)
	  ( $(6) ) > build/$(1)/logs/$(2).log 2>&1 || { tail -20 build/$(1)/logs/$(2).log; exit 1; }
	  seconds=$$(( $$(date +%s) - start ))
	  echo "$(2) $(1): done in $$seconds s"
	  echo "$(2) $$seconds s" >> build/$(1)/reports/run_times.txt
	  echo $$hash > $$stamp
	fi
endef

openroad_env = LEVEL=$(1) BUILD_DIR=build/$(1) SDC_FILE=$(call sdc,$(1))
openroad_run = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all place model lane-view sram-views ci lint
.PHONY: synth-rx_lane floorplan-rx_lane place-rx_lane
.PHONY: synth-cxl_rx_wcb floorplan-cxl_rx_wcb place-cxl_rx_wcb

all: place sram-views

place: place-rx_lane place-cxl_rx_wcb

model:
	bash murphi/run_models.sh

# Checks run by CI
ci:
	bash scripts/ci.sh

lint:
	bash scripts/lint.sh

# Synthesis
synth-rx_lane:
	$(call stage,rx_lane,synth,$(LANE_RTL) $(CELL_FILES) flow/synth.tcl flow/lib/libraries.tcl,\
	  $(CLOCK_PERIOD_PS),1_synth.v,\
	  DESIGN=rx_lane OUT_DIR=build/rx_lane BLACKBOXES= CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  RTL_FILES="$(LANE_RTL) $(CELL_FILES)" $(YOSYS) -c flow/synth.tcl)

synth-cxl_rx_wcb:
	$(call stage,cxl_rx_wcb,synth,$(TOP_RTL) $(CELL_FILES) flow/synth.tcl flow/lib/libraries.tcl,\
	  $(CLOCK_PERIOD_PS) rx_lane,1_synth.v,\
	  DESIGN=cxl_rx_wcb OUT_DIR=build/cxl_rx_wcb BLACKBOXES=rx_lane CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  RTL_FILES="$(TOP_RTL) $(CELL_FILES)" $(YOSYS) -c flow/synth.tcl)

# Floorplan, power grid and scan swap
# Both levels size their outlines from both synthesis reports.
floorplan-rx_lane: synth-rx_lane synth-cxl_rx_wcb
	$(call stage,rx_lane,floorplan,build/rx_lane/1_synth.v build/rx_lane/reports/synth_stat.txt \
	  build/cxl_rx_wcb/reports/synth_stat.txt $(call sdc,rx_lane) $(FLOW_LIB) flow/scan_swap.tcl \
	  flow/rx_lane/setup.tcl flow/rx_lane/floorplan.tcl flow/rx_lane/clock.tcl,\
	  $(THREADS),2_floorplan.odb,\
	  $(call openroad_env,rx_lane) $(openroad_run) flow/lib/stage_floorplan.tcl)

floorplan-cxl_rx_wcb: synth-cxl_rx_wcb synth-rx_lane lane-view
	$(call stage,cxl_rx_wcb,floorplan,build/cxl_rx_wcb/1_synth.v build/cxl_rx_wcb/reports/synth_stat.txt \
	  build/rx_lane/reports/synth_stat.txt build/rx_lane/views/rx_lane.lef build/rx_lane/views/rx_lane_SS.lib \
	  $(call sdc,cxl_rx_wcb) $(FLOW_LIB) flow/scan_swap.tcl \
	  flow/cxl_rx_wcb/setup.tcl flow/cxl_rx_wcb/floorplan.tcl flow/cxl_rx_wcb/clock.tcl,\
	  $(THREADS),2_floorplan.odb,\
	  $(call openroad_env,cxl_rx_wcb) $(openroad_run) flow/lib/stage_floorplan.tcl)

# Global placement, scan stitching, repair and legal placement
place-rx_lane: floorplan-rx_lane
	$(call stage,rx_lane,place,build/rx_lane/2_floorplan.odb $(call sdc,rx_lane) $(FLOW_LIB) \
	  flow/scan_stitch.tcl flow/rx_lane/setup.tcl flow/rx_lane/clock.tcl flow/rx_lane/eco.tcl,\
	  $(THREADS),3_place.odb,\
	  $(call openroad_env,rx_lane) $(openroad_run) flow/lib/stage_place.tcl \
	  && $(call openroad_env,rx_lane) timeout 600 xvfb-run -a $(OPENROAD) -no_init -no_splash -gui -exit flow/lib/image.tcl)

place-cxl_rx_wcb: floorplan-cxl_rx_wcb
	$(call stage,cxl_rx_wcb,place,build/cxl_rx_wcb/2_floorplan.odb build/rx_lane/views/rx_lane_SS.lib \
	  $(call sdc,cxl_rx_wcb) $(FLOW_LIB) \
	  flow/scan_stitch.tcl flow/cxl_rx_wcb/setup.tcl flow/cxl_rx_wcb/clock.tcl flow/cxl_rx_wcb/eco.tcl,\
	  $(THREADS),3_place.odb,\
	  $(call openroad_env,cxl_rx_wcb) $(openroad_run) flow/lib/stage_place.tcl \
	  && $(call openroad_env,cxl_rx_wcb) timeout 600 xvfb-run -a $(OPENROAD) -no_init -no_splash -gui -exit flow/lib/image.tcl)

# Lane views for the top
# Each corner is written in a session of its own, so no view takes another corner's delays.
lane-view: place-rx_lane
	$(call stage,rx_lane,views,build/rx_lane/3_place.odb $(call sdc,rx_lane) $(FLOW_LIB) \
	  flow/rx_lane/setup.tcl flow/rx_lane/clock.tcl,\
	  SS TT FF,views/rx_lane_FF.lib,\
	  for corner in SS TT FF; do \
	    $(call openroad_env,rx_lane) VIEW_CORNER=$$corner $(openroad_run) flow/lib/stage_views.tcl || exit 1; \
	  done)

# SRAM views for sign-off
# Sign-off counts the specification's power for each SRAM, so its copies of
# the kit's views carry no power of their own.
SRAM_LIBS := $(foreach master,fakeram7_256x256 fakeregfile_64x64 fakeregfile_32x46,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)

sram-views:
	$(call stage,sram,views,$(SRAM_LIBS) flow/lib/sram_views.tcl flow/lib/libraries.tcl,,fakeregfile_32x46.lib,\
	  tclsh flow/lib/sram_views.tcl build/sram)
