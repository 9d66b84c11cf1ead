# Build of both levels

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.ONESHELL:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
export TMPDIR := /tmp

YOSYS ?= yosys
OPENROAD ?= openroad
# After the defaults, so that an unset OPENROAD is not exported empty
export FLOW_HOME THREADS OPENROAD
TOOL_VERSIONS := $(shell $(YOSYS) -V) $(shell $(OPENROAD) -version)

# Sources by level
# Synthesis reads the cell versions of the wrappers in flow/cells instead of their models.
CELL_FILES := $(sort $(wildcard flow/cells/*.sv))
CELL_MODELS := $(patsubst flow/cells/%,rtl/common/%,$(CELL_FILES))
COMMON_RTL := $(filter-out $(CELL_MODELS),$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/mem/*.sv rtl/lane/*.sv rtl/link/*.sv rtl/wcb/*.sv rtl/ahb/*.sv rtl/*.sv))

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
openroad_image = $(call openroad_env,$(1)) IMAGE_STAGE=$(2) timeout 600 xvfb-run -a $(OPENROAD) -no_init -no_splash -gui -exit flow/lib/image.tcl

# Flow files that every stage reads, and each level's own
FLOW_BASE := $(addprefix flow/lib/,platform.tcl libraries.tcl budget.tcl corners.tcl report.tcl vt.tcl)
level_base = $(FLOW_BASE) $(call sdc,$(1)) flow/$(1)/setup.tcl flow/$(1)/clock.tcl

# Lane views that the top reads
LANE_LEF := build/rx_lane/views/rx_lane.lef
LANE_LIBS := $(foreach corner,SS TT FF,build/rx_lane/views/rx_lane_$(corner).lib)
LANE_ESTIMATES := $(foreach corner,SS FF,build/rx_lane/estimate/rx_lane_$(corner).lib)

.PHONY: all place route gds views model sram-views ci lint signoff
.PHONY: $(foreach level,rx_lane cxl_rx_wcb,$(foreach step,synth floorplan place cts grt route eco final gds,$(step)-$(level)))
.PHONY: lane-view eco-pin-access

all: gds-cxl_rx_wcb views sram-views

place: place-rx_lane place-cxl_rx_wcb

route: final-rx_lane final-cxl_rx_wcb

gds: gds-rx_lane gds-cxl_rx_wcb

model:
	bash murphi/run_models.sh

# Every level to GDS, sign-off and the project's own checks
signoff:
	bash scripts/signoff.sh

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
	  build/cxl_rx_wcb/reports/synth_stat.txt $(call level_base,rx_lane) flow/lib/stage_floorplan.tcl \
	  flow/scan_swap.tcl flow/rx_lane/floorplan.tcl,\
	  $(THREADS),2_floorplan.odb,\
	  $(call openroad_env,rx_lane) $(openroad_run) flow/lib/stage_floorplan.tcl)

floorplan-cxl_rx_wcb: synth-cxl_rx_wcb synth-rx_lane lane-abstract lane-estimate
	$(call stage,cxl_rx_wcb,floorplan,build/cxl_rx_wcb/1_synth.v build/cxl_rx_wcb/reports/synth_stat.txt \
	  build/rx_lane/reports/synth_stat.txt $(LANE_LEF) $(call level_base,cxl_rx_wcb) \
	  flow/lib/stage_floorplan.tcl flow/scan_swap.tcl flow/cxl_rx_wcb/floorplan.tcl,\
	  $(THREADS),2_floorplan.odb,\
	  $(call openroad_env,cxl_rx_wcb) $(openroad_run) flow/lib/stage_floorplan.tcl)

# Global placement, scan stitching, repair and legal placement
place-rx_lane: floorplan-rx_lane
	$(call stage,rx_lane,place,build/rx_lane/2_floorplan.odb $(call level_base,rx_lane) \
	  flow/lib/stage_place.tcl flow/lib/image.tcl flow/scan_stitch.tcl flow/rx_lane/place_repair.tcl,\
	  $(THREADS),3_place.odb,\
	  $(call openroad_env,rx_lane) $(openroad_run) flow/lib/stage_place.tcl \
	  && $(call openroad_image,rx_lane,3_place))

place-cxl_rx_wcb: floorplan-cxl_rx_wcb lane-estimate
	$(call stage,cxl_rx_wcb,place,build/cxl_rx_wcb/2_floorplan.odb build/rx_lane/estimate/rx_lane_SS.lib \
	  $(call level_base,cxl_rx_wcb) flow/lib/stage_place.tcl flow/lib/image.tcl \
	  flow/scan_stitch.tcl flow/cxl_rx_wcb/place_repair.tcl,\
	  $(THREADS),3_place.odb,\
	  $(call openroad_env,cxl_rx_wcb) $(openroad_run) flow/lib/stage_place.tcl \
	  && $(call openroad_image,cxl_rx_wcb,3_place))

# Clock trees, with setup and hold repair
cts-rx_lane: place-rx_lane
	$(call stage,rx_lane,cts,build/rx_lane/3_place.odb $(call level_base,rx_lane) \
	  flow/lib/stage_cts.tcl flow/rx_lane/clock_tree.tcl,\
	  $(THREADS),4_cts.odb,\
	  $(call openroad_env,rx_lane) $(openroad_run) flow/lib/stage_cts.tcl)

cts-cxl_rx_wcb: place-cxl_rx_wcb lane-estimate
	$(call stage,cxl_rx_wcb,cts,build/cxl_rx_wcb/3_place.odb $(LANE_ESTIMATES) $(call level_base,cxl_rx_wcb) \
	  flow/lib/stage_cts.tcl flow/cxl_rx_wcb/clock_tree.tcl,\
	  $(THREADS),4_cts.odb,\
	  $(call openroad_env,cxl_rx_wcb) $(openroad_run) flow/lib/stage_cts.tcl)

# Global routing, with repair on the routed estimates
# The router writes a congestion report only when congestion is left, and the
# stage counts the report that it finds, so an earlier run's is removed.
grt-rx_lane: cts-rx_lane
	$(call stage,rx_lane,grt,build/rx_lane/4_cts.odb $(call level_base,rx_lane) flow/lib/stage_grt.tcl flow/lib/routes.tcl,\
	  $(THREADS),5_1_grt.odb,\
	  rm -f build/rx_lane/reports/5_1_congestion*.rpt \
	  && $(call openroad_env,rx_lane) $(openroad_run) flow/lib/stage_grt.tcl)

grt-cxl_rx_wcb: cts-cxl_rx_wcb
	$(call stage,cxl_rx_wcb,grt,build/cxl_rx_wcb/4_cts.odb $(LANE_ESTIMATES) $(call level_base,cxl_rx_wcb) \
	  flow/lib/stage_grt.tcl flow/lib/routes.tcl,\
	  $(THREADS),5_1_grt.odb,\
	  rm -f build/cxl_rx_wcb/reports/5_1_congestion*.rpt \
	  && $(call openroad_env,cxl_rx_wcb) $(openroad_run) flow/lib/stage_grt.tcl)

# Detailed routing
route-rx_lane: grt-rx_lane
	$(call stage,rx_lane,route,build/rx_lane/5_1_grt.odb $(call level_base,rx_lane) flow/lib/stage_route.tcl,\
	  $(THREADS),5_2_route.odb,\
	  $(call openroad_env,rx_lane) $(openroad_run) flow/lib/stage_route.tcl)

# The top routes its first three passes as one chunk and the rest as another,
# and saves the wires after each, so that a stopped route goes on from its last
# chunk. Those three passes take 30 to 45 minutes each at 8 threads, the later
# ones about five, and each chunk first spends about six minutes on pin access.
route-cxl_rx_wcb: grt-cxl_rx_wcb
	$(call stage,cxl_rx_wcb,route,build/cxl_rx_wcb/5_1_grt.odb $(call level_base,cxl_rx_wcb) \
	  flow/lib/stage_route_chunks.tcl flow/lib/route_chunk.tcl,\
	  $(THREADS) chunks of 3 62,5_2_route.odb,\
	  ROUTE_CHUNK_PASSES="3 62" $(call openroad_env,cxl_rx_wcb) $(openroad_run) flow/lib/stage_route_chunks.tcl)

# ECO on the routed database for the last timing misses
eco-rx_lane: route-rx_lane
	$(call stage,rx_lane,eco,build/rx_lane/5_2_route.odb $(call level_base,rx_lane) \
	  flow/lib/stage_eco.tcl flow/lib/eco_route.tcl flow/lib/routes.tcl flow/lib/clock_routes.tcl flow/rx_lane/eco.tcl,\
	  $(THREADS),5_3_eco.odb,\
	  $(call openroad_env,rx_lane) $(openroad_run) flow/lib/stage_eco.tcl)

# The top's ECO keeps the detailed wires of the nets that it leaves alone,
# so that its detailed route routes only the changed nets; it routes every
# net globally again after its edits. Its
# incremental global route took the changed nets round the cells that the
# others fill: on the top of a2a7815 a new buffer's net to two loads 80 um
# away spread its guides 43 um beyond their row, and the top went from
# -16.8 ps after its sizing to -159.9 ps, with slews of up to 1.33 ns.
eco-cxl_rx_wcb: route-cxl_rx_wcb lane-view
	$(call stage,cxl_rx_wcb,eco,build/cxl_rx_wcb/5_2_route.odb $(LANE_LIBS) $(call level_base,cxl_rx_wcb) \
	  flow/lib/stage_eco.tcl flow/lib/eco_route.tcl flow/lib/routes.tcl flow/lib/clock_routes.tcl flow/cxl_rx_wcb/eco.tcl,\
	  $(THREADS) full keep,5_3_eco.odb,\
	  ECO_GLOBAL_ROUTE=full ECO_KEEP_WIRES=1 $(call openroad_env,cxl_rx_wcb) $(openroad_run) flow/lib/stage_eco.tcl)

# The ECO's detailed route past pins without access point (DRT-1231), on the routed lane
eco-pin-access: route-rx_lane
	bash scripts/eco_pin_access.sh

# Fill, extraction, netlist and final reports
final-rx_lane: eco-rx_lane
	$(call stage,rx_lane,final,build/rx_lane/5_3_eco.odb $(call level_base,rx_lane) \
	  flow/lib/stage_final.tcl flow/lib/image.tcl,\
	  $(THREADS),6_final.odb,\
	  $(call openroad_env,rx_lane) $(openroad_run) flow/lib/stage_final.tcl \
	  && $(call openroad_image,rx_lane,6_final))

final-cxl_rx_wcb: eco-cxl_rx_wcb
	$(call stage,cxl_rx_wcb,final,build/cxl_rx_wcb/5_3_eco.odb $(LANE_LIBS) $(call level_base,cxl_rx_wcb) \
	  flow/lib/stage_final.tcl flow/lib/image.tcl,\
	  $(THREADS),6_final.odb,\
	  $(call openroad_env,cxl_rx_wcb) $(openroad_run) flow/lib/stage_final.tcl \
	  && $(call openroad_image,cxl_rx_wcb,6_final))

# GDS from the final DEF and the cell layouts
gds-rx_lane: final-rx_lane
	$(call stage,rx_lane,gds,build/rx_lane/6_final.def flow/lib/stream_gds.sh,\
	  ,6_final.gds,\
	  bash flow/lib/stream_gds.sh rx_lane)

gds-cxl_rx_wcb: final-cxl_rx_wcb gds-rx_lane
	$(call stage,cxl_rx_wcb,gds,build/cxl_rx_wcb/6_final.def build/rx_lane/6_final.gds $(LANE_LEF) \
	  flow/lib/stream_gds.sh,\
	  ,6_final.gds,\
	  bash flow/lib/stream_gds.sh cxl_rx_wcb rx_lane)

# Lane abstract for the top's floorplan
# The abstract blocks every lane layer over the whole outline, so it is the
# same from the placed lane as from the routed one.
lane-abstract: place-rx_lane
	$(call stage,rx_lane,abstract,build/rx_lane/3_place.odb $(FLOW_BASE) flow/lib/stage_abstract.tcl,\
	  ,views/rx_lane.lef,\
	  $(call openroad_env,rx_lane) $(openroad_run) flow/lib/stage_abstract.tcl)

# Lane timing estimates for the top's placement, trees and routing
# The lane's trees are built in the session only, so the top can go ahead
# while the lane is still being routed. The top's ECO and final stages read
# the routed lane's views.
lane-estimate: place-rx_lane
	$(call stage,rx_lane,estimate,build/rx_lane/3_place.odb $(call level_base,rx_lane) flow/lib/stage_views.tcl,\
	  SS FF,estimate/rx_lane_FF.lib,\
	  for corner in SS FF; do \
	    $(call openroad_env,rx_lane) VIEW_CORNER=$$corner VIEW_SOURCE=place $(openroad_run) flow/lib/stage_views.tcl || exit 1; \
	  done)

# Lane hand-off views from the routed lane
# Each corner is written in a session of its own, so no view takes another
# corner's delays.
lane-view: gds-rx_lane lane-abstract
	$(call stage,rx_lane,views,build/rx_lane/6_final.odb build/rx_lane/6_final.spef build/rx_lane/6_final.v \
	  build/rx_lane/6_final.gds $(call level_base,rx_lane) flow/lib/stage_views.tcl,\
	  SS TT FF,views/rx_lane_FF.lib,\
	  for corner in SS TT FF; do \
	    $(call openroad_env,rx_lane) VIEW_CORNER=$$corner VIEW_SOURCE=final $(openroad_run) flow/lib/stage_views.tcl || exit 1; \
	  done \
	  && cp build/rx_lane/6_final.v build/rx_lane/views/rx_lane.v \
	  && cp build/rx_lane/6_final.spef build/rx_lane/views/rx_lane.spef \
	  && cp build/rx_lane/6_final.gds build/rx_lane/views/rx_lane.gds \
	  && cp constraints/rx_lane.func.sdc constraints/rx_lane.shift.sdc build/rx_lane/views/)

views: lane-view

# SRAM views for sign-off
# Sign-off counts the specification's power for each SRAM, so its copies of
# the kit's views carry no power of their own.
SRAM_LIBS := $(foreach master,fakeram7_256x256 fakeregfile_64x64 fakeregfile_32x46,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)

sram-views:
	$(call stage,sram,views,$(SRAM_LIBS) flow/lib/sram_views.tcl flow/lib/libraries.tcl,,fakeregfile_32x46.lib,\
	  tclsh flow/lib/sram_views.tcl build/sram)
