# Clip-snap revision: patched netlist, functional patch and the ECO on the base's routed database

ECO_BUILD ?= build/eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_THREADS ?= 4

# the base revision's build folder: routed database, netlist and scan chain list
ECO_BASE ?= $(FLOW_BUILD)
ECO_BASE_DB ?= $(ECO_BASE)/final.odb
ECO_BASE_NETLIST ?= $(ECO_BASE)/synth.v

ECO_LIBERTY := $(FLOW_KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(FLOW_SRAM_LIB)
ECO_RTL = $(if $(wildcard $(ECO_SRC)/design.json),$(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)))

# Content stamps of the revision's own, as in flow.mk.
ECO_STAMPS := $(ECO_BUILD)/stamps
eco_sources = $(patsubst %,$(ECO_STAMPS)/%.sum,$(1))

$(ECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(ECO_STAMPS)/%.sum

.PHONY: eco eco-dry eco-layout eco-test eco-repeat

# The patched sources are copied afresh each time, so the stages below run
# in a second make that sees them and reruns only what their content changed.
eco:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-src
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-layout

eco-dry:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-src
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(ECO_BUILD)/patch.tcl
	@cat $(ECO_BUILD)/patch.log

eco-layout: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/final_summary.rpt

# A second ECO stage on the same base, in a folder of its own, must give the
# same revision: the same DEF and the same stage summary.
ECO_REPEAT := build/eco-repeat

eco-repeat:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco ECO_BUILD=$(ECO_REPEAT)
	cmp $(ECO_BUILD)/final.def $(ECO_REPEAT)/final.def
	diff <(grep -v '^stage time' $(ECO_BUILD)/reports/eco_summary.rpt) <(grep -v '^stage time' $(ECO_REPEAT)/reports/eco_summary.rpt)
	@echo "ECO REPEAT PASS: $(ECO_REPEAT) equals $(ECO_BUILD)"

eco-test:
	python3 tests/eco/test_netlist_diff.py

# The snap comparisons and the clamp are mapped for delay, so that they arrive
# with the blur loop's final adder (the base maps that adder at the general target).
ECO_ABC_FAST := kmr_blur_snap:2500 kmr_blur_clamp:2500

# The snap is mapped without the cell kinds whose largest size misses the
# 0.5 ns transition limit at ss into 0.03 pF from a 0.3 ns input (three and
# four transistors in series), and against the load of the clamp's ten selects.
ECO_ABC_LOAD := kmr_blur_snap:0.03

$(ECO_BUILD)/weak_cells.txt: $(call eco_sources,eco/drive_cells.py)
	mkdir -p $(@D)
	python3 eco/drive_cells.py $(FLOW_SLOW_LIB) --slew 0.3 --load 0.03 --limit 0.5 \
	  --report $(ECO_BUILD)/drive_cells.rpt > $@.new
	test -s $@.new
	mv $@.new $@

$(ECO_BUILD)/synth.v: $(call eco_sources,eco.mk eco/synth.tcl flow/synth.tcl $(ECO_SRC)/design.json $(ECO_RTL)) \
  $(ECO_BUILD)/weak_cells.txt
	@test -n "$(ECO_RTL)" || { echo "no patched sources in $(ECO_SRC): run make eco-src"; exit 1; }
	mkdir -p $(@D)
	FLOW_BUILD=$(ECO_BUILD) FLOW_RTL="$(ECO_RTL)" FLOW_ABC_FAST="$(ECO_ABC_FAST)" ECO_ABC_LOAD="$(ECO_ABC_LOAD)" \
	  ECO_WEAK_CELLS=$(ECO_BUILD)/weak_cells.txt TMPDIR=/tmp yosys -c eco/synth.tcl > $(ECO_BUILD)/synth.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/synth.log; exit 1)

$(ECO_BUILD)/patch.tcl: $(call eco_sources,eco/netlist_diff.py $(ECO_BASE_NETLIST)) $(ECO_BUILD)/synth.v
	python3 eco/netlist_diff.py $(addprefix --liberty ,$(ECO_LIBERTY)) $(ECO_BASE_NETLIST) $(ECO_BUILD)/synth.v $@ \
	  > $(ECO_BUILD)/patch.log 2>&1 || (cat $(ECO_BUILD)/patch.log; rm -f $@; exit 1)

# the base's run-time copies of the SRAM views
$(ECO_BUILD)/kit/%: $(FLOW_BUILD)/kit/%
	mkdir -p $(@D)
	cp $< $@

# final.odb and final.def, then the extracted parasitics at both corners
$(ECO_BUILD)/final.odb: $(call eco_sources,flow/eco.tcl flow/eco_common.tcl flow/common.tcl $(FLOW_SDC)) $(ECO_BUILD)/patch.tcl $(ECO_BASE_DB) \
  $(ECO_BUILD)/kit/$(FLOW_SRAM).lib
	FLOW_BUILD=$(ECO_BUILD) FLOW_THREADS=$(ECO_THREADS) ECO_BASE_DB=$(ECO_BASE_DB) ECO_PATCH=$(ECO_BUILD)/patch.tcl \
	  $(BACKEND_TIME) $(OPENROAD) flow/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 || (tail -30 $(ECO_BUILD)/eco.log; exit 1)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.slow.spef $(ECO_BUILD)/final.fast.spef: $(ECO_BUILD)/final.odb
	test -s $@

$(ECO_BUILD)/reports/final_summary.rpt: $(call eco_sources,flow/final_report.tcl $(FLOW_SDC)) $(ECO_BUILD)/final.slow.spef \
  $(ECO_BUILD)/final.fast.spef
	FLOW_BUILD=$(ECO_BUILD) REPORT_MODE=shift $(BACKEND_TIME) $(OPENROAD) flow/final_report.tcl > $(ECO_BUILD)/final.report.shift.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/final.report.shift.log; exit 1)
	FLOW_BUILD=$(ECO_BUILD) REPORT_MODE=func $(BACKEND_TIME) $(OPENROAD) flow/final_report.tcl > $(ECO_BUILD)/final.report.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/final.report.log; exit 1)

$(ECO_BUILD)/final.gds: $(call eco_sources,flow/stream.py) $(ECO_BUILD)/final.def $(ECO_BUILD)/kit/$(FLOW_SRAM).lef
	$(BACKEND_TIME) klayout -zz -r flow/stream.py \
	  -rd technology=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd lefs="$(abspath $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(ECO_BUILD)/kit/$(FLOW_SRAM).lef)" \
	  -rd gds="$(FLOW_CELL_GDS) $(FLOW_SRAM_GDS)" \
	  -rd design=$(ECO_BUILD)/final.def -rd top=$(FLOW_TOP) -rd output=$@ \
	  > $(ECO_BUILD)/final.stream.log 2>&1 || (tail -20 $(ECO_BUILD)/final.stream.log; exit 1)

# Scan shift through every chain of the revision's routed netlist, with the
# new flops in the chains where the ECO stitched them.
ECO_SCAN_BUILD := $(ECO_BUILD)/scan

.PHONY: eco-scan-sim

$(ECO_SCAN_BUILD)/kmr_scan.v: tests/scan/write_netlist.tcl $(ECO_BUILD)/final.odb
	mkdir -p $(@D)
	FLOW_BUILD=$(ECO_BUILD) SCAN_BUILD=$(ECO_SCAN_BUILD) SCAN_STAGE=final $(OPENROAD) $< > $(ECO_SCAN_BUILD)/write_netlist.log 2>&1 \
	  || (tail -20 $(ECO_SCAN_BUILD)/write_netlist.log; exit 1)

$(ECO_SCAN_BUILD)/kmr_scan.vvp: $(ECO_SCAN_BUILD)/kmr_scan.v tests/scan/kmr_scan_tb.sv tests/scan/sram_ports.v
	$(SCAN_ICARUS) -s kmr_scan_tb -o $@ tests/scan/kmr_scan_tb.sv $< tests/scan/sram_ports.v $(SCAN_CELL_MODELS)

eco-scan-sim: $(ECO_SCAN_BUILD)/kmr_scan.vvp
	vvp -n $< $$(cat $(ECO_SCAN_BUILD)/chains.args) +half=0 | tee $(ECO_SCAN_BUILD)/shift_equal.log | tail -n 10
	grep -q '^SCAN PASS' $(ECO_SCAN_BUILD)/shift_equal.log
	vvp -n $< $$(cat $(ECO_SCAN_BUILD)/chains.args) +half=1 | tee $(ECO_SCAN_BUILD)/shift_half.log | tail -n 10
	grep -q '^SCAN PASS' $(ECO_SCAN_BUILD)/shift_half.log
