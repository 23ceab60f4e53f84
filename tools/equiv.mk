# equivalence of the netlists with the source by eqcheck; the Makefile
# includes this after its variables, since the rules use KIT_VIEWS and SRAMS
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200
EQUIV_MEMORY_GB ?= 16
EQUIV_CLOCKS = clk_sample hclk

# the synthesized netlist, and a layout database whose netlist has scan
EQUIV_SYNTH_NETLIST ?= $(BUILD)/synth/etrk.v
EQUIV_FINAL_DB ?= $(BUILD)/3_place.odb
EQUIV_FINAL_NETLIST ?= $(EQUIV_DIR)/netlists/$(basename $(notdir $(EQUIV_FINAL_DB))).v

# the stage folder of the synthesis guides the search for both netlists
EQUIV_HINTS ?= $(BUILD)/synth/stages

# eqcheck refuses a path through a symbolic link, and build/ is one
EQUIV_REAL = $(shell realpath -m $(EQUIV_DIR))

EQUIV_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach sram,$(SRAMS),$(KIT)/$(sram)_TT_1p8V_25C.lib)

# the source as word-level cells; SRAMs and kit cells stay as library cells
EQUIV_REFERENCE = gatesyn ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --threads $(EQUIV_THREADS)

EQUIV_JOB = python3 tools/equiv_job.py --top $(DESIGN) --hints $(EQUIV_HINTS) \
  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach clock,$(EQUIV_CLOCKS),--clock $(clock)) \
  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --memory $(EQUIV_MEMORY_GB)

# only exit 0 passes: 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input
define eqcheck_run
	@cd $(1) && start=$$(date +%s) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  sed -n 's/^.*\[eqcheck\] \(Verdict: .*\)$$/\1/p' run.log | grep . || tail -20 run.log; \
	  echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s, report in $(1)/report.json"; \
	  exit $$status; }
endef

.PHONY: equiv-synth equiv-final

equiv-synth: $(EQUIV_SYNTH_NETLIST) $(KIT_VIEWS)
	@mkdir -p $(EQUIV_REAL)/synth
	$(EQUIV_REFERENCE) --findings $(EQUIV_REAL)/reference.findings -o $(EQUIV_REAL)/reference.v $(RTL) \
	  > $(EQUIV_REAL)/reference.log 2>&1 || { tail -20 $(EQUIV_REAL)/reference.log; exit 1; }
	$(EQUIV_JOB) --work $(EQUIV_REAL)/synth --reference $(EQUIV_REAL)/reference.v --netlist $(EQUIV_SYNTH_NETLIST)
	$(call eqcheck_run,$(EQUIV_REAL)/synth,$@)

# scan: the shift path is held off and the test controls are tied low, and
# the scan outputs, tied low in the source, leave both designs
equiv-final: $(EQUIV_FINAL_NETLIST) $(KIT_VIEWS)
	@mkdir -p $(EQUIV_REAL)/final
	$(EQUIV_REFERENCE) --remove-port scan_out --findings $(EQUIV_REAL)/reference_scan.findings -o $(EQUIV_REAL)/reference_scan.v $(RTL) \
	  > $(EQUIV_REAL)/reference_scan.log 2>&1 || { tail -20 $(EQUIV_REAL)/reference_scan.log; exit 1; }
	$(EQUIV_JOB) --work $(EQUIV_REAL)/final --reference $(EQUIV_REAL)/reference_scan.v --netlist $(EQUIV_FINAL_NETLIST) \
	  --remove-port scan_out --constant scan_en=0 --constant test_mode=0
	$(call eqcheck_run,$(EQUIV_REAL)/final,$@)

# netlist of a layout database
$(EQUIV_DIR)/netlists/%.v: $(BUILD)/%.odb
	@mkdir -p $(dir $@)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(basename $@).tcl
	$(LAYOUT) $(basename $@).tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
