LEVEL ?= exu_lanepair
PARTITIONS := exu_lanepair exu_check
TOP := bomarea_exu

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := flow
export BUILD_ROOT := build
export CLOCK_PERIOD_PS := 1066
export SYNTH_LIB_DIR := build/lib
THREADS := 4
# Detailed routing runs on more threads; its result repeats at this count.
ROUTE_THREADS := 8

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
# Each level reads only the files of its own hierarchy, so that a change in
# the top's RTL does not rebuild the partitions.
$(foreach level,$(PARTITIONS) $(TOP),$(eval RTL_FILES_$(level) := $(shell python3 flow/synth/rtl_files.py $(level))))
LIB_TOOLS := flow/lib/common.tcl flow/lib/plan.tcl flow/lib/pins.tcl flow/lib/scan.tcl
LEVEL_FILES = flow/$*/setup.tcl flow/sdc/$*.sdc $(LIB_TOOLS)
CLOCK_ARRIVALS = $(foreach block,$(BLOCKS_$*),build/$(block)/abstract/$(block)_slow.clock)
VIEWS = $(foreach block,$(BLOCKS_$*),$(foreach view,$(block).lef $(block)_slow.lib $(block)_fast.lib,build/$(block)/abstract/$(view)))
BLOCKS_bomarea_exu := $(PARTITIONS)
BLACKBOXES_bomarea_exu := $(PARTITIONS)

.PHONY: synth floorplan pdn gplace place cts groute route eco final gds abstract image congestion check all ci test clean_level handoff signoff
.SECONDEXPANSION:
.DELETE_ON_ERROR:
# Every stage's database stays, so that a later run starts from the stage
# that changed. Without this, a level that another level's target builds
# (a partition under the top, every level under signoff) has its stages
# taken for intermediate files, which make deletes when it ends or is
# stopped.
.SECONDARY:

synth: build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
pdn: build/$(LEVEL)/3_pdn.odb
gplace: build/$(LEVEL)/4_gplace.odb
place: build/$(LEVEL)/5_place.odb build/$(LEVEL)/5_place.png build/$(LEVEL)/5_place.json
cts: build/$(LEVEL)/6_cts.odb
groute: build/$(LEVEL)/7_groute.odb
route: build/$(LEVEL)/8_route.odb
eco: build/$(LEVEL)/11_eco.odb
final: build/$(LEVEL)/final.odb
gds: build/$(LEVEL)/final.gds build/$(LEVEL)/final.png
abstract: build/$(LEVEL)/abstract/$(LEVEL).lef build/$(LEVEL)/abstract/$(LEVEL)_slow.lib build/$(LEVEL)/abstract/$(LEVEL)_fast.lib build/$(LEVEL)/abstract/$(LEVEL)_typical.lib
image: build/$(LEVEL)/5_place.png
congestion: build/$(LEVEL)/6_groute.odb build/$(LEVEL)/6_congestion.png

all:
	$(MAKE) LEVEL=exu_lanepair place abstract
	$(MAKE) LEVEL=exu_check place abstract congestion
	$(MAKE) LEVEL=bomarea_exu place congestion

# CI: sign-off of the RTL and bench at every level, early sign-off of every
# level, and the lane pair placed. The flow stages stop on an unconstrained
# endpoint, an SDC query that matches nothing, an illegal macro, a port
# without a pin or an unconnected supply.
ci:
	bash scripts/ci.sh

test:
	python3 -m pytest -q model tests

# LIBERTY FOR SYNTHESIS
# Yosys and ABC read plain text, so the slow views are unpacked once.
build/lib/.unpacked:
	mkdir -p build/lib
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) zcat $$file > build/lib/$$name ;; *) cp $$file build/lib/$$name ;; esac; \
	done
	touch $@

# SYNTHESIS
build/%/1_synth.v: $$(RTL_FILES_$$*) flow/synth/synth.tcl flow/synth/abc_speed.script build/lib/.unpacked
	mkdir -p build/$*
	LEVEL=$* BUILD=build/$* RTL_FILES="$(RTL_FILES_$*)" BLACKBOXES="$(BLACKBOXES_$*)" TMPDIR=/tmp \
	  yosys -q -l build/$*/1_synth.log -c flow/synth/synth.tcl

# PHYSICAL STAGES
build/%/2_floorplan.odb: build/%/1_synth.v flow/lib/floorplan.tcl flow/$$*/floorplan.tcl $$(LEVEL_FILES) $$(VIEWS) $$(PIN_ORDER_$$*)
	LEVEL=$* BUILD=build/$* $(OPENROAD) -log build/$*/2_floorplan.log flow/lib/floorplan.tcl

build/%/3_pdn.odb: build/%/2_floorplan.odb flow/lib/pdn.tcl flow/$$*/pdn.tcl flow/$$*/setup.tcl $(LIB_TOOLS)
	LEVEL=$* BUILD=build/$* $(OPENROAD) -log build/$*/3_pdn.log flow/lib/pdn.tcl

build/%/4_gplace.odb: build/%/3_pdn.odb flow/lib/gplace.tcl flow/lib/port_registers.tcl $$(LEVEL_FILES)
	LEVEL=$* BUILD=build/$* $(OPENROAD) -log build/$*/4_gplace.log flow/lib/gplace.tcl

build/%/5_place.odb: build/%/4_gplace.odb flow/lib/place.tcl flow/lib/report.tcl $$(LEVEL_FILES)
	LEVEL=$* BUILD=build/$* $(OPENROAD) -log build/$*/5_place.log flow/lib/place.tcl

build/%/6_cts.odb: build/%/5_place.odb flow/lib/cts.tcl flow/lib/report.tcl $$(LEVEL_FILES) flow/$$*/clock.tcl flow/lib/balance.tcl $$(CLOCK_ARRIVALS)
	LEVEL=$* BUILD=build/$* $(OPENROAD) -log build/$*/6_cts.log flow/lib/cts.tcl

build/%/7_groute.odb: build/%/6_cts.odb flow/lib/route.tcl flow/lib/report.tcl $$(LEVEL_FILES) flow/$$*/clock.tcl flow/lib/balance.tcl
	LEVEL=$* BUILD=build/$* $(OPENROAD) -log build/$*/7_groute.log flow/lib/route.tcl

build/%/8_route.odb: build/%/7_groute.odb flow/lib/droute.tcl $$(LEVEL_FILES)
	LEVEL=$* BUILD=build/$* openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log build/$*/8_route.log flow/lib/droute.tcl

.PRECIOUS: build/%/8_route.spef build/%/9_eco.spef build/%/9_eco.odb build/%/10_eco.spef build/%/10_eco.odb build/%/11_eco.spef
build/%/8_route.spef: build/%/8_route.odb flow/lib/extract.tcl
	LEVEL=$* BUILD=build/$* STAGE=8_route $(OPENROAD) -log build/$*/8_route_extract.log flow/lib/extract.tcl

build/%/9_eco.spef: build/%/9_eco.odb flow/lib/extract.tcl
	LEVEL=$* BUILD=build/$* STAGE=9_eco $(OPENROAD) -log build/$*/9_eco_extract.log flow/lib/extract.tcl

build/%/10_eco.spef: build/%/10_eco.odb flow/lib/extract.tcl
	LEVEL=$* BUILD=build/$* STAGE=10_eco $(OPENROAD) -log build/$*/10_eco_extract.log flow/lib/extract.tcl

build/%/11_eco.spef: build/%/11_eco.odb flow/lib/extract.tcl
	LEVEL=$* BUILD=build/$* STAGE=11_eco $(OPENROAD) -log build/$*/11_eco_extract.log flow/lib/extract.tcl

# Repair of the last misses on the routed layout, with extracted parasitics,
# in rounds that each work on the last one's own route. The third changes
# the layout only where the second one's result misses. A route
# that ends with markers leaves STAGE_unclean.odb, whose marked nets a
# second session routes again.
ECO = rm -f build/$*/$(2)_unclean.odb; \
  ECO_FROM=$(1) ECO_TO=$(2) LEVEL=$* BUILD=build/$* openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log build/$*/$(2).log flow/lib/eco.tcl || \
  { test -f build/$*/$(2)_unclean.odb && \
    ECO_TO=$(2) LEVEL=$* BUILD=build/$* openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log build/$*/$(2)_retry.log flow/lib/eco_retry.tcl; }

build/%/9_eco.odb: build/%/8_route.odb build/%/8_route.spef flow/lib/eco.tcl flow/lib/eco_retry.tcl flow/lib/pin_access.tcl flow/lib/report.tcl $$(LEVEL_FILES)
	$(call ECO,8_route,9_eco)

build/%/10_eco.odb: build/%/9_eco.odb build/%/9_eco.spef flow/lib/eco.tcl flow/lib/eco_retry.tcl flow/lib/pin_access.tcl flow/lib/report.tcl $$(LEVEL_FILES)
	$(call ECO,9_eco,10_eco)

build/%/11_eco.odb: build/%/10_eco.odb build/%/10_eco.spef flow/lib/eco.tcl flow/lib/eco_retry.tcl flow/lib/pin_access.tcl flow/lib/report.tcl $$(LEVEL_FILES)
	$(call ECO,10_eco,11_eco)

# Threshold swaps for the last setup and hold misses of the routed level,
# found with each mode and corner timed in a session of its own, as
# sign-off times them (flow/lib/window.py). The list is empty where every
# endpoint keeps the margin.
build/%/swaps.tcl: build/%/11_eco.odb build/%/11_eco.spef flow/lib/window.py flow/lib/window.tcl $$(LEVEL_FILES) $$(VIEWS)
	LEVEL=$* BUILD=build/$* WINDOW_STAGE=11_eco python3 flow/lib/window.py > build/$*/swaps.log 2>&1 || (cat build/$*/swaps.log; exit 1)

# The database, DEF, netlists and parasitics of the routed level.
build/%/final.odb: build/%/11_eco.odb build/%/swaps.tcl flow/lib/final.tcl flow/lib/report.tcl $$(LEVEL_FILES)
	LEVEL=$* BUILD=build/$* $(OPENROAD) -log build/$*/final.log flow/lib/final.tcl

build/%/final.gds: build/%/final.odb flow/lib/gds.py $$(GDS_IN_$$*)
	KLAYOUT_LEFS="$(KIT_LEFS) $(BLOCK_LEFS)"; \
	$(KLAYOUT) -rd def_file=build/$*/final.def -rd gds_file=$@ -rd lefs="$$KLAYOUT_LEFS" \
	  -rd gds_in="$(KIT_GDS) $(GDS_IN_$*)" -r flow/lib/gds.py > build/$*/gds.log 2>&1 || (cat build/$*/gds.log; rm -f $@; exit 1)

build/%/final.png: build/%/final.odb flow/lib/image.py
	$(KLAYOUT) -rd def_file=build/$*/final.def -rd png_file=$@ -rd block_lefs="$(BLOCK_LEFS)" -rd markers= -rd heatmap= -r flow/lib/image.py

# The router's heat map is only reachable from the GUI, so this stage runs
# in one on a virtual display.
build/%/6_groute.odb: build/%/5_place.odb flow/lib/groute.tcl flow/lib/report.tcl $$(LEVEL_FILES)
	LEVEL=$* BUILD=build/$* xvfb-run -a openroad -no_init -no_splash -gui -threads $(THREADS) -log build/$*/6_groute.log flow/lib/groute.tcl

# Floorplan facts of a stage for scripts/check_floorplan.py.
define FACT_RULES
build/%/$(1).json: build/%/$(1).odb flow/lib/describe.tcl flow/lib/scan.tcl flow/lib/pins.tcl
	LEVEL=$$* BUILD=build/$$* STAGE=$(1) $$(OPENROAD) -log build/$$*/$(1)_describe.log flow/lib/describe.tcl
endef
$(foreach stage,4_gplace 5_place,$(eval $(call FACT_RULES,$(stage))))

check: build/$(LEVEL)/5_place.json
	python3 scripts/check_floorplan.py $(LEVEL)

# ABSTRACTS
# One corner a session: with several loaded, a view takes the slow corner's
# clock to output and hides hold at the top. Each timing view comes with the
# partition's mean register clock arrival, which the top's tree needs.
# VIEW_SOURCE_<level> can name an earlier stage, so that the top starts
# before the partition is finished: 8_route (routed and extracted, before
# the ECO, with the final LEF) or 7_groute (estimates).
define VIEW_RULES
VIEW_SOURCE_$(1) ?= final
build/$(1)/abstract/$(1).lef: build/$(1)/$$(VIEW_SOURCE_$(1)).odb flow/lib/abstract.tcl
	mkdir -p build/$(1)/abstract
	LEVEL=$(1) BUILD=build/$(1) SOURCE=$$(VIEW_SOURCE_$(1)) VIEW=lef CORNERS=slow $$(OPENROAD) -log build/$(1)/abstract/lef.log flow/lib/abstract.tcl

build/$(1)/abstract/$(1)_%.lib build/$(1)/abstract/$(1)_%.clock: build/$(1)/$$(VIEW_SOURCE_$(1)).odb $$(if $$(filter 8_route,$$(VIEW_SOURCE_$(1))),build/$(1)/8_route.spef) flow/lib/abstract.tcl
	mkdir -p build/$(1)/abstract
	LEVEL=$(1) BUILD=build/$(1) SOURCE=$$(VIEW_SOURCE_$(1)) VIEW=lib CORNERS=$$* $$(OPENROAD) -log build/$(1)/abstract/$$*.log flow/lib/abstract.tcl
endef
$(foreach block,$(PARTITIONS) $(TOP),$(eval $(call VIEW_RULES,$(block))))

# PICTURES
# KLayout draws each picture from a DEF of the stage.
BLOCK_LEFS = $(foreach block,$(BLOCKS_$*),build/$(block)/abstract/$(block).lef)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_IN_bomarea_exu := $(foreach block,$(PARTITIONS),build/$(block)/final.gds)
KLAYOUT := QT_QPA_PLATFORM=offscreen klayout -z

build/%/5_place.png: build/%/5_place.odb flow/lib/image.tcl flow/lib/image.py
	LEVEL=$* BUILD=build/$* STAGE=5_place $(OPENROAD) -log build/$*/5_place_def.log flow/lib/image.tcl
	$(KLAYOUT) -rd def_file=build/$*/5_place.def -rd png_file=$@ -rd block_lefs="$(BLOCK_LEFS)" -rd markers= -rd heatmap= -r flow/lib/image.py

build/%/6_congestion.png: build/%/6_groute.odb flow/lib/image.tcl flow/lib/image.py
	LEVEL=$* BUILD=build/$* STAGE=6_groute $(OPENROAD) -log build/$*/6_groute_def.log flow/lib/image.tcl
	$(KLAYOUT) -rd def_file=build/$*/6_groute.def -rd png_file=$@ -rd block_lefs="$(BLOCK_LEFS)" \
	  -rd markers=build/$*/reports/6_congestion.rpt -rd heatmap=build/$*/reports/6_congestion.csv -r flow/lib/image.py

# TOP PIN ORDER
PIN_ORDER_bomarea_exu := build/bomarea_exu/south_pins.txt
build/bomarea_exu/south_pins.txt: scripts/pin_order.py
	mkdir -p build/bomarea_exu
	python3 scripts/pin_order.py > $@

# SHUFFLE REVISION
# The final RTL drop, built in a copy of its own on the frozen floorplan of
# this build, for example make shuffle LEVEL=exu_check TARGET=gds.
SHUFFLE_COPY := build/rev/shuffle
TARGET ?= gds
.PHONY: shuffle
shuffle:
	test -d $(SHUFFLE_COPY) || scripts/make_revision.sh shuffle $(SHUFFLE_COPY)
	$(MAKE) -C $(SHUFFLE_COPY) LEVEL=$(LEVEL) FROZEN_BUILD=$(abspath $(BUILD_ROOT)) $(TARGET)

ifdef FROZEN_BUILD
$(foreach level,$(PARTITIONS) $(TOP),build/$(level)/2_floorplan.odb): flow/lib/frozen.tcl
$(foreach level,$(PARTITIONS) $(TOP),$(eval build/$(level)/2_floorplan.odb: $(wildcard flow/$(level)/revision.tcl)))
endif

clean_level:
	rm -f build/$(LEVEL)/*.odb build/$(LEVEL)/*.json

# HAND-OFF VIEWS
# Each revision as chip integration takes it, from the files that sign-off
# judged, so the target builds nothing: it stops on a missing file and on one
# that changed since its sign-off run, every revision's sources being checked
# before anything is written. A revision other than the base is the copy of
# scripts/make_revision.sh at build/rev/NAME, with its own build folder.
HANDOFF := build/handoff
HANDOFF_REVISIONS ?= base shuffle
HANDOFF_ROOT_base := .
HANDOFF_ROOT = $(or $(HANDOFF_ROOT_$(1)),build/rev/$(1))
# Every revision keeps the base's floorplan and pins.
HANDOFF_ARGS = --revision $(1) --root $(call HANDOFF_ROOT,$(1)) $(if $(filter base,$(1)),,--floorplan-of $(BUILD_ROOT))
LEVELS := $(PARTITIONS) $(TOP)
handoff:
	$(foreach revision,$(HANDOFF_REVISIONS),python3 scripts/handoff.py $(call HANDOFF_ARGS,$(revision)) &&) true
	rm -rf $(HANDOFF) $(HANDOFF).logs
	$(foreach revision,$(HANDOFF_REVISIONS),python3 scripts/handoff.py $(call HANDOFF_ARGS,$(revision)) --out $(HANDOFF) &&) true
	python3 scripts/handoff_manifest.py $(HANDOFF) --output handoff/MANIFEST.txt

# SIGN-OFF
# Every level of both revisions from a clean checkout to GDS and views, the
# sign-off command on each (partitions first, since the top takes their DRC
# and LVS runs), the project's own checks, and the hand-off. A failed check
# still leaves the hand-off of what was judged, and fails the target at the
# end. A level of the shuffle revision starts once the base's level is
# final, since it takes that level's floorplan, so that under make -j3 the
# revision's partitions are built beside the base's top and the base's
# sign-off beside the revision's layouts: one after the other, the whole
# target is longer than a working session on 15 cores.
SIGNOFF_VIEWS_OF = build/$(1)/final.gds build/$(1)/abstract/$(1).lef \
    $(foreach corner,slow fast typical,build/$(1)/abstract/$(1)_$(corner).lib)
SIGNOFF_VIEWS := $(foreach level,$(LEVELS),$(call SIGNOFF_VIEWS_OF,$(level)))
SIGNOFF_STATUS := build/signoff_status
.PHONY: signoff-base signoff-shuffle $(addprefix shuffle-views-,$(LEVELS))

$(SHUFFLE_COPY)/Makefile:
	scripts/make_revision.sh shuffle $(SHUFFLE_COPY)

$(foreach level,$(PARTITIONS),shuffle-views-$(level)): shuffle-views-%: $$(call SIGNOFF_VIEWS_OF,$$*) | $(SHUFFLE_COPY)/Makefile
	$(MAKE) shuffle LEVEL=$* TARGET="gds abstract"

shuffle-views-$(TOP): $(call SIGNOFF_VIEWS_OF,$(TOP)) $(foreach level,$(PARTITIONS),shuffle-views-$(level)) | $(SHUFFLE_COPY)/Makefile
	$(MAKE) shuffle LEVEL=$(TOP) TARGET="gds abstract"

signoff-base: $(SIGNOFF_VIEWS)
	mkdir -p $(SIGNOFF_STATUS)
	bash scripts/signoff_all.sh; echo $$? > $(SIGNOFF_STATUS)/base

signoff-shuffle: shuffle-views-$(TOP)
	mkdir -p $(SIGNOFF_STATUS)
	(cd $(SHUFFLE_COPY) && bash scripts/signoff_all.sh); echo $$? > $(SIGNOFF_STATUS)/shuffle

signoff: signoff-base signoff-shuffle
	status=0; \
	for revision in base shuffle; do \
	  test "$$(cat $(SIGNOFF_STATUS)/$$revision 2>/dev/null)" = 0 || { echo "signoff: $$revision failed"; status=1; }; \
	done; \
	$(MAKE) handoff || status=1; \
	exit $$status
