# rockfish-fde: the fde block from RTL to GDS and its hand-off views, and their checks

include tools/flow.mk
include tools/eco.mk

# the machine's flow scripts and process kits, where the environment does not name them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

DESIGN = fde
FLOW_DIR = build/flow
export RESULT_DIR = $(FLOW_DIR)
RTL = $(sort $(wildcard rtl/*.v))
HEADERS = $(sort $(wildcard rtl/*.vh))
SDC = $(sort $(wildcard constraints/*.sdc))
LIBS = $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh)

# Each stage is keyed by a hash of the contents that it reads and of the key of the stage
# before it. A checkout may be laid anew over an old build, so timestamps tell nothing.
key = $(firstword $(shell (echo $(1); cat /dev/null $(2)) | sha256sum | cut -c1-16))
SYNTH_KEY := $(call key,synth,$(RTL) $(HEADERS) $(SDC) tools/synth.tcl tools/flow.mk flow/settings.tcl)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),flow/floorplan.tcl flow/pdn.tcl flow/pins_1_1.txt)
SPARES_KEY := $(call key,$(FLOORPLAN_KEY),flow/spares.tcl flow/sites.tcl)
PLACE_KEY := $(call key,$(SPARES_KEY),flow/place.tcl flow/scan.tcl flow/sites.tcl)
CTS_KEY := $(call key,$(PLACE_KEY),flow/cts.tcl scripts/clock_report.tcl)
ROUTE_KEY := $(call key,$(CTS_KEY),flow/route.tcl)
ECO_KEY := $(call key,$(ROUTE_KEY),flow/eco.tcl)
GDS_KEY := $(call key,$(ECO_KEY),scripts/merge_gds.py)
VIEWS_KEY := $(call key,$(GDS_KEY),flow/views.tcl scripts/verilog_stub.py)

SYNTH_DONE = $(FLOW_DIR)/synth/done.$(SYNTH_KEY)
FLOORPLAN_DONE = $(FLOW_DIR)/floorplan/done.$(FLOORPLAN_KEY)
SPARES_DONE = $(FLOW_DIR)/spares/done.$(SPARES_KEY)
PLACE_DONE = $(FLOW_DIR)/place/done.$(PLACE_KEY)
CTS_DONE = $(FLOW_DIR)/cts/done.$(CTS_KEY)
ROUTE_DONE = $(FLOW_DIR)/route/done.$(ROUTE_KEY)
ECO_DONE = $(FLOW_DIR)/eco/done.$(ECO_KEY)
GDS_DONE = $(FLOW_DIR)/gds/done.$(GDS_KEY)
VIEWS_DONE = $(VIEWS_LOG)/done.$(VIEWS_KEY)

PLACED_DEF = $(FLOW_DIR)/place/$(DESIGN)_placed.def
FLOORPLAN_DEF = $(FLOW_DIR)/floorplan/$(DESIGN)_floorplan.def
ROUTED_DEF = $(FLOW_DIR)/route/$(DESIGN)_final.def
FINAL_DEF = $(FLOW_DIR)/eco/$(DESIGN)_final.def
FINAL_GDS = $(FLOW_DIR)/eco/$(DESIGN)_final.gds

# Hand-off views are written from the final database in VIEWS_SOURCE into HANDOFF_DIR, with
# their logs beside the source folder. A later layout sets both on make's command line.
VIEWS_SOURCE = $(FLOW_DIR)/eco
HANDOFF_DIR = build/handoff
VIEWS_LOG = $(dir $(VIEWS_SOURCE))views

# The GDS merge takes its technology, LEFs and cell layouts from the flow settings.
GDS_INPUTS = $(shell echo 'source flow/settings.tcl; puts "--lyt $$klayout_tech --lef [concat $$tech_lef $$cell_lefs $$macro_lefs] --gds $$cell_gds --allow-empty $$macro_cell"' | tclsh)
CELL_AND_MACRO_LEFS = $(shell echo 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)

.PHONY: ci function checks trial signoff synth floorplan spares place cts route eco gds views handoff drc reroute early fpcheck fanout equiv image clean

# continuous integration
ci: function checks place fanout fpcheck early equiv

function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(or $(JOBS),14)

# the project's own checks: model, unit testbenches, four-state reset run, store comparison
checks:
	scripts/own_check.sh model python3 model/test_model.py
	scripts/own_check.sh banks python3 model/check_banks.py
	scripts/own_check.sh schedule python3 model/schedule.py
	scripts/own_check.sh refinement python3 model/refinement.py
	scripts/own_check.sh residue python3 model/padding_residue.py
	scripts/own_check.sh symbols python3 model/symbol_check.py
	scripts/own_check.sh xform tests/xform/run.sh 2
	scripts/own_check.sh units tests/units/run.sh
	scripts/own_check.sh registers tests/regs/run.sh
	scripts/own_check.sh xcheck tests/xcheck/run.sh
	scripts/own_check.sh smoke env DUMP=1 tests/smoke/run.sh tests/cases/pn945
	scripts/own_check.sh pin_caps tests/handoff/run.sh

# trial synthesis at one lane, for the cell count only
trial:
	mkdir -p $(FLOW_DIR)/trial
	LANES=1 $(SYNTH) $(FLOW_DIR)/trial/$(DESIGN)_lanes1.v constraints/$(DESIGN)_func.sdc rtl $(RTL) 2>&1 | tee $(FLOW_DIR)/trial/synth.log

synth: $(SYNTH_DONE)
floorplan: $(FLOORPLAN_DONE)
spares: $(SPARES_DONE)
place: $(PLACE_DONE)
cts: $(CTS_DONE)
route: $(ROUTE_DONE)
eco: $(ECO_DONE)
gds: $(GDS_DONE)
views: $(VIEWS_DONE)

$(SYNTH_DONE):
	rm -rf $(FLOW_DIR)/synth
	mkdir -p $(FLOW_DIR)/synth
	$(SYNTH) $(FLOW_DIR)/synth/$(DESIGN)_synth.v constraints/$(DESIGN)_func.sdc rtl $(RTL) 2>&1 | tee $(FLOW_DIR)/synth/synth.log
	! grep -E '$(SYNTH_FAILS)' $(FLOW_DIR)/synth/synth.log
	touch $@

$(FLOORPLAN_DONE): | $(SYNTH_DONE)
	rm -rf $(FLOW_DIR)/floorplan
	mkdir -p $(FLOW_DIR)/floorplan
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan/floorplan.log
	! grep -E '$(PNR_FAILS)' $(FLOW_DIR)/floorplan/floorplan.log
	touch $@

# spare cells, fixed before placement
$(SPARES_DONE): | $(FLOORPLAN_DONE)
	rm -rf $(FLOW_DIR)/spares
	mkdir -p $(FLOW_DIR)/spares
	$(PNR) flow/spares.tcl 2>&1 | tee $(FLOW_DIR)/spares/spares.log
	! grep -E '$(PNR_FAILS)' $(FLOW_DIR)/spares/spares.log
	cat $(FLOW_DIR)/spares/spares.txt | head -2
	touch $@

$(PLACE_DONE): | $(SPARES_DONE)
	rm -rf $(FLOW_DIR)/place
	mkdir -p $(FLOW_DIR)/place
	$(PNR) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place/place.log
	! grep -E '$(PNR_FAILS)' $(FLOW_DIR)/place/place.log
	touch $@

$(CTS_DONE): | $(PLACE_DONE)
	rm -rf $(FLOW_DIR)/cts
	mkdir -p $(FLOW_DIR)/cts
	$(PNR) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts/cts.log
	! grep -E '$(PNR_FAILS)' $(FLOW_DIR)/cts/cts.log
	touch $@

$(ROUTE_DONE): | $(CTS_DONE)
	rm -rf $(FLOW_DIR)/route
	mkdir -p $(FLOW_DIR)/route
	$(PNR) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/route/route.log
	! grep -E '$(PNR_FAILS)' $(FLOW_DIR)/route/route.log
	LAYOUT_DEF=$(ROUTED_DEF) LAYOUT_IMAGE=$(FLOW_DIR)/route/$(DESIGN)_routed.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_image.tcl
	touch $@

# post-route ECO on the routed database; its results are the final layout
$(ECO_DONE): | $(ROUTE_DONE)
	rm -rf $(FLOW_DIR)/eco
	mkdir -p $(FLOW_DIR)/eco
	$(PNR) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco/eco.log
	! grep -E '$(PNR_FAILS)' $(FLOW_DIR)/eco/eco.log
	cat $(FLOW_DIR)/eco/eco.txt
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$(FLOW_DIR)/eco/$(DESIGN)_final.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_image.tcl
	python3 scripts/gates_image.py $(FINAL_DEF) $(FLOW_DIR)/eco/$(DESIGN)_gates.png
	python3 scripts/spares_image.py $(FINAL_DEF) $(FLOW_DIR)/eco/$(DESIGN)_spares.png
	touch $@

$(GDS_DONE): | $(ECO_DONE)
	rm -rf $(FLOW_DIR)/gds $(FINAL_GDS)
	mkdir -p $(FLOW_DIR)/gds
	$(GDS_MERGE) scripts/merge_gds.py --def $(FINAL_DEF) $(GDS_INPUTS) --top $(DESIGN) --output $(FINAL_GDS) \
		2>&1 | tee $(FLOW_DIR)/gds/gds.log
	touch $@

# Hand-off views of the final layout in one folder: the layout and abstract, the routed
# netlist and its parasitics, the constraints of both modes, and a timing model for each
# mode and corner, each in a session of its own
$(VIEWS_DONE): | $(GDS_DONE)
	rm -rf $(VIEWS_LOG) $(HANDOFF_DIR)
	mkdir -p $(VIEWS_LOG) $(HANDOFF_DIR)
	for view in "none none" "func slow" "func fast" "shift slow" "shift fast"; do \
		set -- $$view; \
		VIEW_MODE=$$1 VIEW_CORNER=$$2 VIEW_SOURCE=$(VIEWS_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR) \
			$(PNR) flow/views.tcl 2>&1 | tee -a $(VIEWS_LOG)/views.log || exit 1; \
	done
	! grep -E '$(PNR_FAILS)' $(VIEWS_LOG)/views.log
	sed -i '1s|^/\* generated-by: .*\*/$$|/* Written by make views (flow/views.tcl) from the final layout */|' $(HANDOFF_DIR)/*.lib
	sed -i '1s|^# generated-by: .*$$|# Written by make views (flow/views.tcl) from the final layout|' $(HANDOFF_DIR)/$(DESIGN).lef
	python3 scripts/verilog_stub.py $(VIEWS_SOURCE)/$(DESIGN)_final.v $(HANDOFF_DIR)/$(DESIGN)_stub.v --top $(DESIGN)
	cp $(addprefix $(VIEWS_SOURCE)/$(DESIGN)_final.,gds v spef def) $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)
	touch $@

# the hand-off views read as the receiver top reads them
handoff: views
	HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) scripts/handoff_check.tcl 2>&1 | tee $(VIEWS_LOG)/handoff_check.log

# the whole sign-off on the routed design, then the project's own checks
# SIGNOFF_ARGS takes --record or --release.
SIGNOFF_JOBS ?= 6
signoff: gds views
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || true
	$(MAKE) checks fanout fpcheck
	scripts/own_check.sh slvt scripts/slvt_share.sh $(FINAL_DEF)
	scripts/own_check.sh scan tests/scan/run.sh $(FLOW_DIR)/eco/$(DESIGN)_final.v
	$(MAKE) handoff
	grep -q '"verdict": "PASS"' build/signoff/$(DESIGN)/report.json

# The kit's DRC deck over the whole final layout, in windows side by side. It took 93 minutes on
# four jobs beside other runs (record r27), so it stays out of CI. It exits 1 on any marker, those
# of a stock block's rule classes included.
DRC = $(or $(PYTHON_EXE),python3) scripts/drc_full.py
DRC_JOBS ?= 4
drc: gds
	$(DRC) $(FINAL_GDS) --top $(DESIGN) --jobs $(DRC_JOBS) --out $(FLOW_DIR)/drc

# Reroute of the nets in ECO_NETS on the final layout, with the DRC of the touched area before
# and after. Only markers that were not there before fail it.
REROUTE_DIR = $(FLOW_DIR)/reroute
reroute: gds
	test -n "$(ECO_NETS)"
	rm -rf $(REROUTE_DIR)
	mkdir -p $(REROUTE_DIR)
	ECO_NETS="$(ECO_NETS)" ECO_DIR=$(REROUTE_DIR) $(PNR) scripts/eco_reroute.tcl 2>&1 | tee $(REROUTE_DIR)/reroute.log
	! grep -E '$(PNR_FAILS)' $(REROUTE_DIR)/reroute.log
	$(GDS_MERGE) scripts/merge_gds.py --def $(REROUTE_DIR)/$(DESIGN)_final.def $(GDS_INPUTS) --top $(DESIGN) \
		--output $(REROUTE_DIR)/$(DESIGN)_final.gds
	$(DRC) $(FINAL_GDS) --top $(DESIGN) --boxes $(REROUTE_DIR)/boxes.txt --jobs $(DRC_JOBS) \
		--out $(REROUTE_DIR)/drc_before || [ $$? -eq 1 ]
	$(DRC) $(REROUTE_DIR)/$(DESIGN)_final.gds --top $(DESIGN) --boxes $(REROUTE_DIR)/boxes.txt --jobs $(DRC_JOBS) \
		--baseline $(REROUTE_DIR)/drc_before/markers.txt --out $(REROUTE_DIR)/drc_after

# checks of the placed design
early: place
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACED_DEF)

fpcheck: place
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) SETTINGS=flow/settings.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/place/check_floorplan.log

fanout: place
	PLACED_DEF=$(PLACED_DEF) scripts/own_check.sh fanout $(OPENROAD) scripts/fanout.tcl 2>&1 | tee $(FLOW_DIR)/place/fanout.log

equiv: place
	$(call equiv_check,$(shell realpath -m $(FLOW_DIR))/equiv,$(FLOW_DIR)/place/$(DESIGN)_placed.v,$(LIBS))

image: place
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$(FLOW_DIR)/place/$(DESIGN)_placed.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_image.tcl

# Metal-only ECO
# A small netlist change, written in METAL_ECO_CHANGE, is laid onto the spare cells of the final
# layout in METAL_ECO_BASE, and only the touched nets are routed again. The same change in the
# RTL is METAL_ECO_PATCH, which is applied to a copy of rtl/ and synthesized as the reference of
# the ECO's equivalence check. The base is the flow's own final layout; for a base kept
# elsewhere, give its folder as METAL_ECO_BASE and leave METAL_ECO_BASE_DONE empty.
METAL_ECO ?= trial
METAL_ECO_CHANGE ?= eco/$(METAL_ECO)/change.tcl
METAL_ECO_PATCH ?= eco/$(METAL_ECO)/rtl.patch
METAL_ECO_BASE ?= $(FLOW_DIR)/eco
METAL_ECO_BASE_DONE ?= $(ECO_DONE)
METAL_ECO_DIR = build/$(METAL_ECO)
METAL_ECO_SRC = $(METAL_ECO_DIR)/src
METAL_ECO_FLOW = $(METAL_ECO_DIR)/flow
METAL_ECO_CHECKS ?= frozen,equiv,routing,drc,lvs,timing

# The stage's key holds the base's own key, the name of its done file.
METAL_ECO_BASE_KEY = $(notdir $(or $(METAL_ECO_BASE_DONE),$(wildcard $(METAL_ECO_BASE)/done.*)))
METAL_ECO_SRC_KEY := $(call key,metalecosrc,$(METAL_ECO_PATCH) $(RTL) $(HEADERS) design.json)
METAL_ECO_SYNTH_KEY := $(call key,$(METAL_ECO_SRC_KEY),$(SDC) tools/synth.tcl tools/flow.mk flow/settings.tcl)
METAL_ECO_KEY := $(call key,metaleco $(METAL_ECO_BASE) $(METAL_ECO_BASE_KEY),$(METAL_ECO_CHANGE) flow/metal_eco.tcl \
	flow/settings.tcl $(SDC) tools/eco.mk)
METAL_ECO_GDS_KEY := $(call key,$(METAL_ECO_KEY),scripts/merge_gds.py)

METAL_ECO_SRC_DONE = $(METAL_ECO_SRC)/done.$(METAL_ECO_SRC_KEY)
METAL_ECO_SYNTH_DONE = $(METAL_ECO_DIR)/synth/done.$(METAL_ECO_SYNTH_KEY)
METAL_ECO_DONE = $(METAL_ECO_FLOW)/done.$(METAL_ECO_KEY)
METAL_ECO_GDS_DONE = $(METAL_ECO_DIR)/gds/done.$(METAL_ECO_GDS_KEY)

.PHONY: metal-eco-src metal-eco-synth metal-eco metal-eco-gds metal-eco-drc signoff-metal-eco

metal-eco-src: $(METAL_ECO_SRC_DONE)
metal-eco-synth: $(METAL_ECO_SYNTH_DONE)
metal-eco: $(METAL_ECO_DONE)
metal-eco-gds: $(METAL_ECO_GDS_DONE)

# the patched RTL and a design description that names it
$(METAL_ECO_SRC_DONE):
	rm -rf $(METAL_ECO_SRC)
	mkdir -p $(METAL_ECO_SRC)
	cp -r rtl $(METAL_ECO_SRC)/
	patch -d $(METAL_ECO_SRC) -p1 --no-backup-if-mismatch < $(METAL_ECO_PATCH)
	sed 's#"rtl#"$(METAL_ECO_SRC)/rtl#' design.json > $(METAL_ECO_DIR)/design.json
	touch $@

$(METAL_ECO_SYNTH_DONE): | $(METAL_ECO_SRC_DONE)
	rm -rf $(METAL_ECO_DIR)/synth
	mkdir -p $(METAL_ECO_DIR)/synth
	$(SYNTH) $(METAL_ECO_DIR)/synth/$(DESIGN)_synth.v constraints/$(DESIGN)_func.sdc $(METAL_ECO_SRC)/rtl \
		$$(ls $(METAL_ECO_SRC)/rtl/*.v | sort) 2>&1 | tee $(METAL_ECO_DIR)/synth/synth.log
	! grep -E '$(SYNTH_FAILS)' $(METAL_ECO_DIR)/synth/synth.log
	touch $@

$(METAL_ECO_DONE): | $(METAL_ECO_BASE_DONE)
	test -f $(METAL_ECO_BASE)/$(DESIGN)_final.odb
	rm -rf $(METAL_ECO_FLOW)
	mkdir -p $(METAL_ECO_FLOW)
	METAL_ECO_BASE=$(METAL_ECO_BASE) METAL_ECO_CHANGE=$(METAL_ECO_CHANGE) METAL_ECO_DIR=$(METAL_ECO_FLOW) \
		METAL_ECO_ROUTE_ARGS="$(METAL_ECO_ROUTE_ARGS)" $(PNR) flow/metal_eco.tcl 2>&1 | tee $(METAL_ECO_FLOW)/metal_eco.log
	! grep -E '$(PNR_FAILS)' $(METAL_ECO_FLOW)/metal_eco.log
	cat $(METAL_ECO_FLOW)/metal_eco.txt
	python3 scripts/eco_image.py $(METAL_ECO_FLOW)/$(DESIGN)_final.def $(METAL_ECO_FLOW)/metal_eco.txt \
		$(METAL_ECO_FLOW)/$(DESIGN)_eco.png --lef $(CELL_AND_MACRO_LEFS)
	touch $@

$(METAL_ECO_GDS_DONE): | $(METAL_ECO_DONE)
	rm -rf $(METAL_ECO_DIR)/gds $(METAL_ECO_FLOW)/$(DESIGN)_final.gds
	mkdir -p $(METAL_ECO_DIR)/gds
	$(GDS_MERGE) scripts/merge_gds.py --def $(METAL_ECO_FLOW)/$(DESIGN)_final.def $(GDS_INPUTS) --top $(DESIGN) \
		--output $(METAL_ECO_FLOW)/$(DESIGN)_final.gds 2>&1 | tee $(METAL_ECO_DIR)/gds/gds.log
	touch $@

# The kit's deck over boxes around the wires that the ECO redrew, on the base and on the ECO
# layout. Only markers of a rule that the base does not break in those boxes fail it, since
# markers of the stock rule classes move with the rerouted wires.
metal-eco-drc: metal-eco-gds
	$(DRC) $(METAL_ECO_BASE)/$(DESIGN)_final.gds --top $(DESIGN) --boxes $(METAL_ECO_FLOW)/boxes.txt \
		--jobs $(DRC_JOBS) --out $(METAL_ECO_DIR)/drc_before || [ $$? -eq 1 ]
	$(DRC) $(METAL_ECO_FLOW)/$(DESIGN)_final.gds --top $(DESIGN) --boxes $(METAL_ECO_FLOW)/boxes.txt \
		--jobs $(DRC_JOBS) --baseline $(METAL_ECO_DIR)/drc_before/markers.txt --baseline-rules \
		--out $(METAL_ECO_DIR)/drc_after

# the ECO's sign-off, on checks that bear on a metal-only change. The bench holds the release's
# function, which a fix changes on purpose (the trial's FLOOR resets to 7, and the bench reads
# CTRL as 0 after reset), and the limits' goals need the bench's figures, so both stay out; its
# verdict is therefore SIGNOFF PARTIAL.
signoff-metal-eco: metal-eco-gds metal-eco-synth
	$(SIGNOFF) run signoff/$(DESIGN)_$(METAL_ECO).toml -D base=$(METAL_ECO_BASE) --only $(METAL_ECO_CHECKS) \
		--out build/signoff/$(METAL_ECO) -j $(SIGNOFF_JOBS)

clean:
	rm -rf $(FLOW_DIR) $(METAL_ECO_DIR)
