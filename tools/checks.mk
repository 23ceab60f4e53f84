# scan shift, four-state and idle-power checks; each writes into build/checks
CHECKS ?= build/checks
CHECK_BUILD := $(or $(BUILD),build/etrk)
CHECK_KIT := $(or $(KIT),build/kit)
CHECK_THREADS ?= 4
CHECK_SDC ?= constraints/etrk_func.sdc

# the latest layout database, its netlist, and the synthesized netlist; the checks
# take them as built and never start a layout stage, so the paths are absolute
CHECK_DB ?= $(abspath $(lastword $(wildcard $(CHECK_BUILD)/3_place.odb $(CHECK_BUILD)/4_cts.odb $(CHECK_BUILD)/5_route.odb $(CHECK_BUILD)/6_final.odb)))
CHECK_NETLIST ?= $(CHECKS)/netlist/etrk.v
CHECK_SYNTH ?= $(CHECK_BUILD)/synth/etrk.v
SCAN_CHAINS ?= $(CHECK_BUILD)/scan_chains.txt

CELL_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TYPICAL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_MODELS = $(sort $(wildcard tb/models/sky130_sram_*.v))
MACRO_LIBS = $(sort $(wildcard $(CHECK_KIT)/sky130_sram_*_TT_1p8V_25C.lib))

SIMULATE = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS)
KIT_CELLS = -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v
CHECK_LAYOUT = laypnr -exit

# one run of revision B's bench; scripts/eco.py fills in the fields from the design description
BENCH_SIMULATE = poppy sim --timescale {timescale} --threads $(CHECK_THREADS) {files} --top {top} --seed 1 {plusargs}

.PHONY: scan-sim xcheck idle-power checks checks-always

checks: scan-sim xcheck idle-power

checks-always:

# the database is copied beside its netlist, so that power is reported on the layout that was simulated
$(CHECK_NETLIST): $(CHECK_DB) scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	cp $(CHECK_DB) $(CHECKS)/netlist/layout.odb
	env DATABASE=$(CHECKS)/netlist/layout.odb NETLIST=$@ $(CHECK_LAYOUT) scripts/write_netlist.tcl > $(dir $@)/write.log 2>&1 \
	  || { tail $(dir $@)/write.log; exit 1; }

# Netlists run on cell models that synthesis writes from the typical Liberty:
# with the kit's primitives at zero delay a gated clock arrives a step late and
# its flops take new data. The clock gates, which it leaves out, and the
# physical cells are added.
$(CHECKS)/models/cells.v: $(TYPICAL_LIB) tb/models/sky130_fd_sc_hd__sdlclkp_4.v
	@mkdir -p $(dir $@)
	gatesyn models --lib $(TYPICAL_LIB) -o $@.cells > $(dir $@)/models.log 2>&1 || { cat $(dir $@)/models.log; exit 1; }
	{ cat $@.cells; \
	  for size in 1 2 4; do sed "s/sdlclkp_4/sdlclkp_$$size/" tb/models/sky130_fd_sc_hd__sdlclkp_4.v; done; \
	  for cell in tapvpwrvgnd_1 fill_1 fill_2 fill_4 fill_8; do echo "module sky130_fd_sc_hd__$$cell; endmodule"; done; } > $@
	rm $@.cells

# scan shift through every chain of the layout's netlist
scan-sim: $(CHECK_NETLIST) $(CHECKS)/models/cells.v scripts/scan_shift_tb.sv
	@mkdir -p $(CHECKS)/scan
	status=0; \
	python3 scripts/trace_scan.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --lengths $(CHECKS)/scan/lengths.hex \
	  --order $(CHECKS)/scan/order.txt > $(CHECKS)/scan/trace.log || status=1; \
	cat $(CHECKS)/scan/trace.log; \
	$(SIMULATE) $(CHECKS)/models/cells.v $(SRAM_MODELS) $(CHECK_NETLIST) scripts/scan_shift_tb.sv --top etrk_scan_tb --seed 1 \
	  +lengths=$(CHECKS)/scan/lengths.hex > $(CHECKS)/scan/sim.log 2>&1 || status=1; \
	grep -E '^(chain|[0-9]+ cycles|SCAN)' $(CHECKS)/scan/sim.log; \
	grep -q '^SCAN PASS' $(CHECKS)/scan/sim.log || status=1; \
	exit $$status

# four-state run from X: the RTL, the synthesized netlist and the layout's netlist
XCHECK_RUN ?= reset_tracker
XCHECK_RTL ?= tb/rtl.f
XCHECK_BENCH ?= tb/bench.f

xcheck: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)/xcheck
	status=0; \
	$(SIMULATE) -f $(XCHECK_RTL) -f tb/models.f -f $(XCHECK_BENCH) scripts/xcheck_tb.sv --top etrk_xcheck_tb --seed 1 \
	  +test=$(XCHECK_RUN) > $(CHECKS)/xcheck/rtl.log 2>&1 || status=1; \
	$(SIMULATE) $(KIT_CELLS) $(SRAM_MODELS) $(CHECK_SYNTH) -f $(XCHECK_BENCH) scripts/xcheck_tb.sv --top etrk_xcheck_tb --seed 1 \
	  +test=$(XCHECK_RUN) > $(CHECKS)/xcheck/synth.log 2>&1 || status=1; \
	$(SIMULATE) $(KIT_CELLS) $(SRAM_MODELS) $(CHECK_NETLIST) -f $(XCHECK_BENCH) scripts/xcheck_tb.sv --top etrk_xcheck_tb --seed 1 \
	  +test=$(XCHECK_RUN) > $(CHECKS)/xcheck/layout.log 2>&1 || status=1; \
	for view in rtl synth layout; do \
	  echo "$$view: $$(grep -E '^BENCH (PASS|FAIL)' $(CHECKS)/xcheck/$$view.log) $$(grep -E '^xcheck:' $(CHECKS)/xcheck/$$view.log)"; \
	  grep -m 5 -E 'is [01xz]* at a' $(CHECKS)/xcheck/$$view.log; \
	  grep -q '^XCHECK PASS' $(CHECKS)/xcheck/$$view.log || { echo "$$view: XCHECK FAIL"; status=1; }; \
	done; \
	exit $$status

# idle against sustained power from the workload's activity on the layout's netlist
IDLE_LIMIT_PCT ?= 15
IDLE_WINDOW_NS ?=
POWER = $(CHECKS)/power
POWER_RTL ?= tb/rtl.f
POWER_BENCH ?= tb/bench.f
POWER_RUN ?= workload

$(POWER)/timeline.log: $(wildcard rtl/*.sv tb/*.sv tests/cases/workload/*) scripts/power_timeline_tb.sv
	@mkdir -p $(dir $@)
	$(SIMULATE) -f $(POWER_RTL) -f tb/models.f -f $(POWER_BENCH) scripts/power_timeline_tb.sv --top etrk_timeline_tb --seed 1 \
	  +test=$(POWER_RUN) > $@ 2>&1 || { tail $@; exit 1; }

POWER_SIM = $(SIMULATE) $(CHECKS)/models/cells.v $(SRAM_MODELS) $(CHECK_NETLIST) -f $(POWER_BENCH) scripts/power_tb.sv \
  --top etrk_power_tb --seed 1 +test=$(POWER_RUN) +period_ns=9.765625

# the windows are chosen first, so that a window that is not idle stops the run at once
$(POWER)/windows.txt: $(POWER)/timeline.log checks-always
	python3 scripts/idle_power.py windows --timeline $(POWER)/timeline.log --output $@ \
	  $(if $(IDLE_WINDOW_NS),--idle-begin $(word 1,$(IDLE_WINDOW_NS)) --idle-end $(word 2,$(IDLE_WINDOW_NS)))

# each window's activity from a run that ends with it, counted from its start in ticks of 1 ps
idle-power: $(POWER)/windows.txt $(CHECK_NETLIST) $(CHECKS)/models/cells.v scripts/power_tb.sv
	rm -f $(POWER)/*.saif
	$(POWER_SIM) > $(POWER)/workload.log 2>&1 & \
	while read name begin end; do \
	  $(POWER_SIM) +end_ns=$$end --activity $(POWER)/$$name.saif --activity-from $$(printf '%.0f' $${begin}e3) \
	    > $(POWER)/$$name.run.log 2>&1 & \
	done < $(POWER)/windows.txt; wait
	grep -E '^(run|BENCH)' $(POWER)/workload.log
	for name in sustained idle; do \
	  grep -q '^activity recorded' $(POWER)/$$name.run.log || { tail $(POWER)/$$name.run.log; exit 1; }; \
	done
	for name in sustained idle; do \
	  env DATABASE=$(CHECKS)/netlist/layout.odb SDC_FILE=$(CHECK_SDC) MACRO_LIBS="$(MACRO_LIBS)" SCOPE=etrk_power_tb/bench/dut \
	    ACTIVITY=$(POWER)/$$name.saif REPORT=$(POWER)/$$name $(CHECK_LAYOUT) scripts/window_power.tcl > $(POWER)/$$name.log 2>&1 & \
	done; wait
	status=0; \
	python3 scripts/idle_power.py verdict --idle $(POWER)/idle.json --sustained $(POWER)/sustained.json \
	  --limit-pct $(IDLE_LIMIT_PCT) > $(POWER)/verdict.txt || status=1; \
	cat $(POWER)/verdict.txt; \
	exit $$status
