include tools/tools.mk

DESIGN ?= etrk
BUILD ?= build/$(DESIGN)
KIT ?= build/kit
RTL ?= rtl/etrk_pkg.sv $(filter-out rtl/etrk_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC = constraints/etrk_func.sdc
SDC_SHIFT = constraints/etrk_shift.sdc
SDC_ALL = $(sort $(wildcard constraints/*.sdc))

# outline: empty keeps the trial outline, a number sizes the die for that starting utilization
TARGET_UTILIZATION ?=
PLACE_DENSITY ?= 0.62

SRAMS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_VIEWS = $(foreach sram,$(SRAMS),$(KIT)/$(sram).lef $(KIT)/$(sram)_TT_1p8V_25C.lib)
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# the kit's extraction rules on a routed DEF, as the sign-off extracts
EXTRACT = openroad -no_splash -no_init -threads 1 -exit

LAYOUT_ENV = KIT_DIR=$(KIT) RESULTS=$(BUILD) THREADS=$(LAYOUT_THREADS) SDC_FILE=$(SDC_FUNC) FUNC_SDC=$(SDC_FUNC) SHIFT_SDC=$(SDC_SHIFT) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS)
CORNER_SCRIPTS = flow/setup.tcl flow/corners.tcl flow/clock_nets.tcl
RULE_LEF = flow/hole_rules.lef
SRAM_GDS = $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

.PHONY: all synth floorplan place check-floorplan cts route gds views picture check-route clocks clocks-tree unit-slack clean ci signoff unit FORCE
.DELETE_ON_ERROR:

all: place

# a stage is redone when the content of its inputs changes: each writes the
# hash of its inputs and settings, and the file's date moves only when it differs
define input_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run-time SRAM views
$(KIT)/inputs.hash: FORCE
	$(call input_hash,scripts/macro_views.py,$(PDK_ROOT))

$(KIT_VIEWS) &: $(KIT)/inputs.hash
	python3 scripts/macro_views.py --pdk $(PDK_ROOT)/sky130A --out $(KIT)

# synthesis
$(BUILD)/synth/inputs.hash: $(KIT_VIEWS) FORCE
	$(call input_hash,$(RTL) $(SDC_ALL) tools/synth.tcl $(KIT_VIEWS),$(RTL) $(SYNTH_VERSION)$(if $(DONT_USE_MORE), $(DONT_USE_MORE)))

$(BUILD)/synth/etrk.v: $(BUILD)/synth/inputs.hash
	rm -rf $(BUILD)/synth/stages
	env RTL_FILES="$(RTL)" SDC_FILE=$(SDC_FUNC) KIT_DIR=$(KIT) RESULTS=$(BUILD)/synth THREADS=$(SYNTH_THREADS) DONT_USE_MORE="$(DONT_USE_MORE)" \
	  $(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	python3 scripts/count_cells.py --netlist $@ --top etrk | tee $(BUILD)/synth/cells.txt

synth: $(BUILD)/synth/etrk.v

# floorplan, grid, taps and scan flops
$(BUILD)/floorplan.hash: $(BUILD)/synth/etrk.v $(KIT_VIEWS) FORCE
	$(call input_hash,$(BUILD)/synth/etrk.v flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/spares.tcl $(SDC_ALL) $(KIT_VIEWS),$(TARGET_UTILIZATION) $(LAYOUT_VERSION))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.hash
	env $(LAYOUT_ENV) NETLIST=$(BUILD)/synth/etrk.v TARGET_UTILIZATION=$(TARGET_UTILIZATION) \
	  $(LAYOUT) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }
	grep -E '^(floorplan|grid|scan):' $(BUILD)/2_floorplan.log

floorplan: $(BUILD)/2_floorplan.odb

# global placement, scan stitching, repair and detailed placement
$(BUILD)/place.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call input_hash,$(BUILD)/2_floorplan.odb flow/setup.tcl flow/place.tcl flow/scan.tcl flow/trees.tcl flow/clock_nets.tcl flow/spares.tcl $(SDC_ALL),$(PLACE_DENSITY) $(LAYOUT_VERSION))

$(BUILD)/3_place.odb: $(BUILD)/place.hash
	env $(LAYOUT_ENV) START_DB=$(BUILD)/2_floorplan.odb PLACE_DENSITY=$(PLACE_DENSITY) \
	  $(LAYOUT) flow/place.tcl > $(BUILD)/3_place.log 2>&1 || { tail -20 $(BUILD)/3_place.log; exit 1; }
	grep -E '^(scan|spares):' $(BUILD)/3_place.log
	cat $(BUILD)/3_place_wns.rpt

place: $(BUILD)/3_place.odb

check-floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --settings $(BUILD)/2_floorplan.settings \
	  --netlist $(BUILD)/synth/etrk.v --lef $(CELL_LEF) $(foreach sram,$(SRAMS),--lef $(KIT)/$(sram).lef)

# clock trees, then timing repair at both corners in both modes
$(BUILD)/cts.hash: $(BUILD)/3_place.odb FORCE
	$(call input_hash,$(BUILD)/3_place.odb $(CORNER_SCRIPTS) flow/cts.tcl $(LAYOUT_OPTIONS) $(RULE_LEF) $(SDC_ALL),$(LAYOUT_VERSION))

$(BUILD)/4_cts.odb: $(BUILD)/cts.hash
	env $(LAYOUT_ENV) START_DB=$(BUILD)/3_place.odb \
	  $(LAYOUT) flow/cts.tcl > $(BUILD)/4_cts.log 2>&1 || { tail -20 $(BUILD)/4_cts.log; exit 1; }
	grep -E '^(cts:|4_cts )' $(BUILD)/4_cts.log

cts: $(BUILD)/4_cts.odb

# global route, repair, antennas and detailed route
$(BUILD)/route.hash: $(BUILD)/4_cts.odb FORCE
	$(call input_hash,$(BUILD)/4_cts.odb $(CORNER_SCRIPTS) flow/route.tcl $(LAYOUT_OPTIONS) $(RULE_LEF) $(SDC_ALL),$(LAYOUT_VERSION))

$(BUILD)/5_route.odb: $(BUILD)/route.hash
	env $(LAYOUT_ENV) START_DB=$(BUILD)/4_cts.odb \
	  $(LAYOUT) flow/route.tcl > $(BUILD)/5_route.log 2>&1 || { tail -20 $(BUILD)/5_route.log; exit 1; }
	grep -E '^(route:|5_1_global|5_1_repaired|5_1_routed|5_route)' $(BUILD)/5_route.log

# the last misses repaired on the routed wires as the sign-off extracts them, then fill
$(BUILD)/closure.hash: $(BUILD)/5_route.odb FORCE
	$(call input_hash,$(BUILD)/5_route.odb $(CORNER_SCRIPTS) flow/closure.tcl flow/trees.tcl flow/extract.tcl $(LAYOUT_OPTIONS) $(RULE_LEF) $(SDC_ALL),$(LAYOUT_VERSION))

$(BUILD)/6_final.odb: $(BUILD)/closure.hash
	env $(LAYOUT_ENV) START_DB=$(BUILD)/5_route.odb EXTRACT="$(EXTRACT)" \
	  $(LAYOUT) flow/closure.tcl > $(BUILD)/6_closure.log 2>&1 || { tail -20 $(BUILD)/6_closure.log; exit 1; }
	grep -E '^(closure:|mend_wiring:|6_1_round|6_final)' $(BUILD)/6_closure.log

route: $(BUILD)/6_final.odb

# the routed DEF with the cells' and SRAMs' layouts
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb scripts/stream_gds.py
	$(LAYOUT_PYTHON) scripts/stream_gds.py --def $(BUILD)/6_final.def --top $(DESIGN) \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --lef $(TECH_LEF) --lef $(CELL_LEF) \
	  $(foreach sram,$(SRAMS),--lef $(KIT)/$(sram).lef) --cells $(CELL_GDS) $(foreach gds,$(SRAM_GDS),--macro $(gds)) \
	  --out $@

gds: $(BUILD)/6_final.gds

# the README's picture: cells by unit and density, macros and pins
picture: $(BUILD)/6_final.odb $(KIT_VIEWS) scripts/layout_picture.py
	$(LAYOUT_PYTHON) scripts/layout_picture.py --def $(BUILD)/6_final.def --lef $(CELL_LEF) \
	  $(foreach sram,$(SRAMS),--lef $(KIT)/$(sram).lef) --out doc/layout.png

# hand-off views; each corner's timing view and parasitics in a session of its own
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF = $(BUILD)/handoff
HANDOFF_VIEWS = etrk.gds etrk.lef etrk.v etrk_func.sdc etrk_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),etrk_$(corner).lib etrk_$(corner).spef)

views: $(BUILD)/6_final.gds $(KIT_VIEWS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final.gds $(HANDOFF)/etrk.gds
	for corner in $(VIEW_CORNERS); do \
	  env $(LAYOUT_ENV) START_DB=$(BUILD)/6_final.odb VIEW_CORNER=$$corner OUT=$(HANDOFF) \
	    $(LAYOUT) flow/views.tcl > $(HANDOFF)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/views_$$corner.log; exit 1; }; \
	done
	status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ -s $(HANDOFF)/$$view ]; then ls -l $(HANDOFF)/$$view; else echo "views: $(HANDOFF)/$$view missing or empty"; status=1; fi; \
	done; \
	exit $$status

# parasitics of the routed DEF for the route check: the largest RC for the
# slow corner, the least for the fast one
ROUTE_CHECKS = $(BUILD)/route_checks

$(ROUTE_CHECKS)/rc_max.spef $(ROUTE_CHECKS)/rc_min.spef &: $(BUILD)/6_final.odb flow/extract.tcl $(KIT_VIEWS)
	@mkdir -p $(ROUTE_CHECKS)
	status=0; jobs=""; \
	for extreme in max min; do \
	  env KIT_DIR=$(KIT) DEF=$(BUILD)/6_final.def EXTREME=$$extreme SPEF=$(ROUTE_CHECKS)/rc_$$extreme.spef \
	    $(EXTRACT) flow/extract.tcl > $(ROUTE_CHECKS)/extract_$$extreme.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -20 $(ROUTE_CHECKS)/extract_*.log; exit 1; fi

# the routed result against the targets that CI holds it to; the layout is
# checked in one session and each mode at each corner is timed in another
ROUTE_LEVEL ?= etrk
ROUTE_SCENES = func:ss_100C_1v60:max shift:ss_100C_1v60:max func:ff_n40C_1v95:min shift:ff_n40C_1v95:min

check-route: $(BUILD)/6_final.odb $(ROUTE_CHECKS)/rc_max.spef $(ROUTE_CHECKS)/rc_min.spef
	rm -f $(ROUTE_CHECKS)/*.txt $(BUILD)/route_checks.txt
	status=0; \
	env $(LAYOUT_ENV) START_DB=$(BUILD)/6_final.odb $(LAYOUT) tools/route_checks.tcl > $(ROUTE_CHECKS)/layout.log 2>&1 & jobs=$$!; \
	for scene in $(ROUTE_SCENES); do \
	  set -- $$(echo $$scene | tr : ' '); \
	  env $(LAYOUT_ENV) THREADS=2 START_DB=$(BUILD)/6_final.odb CHECK_SCENE="$$1 $$2 $(ROUTE_CHECKS)/rc_$$3.spef" \
	    $(LAYOUT) tools/route_checks.tcl > $(ROUTE_CHECKS)/$$1_$$2.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -20 $(ROUTE_CHECKS)/*.log; exit 1; fi
	cat $(ROUTE_CHECKS)/*.txt > $(BUILD)/route_checks.txt
	python3 scripts/check_route.py --level $(ROUTE_LEVEL) --figures $(BUILD)/route_checks.txt --def $(BUILD)/6_final.def \
	  $(foreach sram,$(SRAMS),--macro-lef $(KIT)/$(sram).lef) --pending signoff/pending

# insertion delay and skew per clock and corner
clocks: $(BUILD)/6_final.odb $(ROUTE_CHECKS)/rc_max.spef $(ROUTE_CHECKS)/rc_min.spef
	env $(LAYOUT_ENV) START_DB=$(BUILD)/6_final.odb CLOCK_REPORT=clocks.rpt SPEF_DIR=$(ROUTE_CHECKS) $(LAYOUT) flow/clock_report.tcl > $(BUILD)/clocks.log 2>&1 \
	  || { tail -20 $(BUILD)/clocks.log; exit 1; }
	cat $(BUILD)/clocks.rpt

# the same figures on the tree stage's database, on wires estimated from the placement
clocks-tree: $(BUILD)/4_cts.odb
	env $(LAYOUT_ENV) START_DB=$(BUILD)/4_cts.odb CLOCK_REPORT=4_cts_clocks.rpt $(LAYOUT) flow/clock_report.tcl > $(BUILD)/4_cts_clocks.log 2>&1 \
	  || { tail -20 $(BUILD)/4_cts_clocks.log; exit 1; }
	cat $(BUILD)/4_cts_clocks.rpt

# each register's setup slack at ss, and from it the reach of a spare cell per unit
SPARE_KINDS = inv_1 nand2_1 nor2_1 nand3_1 a21oi_1 o21ai_1 a22oi_1 xor2_1 xnor2_1 sdfrtp_1
SPARE_SLOW_KINDS = mux2_1 fa_1 buf_4 conb_1

unit-slack: $(BUILD)/6_final.odb $(ROUTE_CHECKS)/rc_max.spef
	env $(LAYOUT_ENV) START_DB=$(BUILD)/6_final.odb SPEF=$(ROUTE_CHECKS)/rc_max.spef OUT=$(BUILD)/unit_slack.txt \
	  $(LAYOUT) flow/unit_slack.tcl > $(BUILD)/unit_slack.log 2>&1 || { tail -20 $(BUILD)/unit_slack.log; exit 1; }
	python3 scripts/spare_reach.py --liberty $(ECO_LIBERTY) --slack $(BUILD)/unit_slack.txt \
	  --kinds $(addprefix sky130_fd_sc_hd__,$(SPARE_KINDS) $(SPARE_SLOW_KINDS)) --reach-kinds $(addprefix sky130_fd_sc_hd__,$(SPARE_KINDS)) \
	  --pitches 70 100 250 300

clean:
	rm -rf $(BUILD)

# continuous integration: every step, with a closing count of passes and failures
ci:
	python3 scripts/ci.py

# unit testbenches: atan2, divider and peak search on vectors from the reference model, and the host interface
UNIT = build/unit
UNIT_ATAN2 = rtl/etrk_atan2_table.sv rtl/etrk_atan2.sv

unit:
	@mkdir -p $(UNIT)
	python3 tests/unit/gen_unit_vectors.py $(UNIT)
	status=0; \
	$(SIMULATE) $(UNIT_ATAN2) tests/unit/atan2_tb.sv --top atan2_tb --seed 1 \
	  +vectors=$(UNIT)/atan2_vectors.hex > $(UNIT)/atan2.log 2>&1 || status=1; \
	$(SIMULATE) rtl/etrk_divider.sv tests/unit/divider_tb.sv --top divider_tb --seed 1 \
	  +vectors=$(UNIT)/divider_vectors.hex > $(UNIT)/divider.log 2>&1 || status=1; \
	$(SIMULATE) $(UNIT_ATAN2) rtl/etrk_divider.sv rtl/etrk_peak.sv tests/unit/peak_tb.sv --top peak_tb --seed 1 \
	  +vectors=$(UNIT)/peak_vectors.hex > $(UNIT)/peak.log 2>&1 || status=1; \
	$(SIMULATE) $(RTL) -f tb/models.f tests/unit/host_tb.sv --top host_tb --seed 1 > $(UNIT)/host.log 2>&1 || status=1; \
	for bench in atan2 divider peak; do \
	  grep -E "^(FAIL|$$bench: )" $(UNIT)/$$bench.log; \
	  grep -q -E "^$$bench: [1-9][0-9]* passed, 0 failed" $(UNIT)/$$bench.log || { echo "$$bench: FAIL"; status=1; }; \
	done; \
	grep -E '^(PASS|ERROR)' $(UNIT)/host.log | head -10; \
	grep -q '^PASS host' $(UNIT)/host.log || { echo "host: FAIL"; status=1; }; \
	exit $$status

# The three revisions' layouts and the project's own checks of each first,
# then the whole sign-off of each, one at a time. A failing part does not
# stop the later ones: each one's status is kept, and the target fails at
# the end if any failed. SIGNOFF_ARGS passes options such as --record.
SIGNOFF_ARGS ?=
SIGNOFF_LEVELS = etrk etrk-eco etrk-revc

signoff:
	status=0; \
	begin=$$(date +%s); \
	$(MAKE) -k gds views check-route checks || { echo "signoff: revision A's layout or checks failed"; status=1; }; \
	echo "signoff: revision A's layout and checks took $$(( $$(date +%s) - begin )) s"; begin=$$(date +%s); \
	$(MAKE) -k eco eco-check-route eco-equiv eco-checks eco-idle-power eco-views || { echo "signoff: revision B's layout or checks failed"; status=1; }; \
	echo "signoff: revision B's layout and checks took $$(( $$(date +%s) - begin )) s"; begin=$$(date +%s); \
	$(MAKE) -k revc revc-check-route revc-equiv revc-checks revc-idle-power revc-views || { echo "signoff: revision C's layout or checks failed"; status=1; }; \
	echo "signoff: revision C's layout and checks took $$(( $$(date +%s) - begin )) s"; \
	for level in $(SIGNOFF_LEVELS); do \
	  begin=$$(date +%s); \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) || { echo "signoff: $$level failed"; status=1; }; \
	  echo "signoff: $$level took $$(( $$(date +%s) - begin )) s"; \
	done; \
	exit $$status

# revision B: the frozen RTL, testbench and design description in a copy, with
# the patch of eco/ applied; eco-patch writes the patch again from the edited
# copy, and eco-rebase moves that copy onto the current base first
ECO = build/revb
ECO_SOURCE = $(ECO)/src
ECO_EDIT = $(ECO)/edit
ECO_PATCH = eco/revb.patch
ECO_BASE_FILES = rtl tb design.json
ECO_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_BASE_HASH = find $(ECO_BASE_FILES) -type f | sort | xargs sha256sum | sha256sum

.PHONY: eco-rtl eco-bench eco-cells eco-patch eco-rebase

eco-rtl:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_BASE_FILES) $(ECO_SOURCE)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 scripts/eco.py relocate --design $(ECO_SOURCE)/design.json

eco-bench: eco-rtl
	python3 scripts/eco.py bench --design $(ECO_SOURCE)/design.json --out $(ECO)/bench --simulate '$(BENCH_SIMULATE)' \
	  $(foreach model,$(sort $(wildcard $(ECO_SOURCE)/tb/models/*.v)),--model $(model))

eco-cells: eco-rtl
	python3 scripts/eco.py cells --base . --revised $(ECO_SOURCE) --liberty $(ECO_LIBERTY) --out $(ECO)/cells \
	  --synthesize '$(UNIT_SYNTHESIZE)' --threads $(SYNTH_THREADS)

# the patch is written with paths from the repository root and no dates
eco-patch:
	test -d $(ECO_EDIT)
	test "$$($(ECO_BASE_HASH))" = "$$(cat $(ECO_EDIT).base)" || { echo "the base changed: make eco-rebase"; exit 1; }
	rm -rf $(ECO)/base
	mkdir -p $(ECO)/base
	cp -r $(ECO_BASE_FILES) $(ECO)/base
	cd $(ECO) && { diff -ruN base edit > revb.diff; test $$? -eq 1; }
	sed -E 's/^(---|\+\+\+) ([^[:space:]]+)[[:space:]].*/\1 \2/' $(ECO)/revb.diff > $(ECO_PATCH)

eco-rebase:
	rm -rf $(ECO_EDIT)
	mkdir -p $(ECO_EDIT)
	cp -r $(ECO_BASE_FILES) $(ECO_EDIT)
	patch -p1 --no-backup-if-mismatch -d $(ECO_EDIT) < $(ECO_PATCH)
	$(ECO_BASE_HASH) > $(ECO_EDIT).base
	$(MAKE) eco-patch

# Revision C: revision B's copy with the patch eco/revc.patch over it, which
# also carries the model, the case generator and revision C's cases. The
# patch is written from an edit copy against revision B's copy.
REVC = build/revc
REVC_SOURCE = $(REVC)/src
REVC_EDIT = $(REVC)/edit
REVC_PATCH = eco/revc.patch
REVC_BASE_FILES = rtl tb design.json model tests

.PHONY: revc-rtl revc-bench revc-edit revc-patch

define revb_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(REVC_BASE_FILES) $(1)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $(ECO_PATCH)
endef

revc-rtl:
	$(call revb_copy,$(REVC_SOURCE))
	test -s $(REVC_PATCH)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REVC_SOURCE) < $(REVC_PATCH)
	python3 scripts/eco.py relocate --design $(REVC_SOURCE)/design.json

revc-bench: revc-rtl
	python3 scripts/eco.py bench --design $(REVC_SOURCE)/design.json --out $(REVC)/bench --simulate '$(BENCH_SIMULATE)' \
	  $(foreach model,$(sort $(wildcard $(ECO_SOURCE)/tb/models/*.v) $(wildcard tb/models/*.v)),--model $(model))

# an edit copy holding revision C's patch as it stands, and the patch written again from it
revc-edit:
	$(call revb_copy,$(REVC_EDIT))
	if [ -s $(REVC_PATCH) ]; then patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REVC_EDIT) < $(REVC_PATCH); fi

revc-patch:
	test -d $(REVC_EDIT)
	$(call revb_copy,$(REVC)/base)
	cd $(REVC) && { diff -ruN -x __pycache__ base edit > revc.diff; test $$? -eq 1; }
	sed -E 's/^(---|\+\+\+) ([^[:space:]]+)[[:space:]].*/\1 \2/' $(REVC)/revc.diff > $(REVC_PATCH)

include tools/equiv.mk
include tools/checks.mk

# Revision B's layout on the routed base: synthesis of the patched copy, the
# edits that bring the base's netlist to it, and the ECO stage on the base's
# database. BASE is the folder of the routed base, whose closing report gives
# the setup slack that revision B must keep.
BASE ?= $(BUILD)
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
ECO_LIBS = $(ECO_LIBERTY) $(foreach sram,$(SRAMS),$(KIT)/$(sram)_TT_1p8V_25C.lib)

.PHONY: eco eco-equiv eco-check-route eco-checks eco-idle-power eco-views

# The copy is made afresh each time, and synthesis runs when its content
# changed; the hash of the netlist then moves the date of synth.hash.
$(ECO)/synth.hash: FORCE
	$(MAKE) eco-rtl
	$(MAKE) synth BUILD=$(ECO) RTL="$(ECO_RTL)"
	$(call input_hash,$(ECO)/synth/etrk.v,)

$(ECO)/eco_edits.txt: $(ECO)/synth.hash $(BASE)/6_final.odb scripts/eco_cones.py eco/revb_points.txt $(KIT_VIEWS)
	python3 scripts/eco_cones.py --base $(BASE)/6_final.v --base-def $(BASE)/6_final.def --new $(ECO)/synth/etrk.v \
	  $(foreach lib,$(ECO_LIBS),--lib $(lib)) --chains $(BASE)/scan_chains.txt --chains-out $(ECO)/scan_chains.txt \
	  --points eco/revb_points.txt --edits $@ --report $(ECO)/eco_report.txt

$(ECO)/6_final.odb: $(ECO)/eco_edits.txt $(BASE)/6_final.odb flow/eco.tcl flow/extract.tcl $(ECO_OPTIONS) $(CORNER_SCRIPTS) $(LAYOUT_OPTIONS) $(RULE_LEF)
	env $(LAYOUT_ENV) RESULTS=$(ECO) START_DB=$(BASE)/6_final.odb BASE_SLACK=$(BASE)/6_final_slack.rpt ECO_EDITS=$(ECO)/eco_edits.txt \
	  ECO_OPTIONS=$(ECO_OPTIONS) EXTRACT="$(EXTRACT)" $(LAYOUT) flow/eco.tcl > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	grep -E '^eco:' $(ECO)/eco.log
	cat $(ECO)/eco_repair.rpt $(ECO)/6_final_slack.rpt

$(ECO)/6_final.gds: $(ECO)/6_final.odb scripts/stream_gds.py
	$(LAYOUT_PYTHON) scripts/stream_gds.py --def $(ECO)/6_final.def --top $(DESIGN) \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --lef $(TECH_LEF) --lef $(CELL_LEF) \
	  $(foreach sram,$(SRAMS),--lef $(KIT)/$(sram).lef) --cells $(CELL_GDS) $(foreach gds,$(SRAM_GDS),--macro $(gds)) \
	  --out $@

eco: $(ECO)/6_final.gds

# The ECO's netlist against the patched RTL, its route check, and the scan
# and four-state checks on it. With BUILD set to the ECO's folder the flow's
# rules for the database would join the one above, so each check takes the
# database as built, and the checks write the netlist afresh from it.
eco-equiv: $(ECO)/6_final.odb
	$(MAKE) equiv-final BUILD=$(ECO) RTL="$(ECO_RTL)" EQUIV_FINAL_NETLIST=$(ECO)/6_final.v

eco-check-route: $(ECO)/6_final.odb
	rm -rf $(ECO)/route_checks
	$(MAKE) check-route BUILD=$(ECO) ROUTE_LEVEL=etrk-eco -o $(ECO)/6_final.odb

eco-checks: $(ECO)/6_final.odb
	sed 's|^|$(ECO_SOURCE)/|' tb/rtl.f > $(ECO)/rtl.f
	sed 's|^|$(ECO_SOURCE)/|' tb/bench.f > $(ECO)/bench.f
	rm -rf $(ECO)/checks/netlist
	$(MAKE) -k scan-sim xcheck BUILD=$(ECO) RTL="$(ECO_RTL)" -o $(ECO)/6_final.odb -o $(abspath $(ECO))/6_final.odb CHECKS=$(ECO)/checks XCHECK_RTL=$(ECO)/rtl.f XCHECK_BENCH=$(ECO)/bench.f XCHECK_RUN=revb_reset_tracker

# revision B's idle power and hand-off views, on its database as built
eco-idle-power: $(ECO)/6_final.odb
	sed 's|^|$(ECO_SOURCE)/|' tb/rtl.f > $(ECO)/rtl.f
	sed 's|^|$(ECO_SOURCE)/|' tb/bench.f > $(ECO)/bench.f
	rm -rf $(ECO)/checks/netlist
	$(MAKE) idle-power BUILD=$(ECO) CHECKS=$(ECO)/checks POWER_RTL=$(ECO)/rtl.f POWER_BENCH=$(ECO)/bench.f POWER_RUN=revb_workload \
	  -o $(ECO)/6_final.odb -o $(abspath $(ECO))/6_final.odb

eco-views: $(ECO)/6_final.gds
	$(MAKE) views BUILD=$(ECO) -o $(ECO)/6_final.gds -o $(abspath $(ECO))/6_final.gds -o $(ECO)/6_final.odb

# Revision C on revision B's routed database, by its spare cells alone: the
# patched copy's synthesis, against which equivalence is proved, and the
# metal patch of eco/revc_edits.txt, written as gates and connections on
# revision B's routed netlist; its gates take spare cells, and the
# metal-only stage routes the changed nets, the other nets held where it can.
REVC_RTL = $(patsubst rtl/%,$(REVC_SOURCE)/rtl/%,$(RTL))
REVC_CASES = +cases=$(REVC_SOURCE)/tests/cases
REVC_EDITS = eco/revc_edits.txt

.PHONY: held-copy-check revc revc-names revc-picture revc-equiv revc-edits-equiv revc-check-route revc-checks revc-idle-power revc-views

$(REVC)/synth.hash: FORCE
	$(MAKE) revc-rtl
	$(MAKE) synth BUILD=$(REVC) RTL="$(REVC_RTL)"
	$(call input_hash,$(REVC)/synth/etrk.v,)

# the names of the patch's template, found on revision B's netlist
revc-names:
	python3 scripts/revc_names.py --netlist $(ECO)/6_final.v --def $(ECO)/6_final.def --template eco/revc_edits.in --out $(REVC_EDITS)

# A committed patch with the names of another revision B could still find
# every name, on other cells, so the names are found again and compared first.
$(REVC)/metal_edits.txt: $(REVC_EDITS) eco/revc_edits.in scripts/revc_names.py $(ECO)/6_final.odb scripts/eco_spares.py $(KIT_VIEWS)
	@mkdir -p $(REVC)
	python3 scripts/revc_names.py --netlist $(ECO)/6_final.v --def $(ECO)/6_final.def --template eco/revc_edits.in \
	  --out $(REVC)/revc_edits.txt > $(REVC)/revc_names.txt
	cmp -s $(REVC)/revc_edits.txt $(REVC_EDITS) || { echo "$(REVC_EDITS) does not hold the names of $(ECO)/6_final.v: make revc-names"; exit 1; }
	python3 scripts/eco_spares.py --edits $(REVC_EDITS) --base $(ECO)/6_final.v --base-def $(ECO)/6_final.def \
	  $(foreach lib,$(ECO_LIBS),--lib $(lib)) --out $@ --report $(REVC)/spares_used.txt

$(REVC)/6_final.odb: $(REVC)/synth.hash $(REVC)/metal_edits.txt $(ECO)/6_final.odb flow/eco_metal.tcl scripts/splice_def.py scripts/classify_markers.py scripts/trim_wires.py scripts/access_points.py tools/route_checks.tcl scripts/check_route.py $(METAL_OPTIONS) $(LAYOUT_OPTIONS) $(CORNER_SCRIPTS)
	env $(LAYOUT_ENV) RESULTS=$(REVC) START_DB=$(ECO)/6_final.odb BASE_SPEF_MAX=$(ECO)/6_final_max.spef METAL_EDITS=$(REVC)/metal_edits.txt \
	  METAL_OPTIONS=$(METAL_OPTIONS) $(LAYOUT) flow/eco_metal.tcl > $(REVC)/eco_metal.log 2>&1 || { tail -20 $(REVC)/eco_metal.log; exit 1; }
	grep -E '^metal:' $(REVC)/eco_metal.log
	cat $(REVC)/eco_metal_attempts.txt $(REVC)/eco_metal_report.txt

$(REVC)/6_final.gds: $(REVC)/6_final.odb scripts/stream_gds.py
	$(LAYOUT_PYTHON) scripts/stream_gds.py --def $(REVC)/6_final.def --top $(DESIGN) \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --lef $(TECH_LEF) --lef $(CELL_LEF) \
	  $(foreach sram,$(SRAMS),--lef $(KIT)/$(sram).lef) --cells $(CELL_GDS) $(foreach gds,$(SRAM_GDS),--macro $(gds)) \
	  --out $@

revc: $(REVC)/6_final.gds

# the copy of a routed DEF's wiring into special wires, checked by the router alone
held-copy-check: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/held_copy
	env KIT_DIR=$(KIT) THREADS=$(LAYOUT_THREADS) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) METAL_OPTIONS=$(METAL_OPTIONS) DEF=$(BUILD)/6_final.def \
	  OUT=$(BUILD)/held_copy $(LAYOUT) flow/held_copy_check.tcl > $(BUILD)/held_copy/run.log 2>&1 || { tail -20 $(BUILD)/held_copy/run.log; exit 1; }
	grep '^held_copy:' $(BUILD)/held_copy/run.log

# the changed nets' wiring by layer and the rewired cells, on the die and close up
revc-picture: $(REVC)/6_final.odb scripts/metal_picture.py
	$(LAYOUT_PYTHON) scripts/metal_picture.py --final $(REVC)/6_final.def --nets $(REVC)/eco_metal_nets.txt \
	  --cells $(REVC)/eco_metal_cells.txt $(foreach sram,$(SRAMS),--lef $(KIT)/$(sram).lef) --out doc/revc_changes.png

revc-equiv: $(REVC)/6_final.odb
	$(MAKE) equiv-final BUILD=$(REVC) RTL="$(REVC_RTL)" EQUIV_FINAL_NETLIST=$(REVC)/6_final.v

# the metal edits on revision B's netlist, before any route
revc-edits-equiv: $(REVC)/synth.hash $(REVC)/metal_edits.txt scripts/apply_metal_edits.py
	python3 scripts/apply_metal_edits.py --netlist $(ECO)/6_final.v --edits $(REVC)/metal_edits.txt --out $(REVC)/edited.v
	$(MAKE) equiv-final BUILD=$(REVC) RTL="$(REVC_RTL)" EQUIV_FINAL_NETLIST=$(REVC)/edited.v EQUIV_DIR=$(REVC)/equiv_edits

revc-check-route: $(REVC)/6_final.odb
	rm -rf $(REVC)/route_checks
	$(MAKE) check-route BUILD=$(REVC) ROUTE_LEVEL=etrk-revc -o $(REVC)/6_final.odb

revc-checks: $(REVC)/6_final.odb
	sed 's|^|$(REVC_SOURCE)/|' tb/rtl.f > $(REVC)/rtl.f
	sed 's|^|$(REVC_SOURCE)/|' tb/bench.f > $(REVC)/bench.f
	rm -rf $(REVC)/checks/netlist
	$(MAKE) -k scan-sim xcheck BUILD=$(REVC) RTL="$(REVC_RTL)" -o $(REVC)/6_final.odb -o $(abspath $(REVC))/6_final.odb CHECKS=$(REVC)/checks \
	  SCAN_CHAINS=$(ECO)/scan_chains.txt \
	  XCHECK_RTL=$(REVC)/rtl.f XCHECK_BENCH=$(REVC)/bench.f XCHECK_RUN="revc_reset_tracker $(REVC_CASES)"

revc-idle-power: $(REVC)/6_final.odb
	sed 's|^|$(REVC_SOURCE)/|' tb/rtl.f > $(REVC)/rtl.f
	sed 's|^|$(REVC_SOURCE)/|' tb/bench.f > $(REVC)/bench.f
	rm -rf $(REVC)/checks/netlist
	$(MAKE) idle-power BUILD=$(REVC) CHECKS=$(REVC)/checks POWER_RTL=$(REVC)/rtl.f POWER_BENCH=$(REVC)/bench.f \
	  POWER_RUN="revc_workload $(REVC_CASES)" -o $(REVC)/6_final.odb -o $(abspath $(REVC))/6_final.odb

revc-views: $(REVC)/6_final.gds
	$(MAKE) views BUILD=$(REVC) -o $(REVC)/6_final.gds -o $(abspath $(REVC))/6_final.gds -o $(REVC)/6_final.odb
