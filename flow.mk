# Synthesis, floorplan and placement of the kmr block

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 4

FLOW_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := $(wildcard constraints/*.sdc)

FLOW_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
FLOW_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
FLOW_SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# at_mean_arrival comes from the SDC procedures that lie beside the sign-off command
FLOW_SDC_HELPER := $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

FLOW_SLOW_LIB := $(FLOW_KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
FLOW_SRAM_LIB := $(FLOW_SRAM_VIEWS)/lib/$(FLOW_SRAM)_TT_1p8V_25C.lib

# ABC's delay target in ps, for logic alone
FLOW_ABC_DELAY_PS ?= 6000

export FLOW_BUILD FLOW_THREADS FLOW_TOP FLOW_RTL FLOW_SLOW_LIB FLOW_SRAM_LIB FLOW_SDC_HELPER FLOW_ABC_DELAY_PS

OPENROAD := openroad -no_init -exit

# Content stamps: a stage reruns when the content of one of its sources
# changes, not its date, so that a fresh checkout reuses the build folder.
FLOW_STAMPS := $(FLOW_BUILD)/stamps
sources = $(patsubst %,$(FLOW_STAMPS)/%.sum,$(1))

$(FLOW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# stamps are kept between runs
.PRECIOUS: $(FLOW_STAMPS)/%.sum

FLOW_COMMON := $(call sources,flow/common.tcl) $(FLOW_BUILD)/kit/$(FLOW_SRAM).lib

.PHONY: synth floorplan global_place place flow-reports flow-check flow-check-bad spare-check spare-check-bad flow-ci flow-early flow-clean

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/pdn.odb
global_place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/detail_place.odb flow-reports
flow-reports: $(FLOW_BUILD)/reports/summary.rpt $(FLOW_BUILD)/reports/place.png

# Run-time copies of the SRAM views: the Liberty without its 0.04 ns input
# slew limit, and the LEF with a gate area on each input for antenna repair.
$(FLOW_BUILD)/kit/$(FLOW_SRAM).lib: $(FLOW_SRAM_LIB)
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(FLOW_BUILD)/kit/$(FLOW_SRAM).lef: $(FLOW_SRAM_VIEWS)/lef/$(FLOW_SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(FLOW_BUILD)/synth.v: $(call sources,flow/synth.tcl design.json $(FLOW_RTL))
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -c flow/synth.tcl > $(FLOW_BUILD)/synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/synth.log; exit 1)

# stages, each from the checkpoint before it
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/kit/$(FLOW_SRAM).lef
$(FLOW_BUILD)/macros.odb: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/pins.odb: $(FLOW_BUILD)/macros.odb
$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pins.odb
$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/pdn.odb $(call sources,$(FLOW_SDC))
$(FLOW_BUILD)/repair.odb: $(FLOW_BUILD)/global_place.odb $(call sources,$(FLOW_SDC))
$(FLOW_BUILD)/detail_place.odb: $(FLOW_BUILD)/repair.odb
$(FLOW_BUILD)/spares.odb: $(FLOW_BUILD)/scan.odb

$(FLOW_BUILD)/%.odb: $(FLOW_STAMPS)/flow/%.tcl.sum $(FLOW_COMMON)
	$(OPENROAD) flow/$*.tcl > $(FLOW_BUILD)/$*.log 2>&1 || (tail -20 $(FLOW_BUILD)/$*.log; exit 1)

$(FLOW_BUILD)/reports/summary.rpt: $(call sources,flow/report.tcl $(FLOW_SDC)) $(FLOW_COMMON) $(FLOW_BUILD)/detail_place.odb
	$(OPENROAD) flow/report.tcl > $(FLOW_BUILD)/report.log 2>&1 || (tail -20 $(FLOW_BUILD)/report.log; exit 1)

$(FLOW_BUILD)/reports/place.png: $(call sources,flow/image.tcl) $(FLOW_BUILD)/detail_place.odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1
	test -s $@

# floorplan and scan targets on a placed database
FLOW_CHECKED ?= $(FLOW_BUILD)/global_place.odb

flow-check: $(FLOW_CHECKED)
	FLOW_DB=$(FLOW_CHECKED) $(OPENROAD) tests/flow/check_floorplan.tcl

# The check must fail on a copy with the guide column's south macro upright.
flow-check-bad: $(FLOW_BUILD)/pdn.odb
	$(OPENROAD) tests/flow/flip_macro.tcl
	! FLOW_DB=$(FLOW_BUILD)/flipped.odb $(OPENROAD) tests/flow/check_floorplan.tcl

# The placed spare pool against the plan, and a copy with two spares taken
# out, which the check must fail.
spare-check: $(FLOW_BUILD)/spares.odb
	FLOW_DB=$< $(OPENROAD) tests/flow/check_spares.tcl

spare-check-bad: $(FLOW_BUILD)/spares.odb
	$(OPENROAD) tests/flow/drop_spares.tcl > $(FLOW_BUILD)/spares_dropped.log 2>&1 || (tail -20 $(FLOW_BUILD)/spares_dropped.log; exit 1)
	! FLOW_DB=$(FLOW_BUILD)/spares_dropped.odb $(OPENROAD) tests/flow/check_spares.tcl

flow-early: $(FLOW_BUILD)/global_place.odb
	signoff run signoff/kmr.toml --early $(FLOW_BUILD)/global_place.odb

flow-ci: flow-check flow-early

flow-clean:
	rm -rf $(FLOW_BUILD)
