# Clip-snap revision as a metal-only ECO: the snap mapped to the spare kinds
# and bound to the base's spare pool, on the base's routed database

MECO_BUILD ?= build/meco
MECO_STAMPS := $(MECO_BUILD)/stamps
meco_sources = $(patsubst %,$(MECO_STAMPS)/%.sum,$(1))

$(MECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(MECO_STAMPS)/%.sum

.PHONY: eco-metal eco-metal-layout eco-metal-repeat eco-metal-scan-sim

# The cell revision's patch is made first, from the patched sources.
eco-metal:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-src
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(ECO_BUILD)/patch.tcl
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-metal-layout

eco-metal-layout: $(MECO_BUILD)/final.odb $(MECO_BUILD)/final.gds $(MECO_BUILD)/reports/final_summary.rpt

# The control and shadow units' patch mapped cell by cell (--by-unit maps
# each unit's patch anew), and the blur loop's snap from its gate netlist of
# spare kinds (eco/snap_spares.v, written by eco/snap_spares.py).
MECO_MAP_FLAGS ?= --loop-netlist eco/snap_spares.v --base-netlist $(FLOW_BUILD)/synth.v

$(MECO_BUILD)/patch.tcl: $(call meco_sources,eco/spare_map.py eco/snap_spares.v $(FLOW_BUILD)/synth.v $(ECO_BUILD)/patch.tcl meco.mk)
	mkdir -p $(@D)
	python3 eco/spare_map.py $(MECO_MAP_FLAGS) --liberty $(FLOW_SLOW_LIB) --report $(MECO_BUILD)/spare_map.rpt $(ECO_BUILD)/patch.tcl $@.new \
	  > $(MECO_BUILD)/spare_map.log 2>&1 || (cat $(MECO_BUILD)/spare_map.log; exit 1)
	mv $@.new $@

$(MECO_BUILD)/kit/%: $(FLOW_BUILD)/kit/%
	mkdir -p $(@D)
	cp $< $@

$(MECO_BUILD)/final.odb: $(call meco_sources,flow/eco_metal.tcl flow/eco_common.tcl flow/common.tcl $(FLOW_SDC) $(ECO_BASE_DB)) \
  $(MECO_BUILD)/patch.tcl $(MECO_BUILD)/kit/$(FLOW_SRAM).lib
	FLOW_BUILD=$(MECO_BUILD) FLOW_THREADS=$(ECO_THREADS) ECO_BASE_DB=$(ECO_BASE_DB) ECO_PATCH=$(MECO_BUILD)/patch.tcl \
	  $(BACKEND_TIME) $(OPENROAD) flow/eco_metal.tcl > $(MECO_BUILD)/eco.log 2>&1 || (tail -30 $(MECO_BUILD)/eco.log; exit 1)

$(MECO_BUILD)/final.def $(MECO_BUILD)/final.slow.spef $(MECO_BUILD)/final.fast.spef: $(MECO_BUILD)/final.odb
	test -s $@

$(MECO_BUILD)/reports/final_summary.rpt: $(call meco_sources,flow/final_report.tcl $(FLOW_SDC)) $(MECO_BUILD)/final.slow.spef \
  $(MECO_BUILD)/final.fast.spef
	FLOW_BUILD=$(MECO_BUILD) REPORT_MODE=shift $(BACKEND_TIME) $(OPENROAD) flow/final_report.tcl > $(MECO_BUILD)/final.report.shift.log 2>&1 \
	  || (tail -20 $(MECO_BUILD)/final.report.shift.log; exit 1)
	FLOW_BUILD=$(MECO_BUILD) REPORT_MODE=func $(BACKEND_TIME) $(OPENROAD) flow/final_report.tcl > $(MECO_BUILD)/final.report.log 2>&1 \
	  || (tail -20 $(MECO_BUILD)/final.report.log; exit 1)

$(MECO_BUILD)/final.gds: $(call meco_sources,flow/stream.py) $(MECO_BUILD)/final.def $(MECO_BUILD)/kit/$(FLOW_SRAM).lef
	$(BACKEND_TIME) klayout -zz -r flow/stream.py \
	  -rd technology=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd lefs="$(abspath $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(MECO_BUILD)/kit/$(FLOW_SRAM).lef)" \
	  -rd gds="$(FLOW_CELL_GDS) $(FLOW_SRAM_GDS)" \
	  -rd design=$(MECO_BUILD)/final.def -rd top=$(FLOW_TOP) -rd output=$@ \
	  > $(MECO_BUILD)/final.stream.log 2>&1 || (tail -20 $(MECO_BUILD)/final.stream.log; exit 1)

# A second stage on the same base, in a folder of its own, must give the
# same revision, byte for byte.
MECO_REPEAT := build/meco-repeat

eco-metal-repeat:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-metal MECO_BUILD=$(MECO_REPEAT)
	cmp $(MECO_BUILD)/final.def $(MECO_REPEAT)/final.def
	diff <(grep -v '^stage time' $(MECO_BUILD)/reports/eco_summary.rpt) <(grep -v '^stage time' $(MECO_REPEAT)/reports/eco_summary.rpt)
	@echo "ECO METAL REPEAT PASS: $(MECO_REPEAT) equals $(MECO_BUILD)"

# scan shift through every chain, with the bound flops where the stage put them
MECO_SCAN_BUILD := $(MECO_BUILD)/scan

$(MECO_SCAN_BUILD)/kmr_scan.v: tests/scan/write_netlist.tcl $(MECO_BUILD)/final.odb
	mkdir -p $(@D)
	FLOW_BUILD=$(MECO_BUILD) SCAN_BUILD=$(MECO_SCAN_BUILD) SCAN_STAGE=final $(OPENROAD) $< > $(MECO_SCAN_BUILD)/write_netlist.log 2>&1 \
	  || (tail -20 $(MECO_SCAN_BUILD)/write_netlist.log; exit 1)

$(MECO_SCAN_BUILD)/kmr_scan.vvp: $(MECO_SCAN_BUILD)/kmr_scan.v tests/scan/kmr_scan_tb.sv tests/scan/sram_ports.v
	$(SCAN_ICARUS) -s kmr_scan_tb -o $@ tests/scan/kmr_scan_tb.sv $< tests/scan/sram_ports.v $(SCAN_CELL_MODELS)

eco-metal-scan-sim: $(MECO_SCAN_BUILD)/kmr_scan.vvp
	vvp -n $< $$(cat $(MECO_SCAN_BUILD)/chains.args) +half=0 | tee $(MECO_SCAN_BUILD)/shift_equal.log | tail -n 10
	grep -q '^SCAN PASS' $(MECO_SCAN_BUILD)/shift_equal.log
	vvp -n $< $$(cat $(MECO_SCAN_BUILD)/chains.args) +half=1 | tee $(MECO_SCAN_BUILD)/shift_half.log | tail -n 10
	grep -q '^SCAN PASS' $(MECO_SCAN_BUILD)/shift_half.log

# The loop's snap netlist: the generator must write the committed file again,
# and its proof against the revision's snap and clamp must pass on it and fail
# on a copy whose carry select for nsl has its inputs swapped.
SNAP_BUILD := build/snap

.PHONY: snap-check snap-check-bad snap-timing

snap-check:
	mkdir -p $(SNAP_BUILD)
	python3 eco/snap_spares.py --liberty $(FLOW_SLOW_LIB) $(SNAP_BUILD)/snap_spares.v
	cmp $(SNAP_BUILD)/snap_spares.v eco/snap_spares.v
	python3 eco/snap_spares.py --liberty $(FLOW_SLOW_LIB) --check eco/snap_spares.v

snap-check-bad:
	mkdir -p $(SNAP_BUILD)
	sed 's/sel_nsl_0 (.A0(nl1), .A1(nl0)/sel_nsl_0 (.A0(nl0), .A1(nl1)/' eco/snap_spares.v > $(SNAP_BUILD)/swapped.v
	! cmp -s $(SNAP_BUILD)/swapped.v eco/snap_spares.v
	! python3 eco/snap_spares.py --liberty $(FLOW_SLOW_LIB) --check $(SNAP_BUILD)/swapped.v

# the snap netlist timed alone against the base's arrival times
snap-timing:
	openroad -no_init -exit tests/eco/snap_timing.tcl | tee $(SNAP_BUILD)/snap_timing.rpt | tail -n 3

# The blur loop's chain after the final adder, cell by cell, in each of the
# three revisions (reports/loop_chain.rpt of each build folder).
.PHONY: loop-chain
loop-chain:
	for build in $(FLOW_BUILD) $(ECO_BUILD) $(MECO_BUILD); do \
	  FLOW_BUILD=$$build $(OPENROAD) flow/loop_chain.tcl > $$build/loop_chain.log 2>&1 || { tail -20 $$build/loop_chain.log; exit 1; }; \
	  cat $$build/reports/loop_chain.rpt; \
	done

# Register paths between clk and ctl_clk at ss and ff, and the skew between
# the two clock pins that keeps them met, in each of the three revisions
# (reports/clock_pins.rpt of each build folder).
.PHONY: clock-pins
clock-pins:
	for build in $(FLOW_BUILD) $(ECO_BUILD) $(MECO_BUILD); do \
	  FLOW_BUILD=$$build $(OPENROAD) flow/clock_pins.tcl > $$build/clock_pins.log 2>&1 || { tail -20 $$build/clock_pins.log; exit 1; }; \
	  echo "$$build"; cat $$build/reports/clock_pins.rpt; \
	done
