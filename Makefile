include tools/tools.mk

DESIGN ?= etrk
BUILD ?= build/$(DESIGN)
KIT ?= build/kit
RTL ?= rtl/etrk_pkg.sv $(filter-out rtl/etrk_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC = constraints/etrk_func.sdc
SDC_ALL = $(sort $(wildcard constraints/*.sdc))

# outline: empty keeps the trial outline, a number sizes the die for that starting utilization
TARGET_UTILIZATION ?=
PLACE_DENSITY ?= 0.62

SRAMS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_VIEWS = $(foreach sram,$(SRAMS),$(KIT)/$(sram).lef $(KIT)/$(sram)_TT_1p8V_25C.lib)
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

LAYOUT_ENV = KIT_DIR=$(KIT) RESULTS=$(BUILD) THREADS=$(LAYOUT_THREADS) SDC_FILE=$(SDC_FUNC)

.PHONY: all synth floorplan place check-floorplan cts route gds clean FORCE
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
	$(call input_hash,$(RTL) $(SDC_ALL) tools/synth.tcl $(KIT_VIEWS),$(RTL) $(SYNTH_VERSION))

$(BUILD)/synth/etrk.v: $(BUILD)/synth/inputs.hash
	rm -rf $(BUILD)/synth/stages
	env RTL_FILES="$(RTL)" SDC_FILE=$(SDC_FUNC) KIT_DIR=$(KIT) RESULTS=$(BUILD)/synth THREADS=$(SYNTH_THREADS) \
	  $(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	python3 scripts/count_cells.py --netlist $@ --top etrk | tee $(BUILD)/synth/cells.txt

synth: $(BUILD)/synth/etrk.v

# floorplan, grid, taps and scan flops
$(BUILD)/floorplan.hash: $(BUILD)/synth/etrk.v $(KIT_VIEWS) FORCE
	$(call input_hash,$(BUILD)/synth/etrk.v flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(SDC_ALL) $(KIT_VIEWS),$(TARGET_UTILIZATION) $(LAYOUT_VERSION))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.hash
	env $(LAYOUT_ENV) NETLIST=$(BUILD)/synth/etrk.v TARGET_UTILIZATION=$(TARGET_UTILIZATION) \
	  $(LAYOUT) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }
	grep -E '^(floorplan|grid|scan):' $(BUILD)/2_floorplan.log

floorplan: $(BUILD)/2_floorplan.odb

# global placement, scan stitching, repair and detailed placement
$(BUILD)/place.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call input_hash,$(BUILD)/2_floorplan.odb flow/setup.tcl flow/place.tcl flow/scan.tcl flow/trees.tcl $(SDC_ALL),$(PLACE_DENSITY) $(LAYOUT_VERSION))

$(BUILD)/3_place.odb: $(BUILD)/place.hash
	env $(LAYOUT_ENV) START_DB=$(BUILD)/2_floorplan.odb PLACE_DENSITY=$(PLACE_DENSITY) \
	  $(LAYOUT) flow/place.tcl > $(BUILD)/3_place.log 2>&1 || { tail -20 $(BUILD)/3_place.log; exit 1; }
	grep -E '^scan:' $(BUILD)/3_place.log
	cat $(BUILD)/3_place_wns.rpt

place: $(BUILD)/3_place.odb

check-floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --settings $(BUILD)/2_floorplan.settings \
	  --netlist $(BUILD)/synth/etrk.v --lef $(CELL_LEF) $(foreach sram,$(SRAMS),--lef $(KIT)/$(sram).lef)

cts route gds:
	@echo "$@: this stage is not in the flow yet" >&2
	@exit 1

clean:
	rm -rf $(BUILD)

# continuous integration: every step, with a closing count of passes and failures
ci:
	python3 scripts/ci.py
