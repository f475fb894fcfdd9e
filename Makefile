# ble_capture implementation flow

PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad
# Every stage's stamp carries the thread count, so a build repeats only at
# the same count.
THREADS  ?= 14
ROUTE_END_ITER ?= 64
export ROUTE_END_ITER

export FLOW_BUILD := build
export THREADS

RTL_FILES := $(if $(wildcard design.json),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
export RTL_FILES

SETUP_ALL := build/setup/kit.tcl build/setup/kit.json build/setup/long_life.sdc build/setup/clock_ndr.tcl build/setup/layer_rc.tcl build/setup/layer_rc_typical.tcl
SETUP := build/setup/kit.tcl build/setup/kit.json build/setup/long_life.sdc
PNR_SETUP := $(SETUP) build/setup/layer_rc.tcl
SDC := constraints/ble_capture_func.sdc constraints/ble_capture_shift.sdc
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all setup synth floorplan pdn global place cts hold grt route eco final views handoff power-sources check test scan-sim signoff clean FORCE
.DELETE_ON_ERROR:

all: final

# Stamps
# A stage reruns when the hash of its inputs changes, not when a file is
# merely touched. The stamp is rewritten only when its content differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

YOSYS_VERSION := $(shell $(YOSYS) -V 2>/dev/null)
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null | tail -1)

# Setup
# setup.py writes its files only on a change, so it can run every time.
setup: $(SETUP_ALL)

$(SETUP_ALL) &: flow/setup.py $(RTL_FILES) FORCE
	@$(PYTHON) flow/setup.py --rtl $(RTL_FILES)

# Synthesis
synth: build/synth/ble_capture.v

build/synth/inputs.sha256: $(RTL_FILES) flow/synth.tcl $(SETUP) FORCE
	$(call stamp,$(YOSYS_VERSION) $(RTL_FILES))

build/synth/ble_capture.v: build/synth/inputs.sha256
	$(YOSYS) -q -l build/synth/yosys.log -c flow/synth.tcl
	@grep -E "Number of cells|Chip area" build/synth/stat.txt | head -2

# Floorplan, scan flops and pins
floorplan: build/floorplan/ble_capture.odb

build/floorplan/inputs.sha256: build/synth/ble_capture.v flow/setup.tcl flow/floorplan.tcl $(SDC) $(PNR_SETUP) FORCE
	$(call stamp,$(OPENROAD_VERSION))

build/floorplan/ble_capture.odb: build/floorplan/inputs.sha256
	$(OPENROAD_RUN) -log build/floorplan/openroad.log flow/floorplan.tcl

# Power grid
pdn: build/pdn/ble_capture.odb

build/pdn/inputs.sha256: build/floorplan/ble_capture.odb flow/setup.tcl flow/pdn.tcl $(PNR_SETUP) FORCE
	$(call stamp,$(OPENROAD_VERSION))

build/pdn/ble_capture.odb: build/pdn/inputs.sha256
	$(OPENROAD_RUN) -log build/pdn/openroad.log flow/pdn.tcl

# Global placement
global: build/global/ble_capture.odb

# PADDED_LEGALIZATION=1 keeps the placer's padding in the legalization of
# the global and place stages. It takes the placed squares over 90% density
# from 133 to 33, but setup at global routing came out worse with it, so it
# is off (runs/density-2.rst).
PADDED_LEGALIZATION ?= 0
export PADDED_LEGALIZATION
# READ_REGISTER_LEASH=1 pulls the SRAM read registers to within 100 um of
# their pins after global placement. It gains 0.8 ns on the read paths but
# placed the front denser and did not better setup at global routing, so it
# is off (runs/setup-1.rst).
READ_REGISTER_LEASH ?= 0
export READ_REGISTER_LEASH

build/global/inputs.sha256: build/pdn/ble_capture.odb flow/setup.tcl flow/global.tcl flow/scan_stitch.tcl flow/spares.tcl $(SDC) $(PNR_SETUP) FORCE
	$(call stamp,$(OPENROAD_VERSION) $(THREADS) $(PADDED_LEGALIZATION) $(READ_REGISTER_LEASH))

build/global/ble_capture.odb: build/global/inputs.sha256
	$(OPENROAD_RUN) -log build/global/openroad.log flow/global.tcl

# Repair and detailed placement
place: build/place/ble_capture.odb

build/place/inputs.sha256: build/global/ble_capture.odb flow/setup.tcl flow/place.tcl $(SDC) $(PNR_SETUP) FORCE
	$(call stamp,$(OPENROAD_VERSION) $(THREADS) $(PADDED_LEGALIZATION))

build/place/ble_capture.odb: build/place/inputs.sha256
	$(OPENROAD_RUN) -log build/place/openroad.log flow/place.tcl
	klayout -b -r flow/layout_image.py -rd layout_def=build/place/ble_capture.def -rd layout_png=build/place/ble_capture.png
	$(OPENROAD) -no_init -no_splash -exit -python flow/unit_picture.py $@ build/place/units.png

# Clock trees
cts: build/cts/ble_capture.odb

build/cts/inputs.sha256: build/place/ble_capture.odb flow/setup.tcl flow/cts.tcl flow/rebuffer_chains.tcl flow/report_clock_slew.tcl build/setup/clock_ndr.tcl build/setup/layer_rc_typical.tcl $(SDC) $(PNR_SETUP) FORCE
	$(call stamp,$(OPENROAD_VERSION) $(THREADS))

# The clock-pin slew at typical, which sign-off holds to 150 ps, is reported
# after the tree, after routing and after the ECO, and fails the ECO's.
CLOCK_SLEW = DATABASE=$(1) SPEF=$(2) REPORT=$(3) FAIL_AT=$(4) $(OPENROAD_RUN) -log $(basename $(3)).log flow/report_clock_slew.tcl

build/cts/ble_capture.odb: build/cts/inputs.sha256
	$(OPENROAD_RUN) -log build/cts/openroad.log flow/cts.tcl
	$(call CLOCK_SLEW,$@,,build/cts/clock_slew.rpt,)

# Hold repair in scan shift
hold: build/hold/ble_capture.odb

build/hold/inputs.sha256: build/cts/ble_capture.odb flow/setup.tcl flow/hold_shift.tcl $(SDC) $(PNR_SETUP) FORCE
	$(call stamp,$(OPENROAD_VERSION) $(THREADS))

build/hold/ble_capture.odb: build/hold/inputs.sha256
	$(OPENROAD_RUN) -log build/hold/openroad.log flow/hold_shift.tcl

# Global routing, repair and antennas
grt: build/grt/ble_capture.odb

build/grt/inputs.sha256: build/hold/ble_capture.odb flow/setup.tcl flow/grt.tcl flow/rebuffer_chains.tcl $(SDC) $(PNR_SETUP) FORCE
	$(call stamp,$(OPENROAD_VERSION) $(THREADS))

build/grt/ble_capture.odb: build/grt/inputs.sha256
	$(OPENROAD_RUN) -log build/grt/openroad.log flow/grt.tcl
	$(OPENROAD) -no_init -no_splash -exit -python flow/congestion_map.py $@ build/grt/congestion.png

# Fill and detailed routing
route: build/route/ble_capture.odb

build/route/inputs.sha256: build/grt/ble_capture.odb flow/setup.tcl flow/route.tcl flow/hold_wires.tcl flow/route_trunk.tcl flow/route_signals.tcl $(PNR_SETUP) FORCE
	$(call stamp,$(OPENROAD_VERSION) $(THREADS) $(ROUTE_END_ITER) $(TRUNK_FIRST))

# TRUNK_FIRST=1 (the default) routes the nets under the clock rule first
# and alone on Metal4 and Metal5, then every other net around them, in two
# sessions (the router keeps its layer range for the rest of a session).
# TRUNK_FIRST=0 routes all nets in one session (flow/route.tcl), which left
# 196 clock pieces below Metal4 in release-2 (runs/clock-layers-3.rst).
TRUNK_FIRST ?= 1
build/route/ble_capture.odb: build/route/inputs.sha256
	rm -f build/route/ble_capture.odb
ifeq ($(TRUNK_FIRST),1)
	$(OPENROAD_RUN) -log build/route/openroad.log flow/route_trunk.tcl
	$(OPENROAD_RUN) -log build/route/signals.log flow/route_signals.tcl
else
	$(OPENROAD_RUN) -log build/route/openroad.log flow/route.tcl
endif

# ECO on the routed database
eco: build/eco/ble_capture.odb

# ECO_SETUP_MARGIN (ns) repairs setup on the extracted parasitics up to that
# margin; 0 repairs only failing paths. At 0.2 the gated design's ECO resized
# three cells on the two-port macros' read paths and took setup from +0.132
# to +0.242 ns on its own extraction (runs/power-1.rst).
ECO_SETUP_MARGIN ?= 0.2
export ECO_SETUP_MARGIN

build/eco/inputs.sha256: build/route/ble_capture.odb flow/setup.tcl flow/report_clock_slew.tcl build/setup/layer_rc_typical.tcl flow/eco_names.tcl flow/eco_extract.tcl flow/eco_lib.tcl flow/hold_wires.tcl flow/eco.tcl flow/eco_antenna.tcl flow/eco_route.tcl flow/eco_antenna_check.tcl flow/scale_spef.py $(SDC) $(PNR_SETUP) FORCE
	$(call stamp,$(OPENROAD_VERSION) $(THREADS) $(ROUTE_END_ITER) $(ECO_SETUP_MARGIN))

# The edit and its route, then up to two antenna rounds while the route's own
# antenna check reports a net (flow/eco_antenna.tcl). Round N keeps the
# database and antenna report of round N-1, so a failed round leaves no
# build/eco/ble_capture.odb behind.
build/eco/ble_capture.odb: build/eco/inputs.sha256
	rm -f build/eco/ble_capture.odb build/eco/antenna_stop build/eco/round*.odb build/eco/antenna_after.count build/eco/antenna_after.rpt build/eco/clock_released.txt
	$(OPENROAD_RUN) -log build/eco/extract.log flow/eco_extract.tcl
	$(call CLOCK_SLEW,build/route/ble_capture.odb,build/eco/before.spef,build/eco/clock_slew_route.rpt,)
	$(OPENROAD_RUN) -log build/eco/openroad.log flow/eco.tcl
	$(OPENROAD_RUN) -log build/eco/route.log flow/eco_route.tcl
	$(OPENROAD_RUN) -log build/eco/antenna_check.log flow/eco_antenna_check.tcl
	set -e; for round in 2 3; do \
	  test "$$(cat build/eco/antenna_after.count)" != 0 || break; \
	  mv build/eco/ble_capture.odb build/eco/round$$((round - 1)).odb; \
	  cp build/eco/antenna_after.rpt build/eco/antenna_round$$round.rpt; \
	  ECO_ROUND=$$round $(OPENROAD_RUN) -log build/eco/antenna_$$round.log flow/eco_antenna.tcl; \
	  test ! -f build/eco/antenna_stop || break; \
	  $(OPENROAD_RUN) -log build/eco/route_$$round.log flow/eco_route.tcl; \
	  $(OPENROAD_RUN) -log build/eco/antenna_check_$$round.log flow/eco_antenna_check.tcl; \
	done
	test "$$(cat build/eco/antenna_after.count)" = 0 || \
	  echo "antenna: $$(cat build/eco/antenna_after.count) nets over the ratio after the last round; sign-off's antenna check will fail" | tee -a build/eco/eco.rpt
	$(call CLOCK_SLEW,build/eco/ble_capture.odb,build/eco/after.spef,build/eco/clock_slew.rpt,0.150)

# Final database, GDS and checks of the routed design
final: build/final/ble_capture.gds

build/final/inputs.sha256: build/eco/ble_capture.odb flow/setup.tcl flow/final.tcl flow/scale_spef.py flow/stream_gds.py $(SDC) $(PNR_SETUP) FORCE
	$(call stamp,$(OPENROAD_VERSION))

build/final/ble_capture.gds: build/final/inputs.sha256
	$(OPENROAD_RUN) -log build/final/openroad.log flow/final.tcl
	klayout -b -r flow/stream_gds.py -rd def_file=build/final/ble_capture.def -rd gds_file=build/final/partial.gds -rd kit=build/setup/kit.json
	mv build/final/partial.gds $@
	klayout -b -r flow/layout_image.py -rd layout_def=build/final/ble_capture.def -rd layout_png=build/final/ble_capture.png
	$(OPENROAD) -no_init -no_splash -exit -python flow/unit_picture.py build/final/ble_capture.odb build/final/units.png

# Liberty views, one session for each corner
# FINAL names the database that the views and the hand-off come from.
FINAL ?= build/final
export FINAL
VIEW_CORNERS := slow typical fast
views: $(foreach corner,$(VIEW_CORNERS),$(FINAL)/ble_capture_$(corner).lib $(FINAL)/ble_capture_$(corner).spef)

$(FINAL)/ble_capture_%.lib: $(FINAL)/ble_capture_%.spef flow/timing_view.tcl
	CORNER=$* $(OPENROAD_RUN) -log $(FINAL)/view_$*.log flow/timing_view.tcl

# Parasitics at each corner's RC, scaled from the one extraction
$(FINAL)/ble_capture_%.spef: $(FINAL)/ble_capture.gds flow/scale_spef.py
	$(PYTHON) flow/scale_spef.py --corner $* $(FINAL)/ble_capture.spef $@

# Hand-off views
# Each view is read back by the tool that takes it, and one that can't be
# read fails the target. The manifest comes last.
HANDOFF := build/handoff
MODES := func shift
HANDOFF_RUN ?=
HANDOFF_FILES := $(addprefix $(HANDOFF)/,ble_capture.gds ble_capture.lef ble_capture.v ble_capture_pg.v clock_layers.rpt integration_tables.rst \
	$(foreach corner,$(VIEW_CORNERS),ble_capture_$(corner).lib ble_capture_$(corner).spef) \
	$(foreach mode,$(MODES),ble_capture_$(mode).sdc))
HANDOFF_READS := $(addprefix $(HANDOFF)/read/,gds.log abstract.log netlist.log netlist_pg.log \
	$(foreach corner,$(VIEW_CORNERS),spef_$(corner).log) $(foreach mode,$(MODES),sdc_$(mode).log))
HANDOFF_READ = rm -f $@ $(HANDOFF)/MANIFEST.txt; $(2) VIEW=$(1) $(OPENROAD_RUN) flow/handoff_read.tcl > $@.out 2>&1 || { tail -n 20 $@.out; exit 1; }; mv $@.out $@; tail -n 1 $@

handoff: $(HANDOFF)/MANIFEST.txt

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_READS) flow/handoff_manifest.py
	$(PYTHON) flow/handoff_manifest.py --run "$(HANDOFF_RUN)" $(HANDOFF) > $@.new
	mv $@.new $@

$(HANDOFF)/ble_capture.gds $(HANDOFF)/ble_capture.v $(HANDOFF)/ble_capture_pg.v: $(HANDOFF)/%: $(FINAL)/ble_capture.gds
	@mkdir -p $(@D)
	cp $(FINAL)/$* $@

$(HANDOFF)/ble_capture_%.lib: $(FINAL)/ble_capture_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ble_capture_%.spef: $(FINAL)/ble_capture_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ble_capture.lef: $(FINAL)/ble_capture.gds flow/handoff_lef.py
	@mkdir -p $(@D)
	$(OPENROAD) -no_init -no_splash -exit -python flow/handoff_lef.py $(FINAL)/ble_capture.odb $@

$(HANDOFF)/ble_capture_%.sdc: $(FINAL)/ble_capture.gds constraints/ble_capture_%.sdc flow/handoff_sdc.tcl
	@mkdir -p $(@D)/log
	MODE=$* $(OPENROAD_RUN) -log $(@D)/log/sdc_$*.log flow/handoff_sdc.tcl

$(HANDOFF)/clock_layers.rpt: $(FINAL)/ble_capture.gds flow/clock_layer_report.py flow/check_clock_layers.py
	@mkdir -p $(@D)
	$(OPENROAD) -no_init -no_splash -exit -python flow/clock_layer_report.py $(FINAL)/ble_capture.odb $@

$(HANDOFF)/integration_tables.rst: $(FINAL)/ble_capture.gds flow/integration_tables.py
	@mkdir -p $(@D)
	$(OPENROAD) -no_init -no_splash -exit -python flow/integration_tables.py $(FINAL)/ble_capture.odb $@ --run "$(or $(HANDOFF_RUN),not named)"

# Read-back
$(HANDOFF)/read/gds.log: $(HANDOFF)/ble_capture.gds $(HANDOFF)/ble_capture.lef flow/handoff_gds.py
	@mkdir -p $(@D)
	rm -f $@ $(HANDOFF)/MANIFEST.txt
	klayout -b -r flow/handoff_gds.py -rd gds_file=$< -rd lef_file=$(HANDOFF)/ble_capture.lef -rd kit=build/setup/kit.json \
		> $@.out 2>&1 || { tail -n 20 $@.out; exit 1; }; mv $@.out $@; tail -n 1 $@

$(HANDOFF)/read/abstract.log: $(HANDOFF)/ble_capture.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/ble_capture_$(corner).lib) flow/handoff_read.tcl
	@mkdir -p $(@D)
	$(call HANDOFF_READ,abstract)

$(HANDOFF)/read/netlist.log: $(HANDOFF)/ble_capture.v flow/handoff_read.tcl
	@mkdir -p $(@D)
	$(call HANDOFF_READ,netlist)

$(HANDOFF)/read/netlist_pg.log: $(HANDOFF)/ble_capture_pg.v flow/handoff_read.tcl
	@mkdir -p $(@D)
	$(call HANDOFF_READ,netlist_pg)

$(HANDOFF)/read/spef_%.log: $(HANDOFF)/ble_capture_%.spef flow/handoff_read.tcl
	@mkdir -p $(@D)
	$(call HANDOFF_READ,spef,CORNER=$*)

$(HANDOFF)/read/sdc_%.log: $(HANDOFF)/ble_capture_%.sdc flow/handoff_read.tcl
	@mkdir -p $(@D)
	$(call HANDOFF_READ,sdc,MODE=$*)

# Floorplan and scan targets on the placed database
check: build/place/ble_capture.odb
	$(OPENROAD) -no_init -no_splash -exit -python flow/check_floorplan.py build/place/ble_capture.odb

# Tests
# The model's self-tests, the unit benches, the four-state reset check and the
# reset runs with skewed synchronizers; the top-level bench runs under signoff.
test:
	$(PYTHON) -m unittest discover -s tests
	tests/run_units.sh
	tests/xcheck/run.sh
	tests/skew/run.sh

# Shift simulation of every scan chain on the stitched database
scan-sim: build/global/ble_capture.odb
	tests/scan/run.sh build/global/ble_capture.odb build/scan/sim

# Feed points of the IR-drop analysis, from the power grid
power-sources: signoff/power_sources.toml

signoff/power_sources.toml: build/pdn/ble_capture.odb flow/power_sources.py
	$(OPENROAD) -no_init -no_splash -exit -python flow/power_sources.py $< $@

# Sign-off: the signoff command on the final database, then the project's
# own checks. Both run to the end, and a failure of either fails the target.
signoff: final views signoff/power_sources.toml
	@mkdir -p build/signoff
	signoff run signoff/ble_capture.toml -j $(THREADS) > build/signoff/run.log 2>&1; echo $$? > build/signoff/run.status
	tests/own_checks.sh; echo $$? > build/own/status
	@tail -n 40 build/signoff/run.log
	@test "$$(cat build/signoff/run.status)" = 0 && test "$$(cat build/own/status)" = 0

clean:
	rm -rf build/setup build/synth build/floorplan build/pdn build/global build/place build/cts build/hold build/grt build/route build/eco build/final

FORCE:
