# Clock tree, routing and GDS of the kmr block

# The tree starts from the scan-stitched database with the spare pool placed.
BACKEND_START ?= $(FLOW_BUILD)/spares.odb
ROUTE_THREADS ?= 8

FLOW_SRAM_GDS := $(FLOW_SRAM_VIEWS)/gds/$(FLOW_SRAM).gds
FLOW_CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds

export BACKEND_START

# wall time and peak memory at the end of each log
BACKEND_TIME := /usr/bin/time -f 'elapsed %e s, peak %M kB'

.PHONY: backend cts tree-report route_global route route_repair route-png backend-clean

backend: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/reports/final_summary.rpt
cts: $(FLOW_BUILD)/cts.odb
route_global: $(FLOW_BUILD)/route_global.odb
route: $(FLOW_BUILD)/route_detail.odb
route_repair: $(FLOW_BUILD)/route_repair.odb
route-png: $(FLOW_BUILD)/final.png

# The tree of levels planned for release 1.2. Release 1.1's tree is
# flow/cts.tcl, built with CTS_SCRIPT=flow/cts.tcl.
CTS_SCRIPT ?= flow/cts_levels.tcl

$(FLOW_BUILD)/cts.odb: $(call sources,$(CTS_SCRIPT) $(FLOW_SDC)) $(FLOW_COMMON) $(BACKEND_START)
	$(BACKEND_TIME) $(OPENROAD) $(CTS_SCRIPT) > $(FLOW_BUILD)/cts.log 2>&1 || (tail -20 $(FLOW_BUILD)/cts.log; exit 1)

# insertion, skew, tree cells and the worst paths of the built tree
tree-report: $(FLOW_BUILD)/cts.odb
	TREE_STAGE=cts $(OPENROAD) flow/tree_report.tcl > $(FLOW_BUILD)/tree_report.log 2>&1 || (tail -20 $(FLOW_BUILD)/tree_report.log; exit 1)

$(FLOW_BUILD)/route_global.odb: $(call sources,flow/route_global.tcl flow/repair_rules.tcl $(FLOW_SDC)) $(FLOW_COMMON) $(FLOW_BUILD)/cts.odb
	$(BACKEND_TIME) $(OPENROAD) flow/route_global.tcl > $(FLOW_BUILD)/route_global.log 2>&1 || (tail -20 $(FLOW_BUILD)/route_global.log; exit 1)

$(FLOW_BUILD)/route_detail.odb: export FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/route_detail.odb: $(call sources,flow/route_detail.tcl) $(FLOW_COMMON) $(FLOW_BUILD)/route_global.odb
	$(BACKEND_TIME) $(OPENROAD) flow/route_detail.tcl > $(FLOW_BUILD)/route_detail.log 2>&1 || (tail -20 $(FLOW_BUILD)/route_detail.log; exit 1)

# slew and capacitance on the extracted wires, then routing again
$(FLOW_BUILD)/route_repair.odb: export FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/route_repair.odb: $(call sources,flow/route_repair.tcl flow/repair_rules.tcl $(FLOW_SDC)) $(FLOW_COMMON) $(FLOW_BUILD)/route_detail.odb
	REPAIR_FROM=route_detail REPAIR_TO=route_repair $(BACKEND_TIME) $(OPENROAD) flow/route_repair.tcl > $(FLOW_BUILD)/route_repair.log 2>&1 || (tail -20 $(FLOW_BUILD)/route_repair.log; exit 1)

# a second round on what the first one rerouted
$(FLOW_BUILD)/route_fix.odb: export FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/route_fix.odb: $(call sources,flow/route_repair.tcl flow/repair_rules.tcl $(FLOW_SDC)) $(FLOW_COMMON) $(FLOW_BUILD)/route_repair.odb
	REPAIR_FROM=route_repair REPAIR_TO=route_fix $(BACKEND_TIME) $(OPENROAD) flow/route_repair.tcl > $(FLOW_BUILD)/route_fix.log 2>&1 || (tail -20 $(FLOW_BUILD)/route_fix.log; exit 1)

# a third round: run full-10 left 4 pins of one net over the slew limit
# after the second; a round with nothing to repair only copies its input
$(FLOW_BUILD)/route_clean.odb: export FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/route_clean.odb: $(call sources,flow/route_repair.tcl flow/repair_rules.tcl $(FLOW_SDC)) $(FLOW_COMMON) $(FLOW_BUILD)/route_fix.odb
	REPAIR_FROM=route_fix REPAIR_TO=route_clean $(BACKEND_TIME) $(OPENROAD) flow/route_repair.tcl > $(FLOW_BUILD)/route_clean.log 2>&1 || (tail -20 $(FLOW_BUILD)/route_clean.log; exit 1)

# final.odb and final.def, then the extracted parasitics at both corners
$(FLOW_BUILD)/final.odb: $(call sources,flow/finish.tcl) $(FLOW_COMMON) $(FLOW_BUILD)/route_clean.odb
	$(BACKEND_TIME) $(OPENROAD) flow/finish.tcl > $(FLOW_BUILD)/final.log 2>&1 || (tail -20 $(FLOW_BUILD)/final.log; exit 1)

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.slow.spef $(FLOW_BUILD)/final.fast.spef: $(FLOW_BUILD)/final.odb
	test -s $@

# timing at ss and ff on the extracted parasitics, one session for each mode
$(FLOW_BUILD)/reports/final_summary.rpt: $(call sources,flow/final_report.tcl $(FLOW_SDC)) $(FLOW_COMMON) $(FLOW_BUILD)/final.slow.spef $(FLOW_BUILD)/final.fast.spef
	REPORT_MODE=shift $(BACKEND_TIME) $(OPENROAD) flow/final_report.tcl > $(FLOW_BUILD)/final.report.shift.log 2>&1 || (tail -20 $(FLOW_BUILD)/final.report.shift.log; exit 1)
	REPORT_MODE=func $(BACKEND_TIME) $(OPENROAD) flow/final_report.tcl > $(FLOW_BUILD)/final.report.log 2>&1 || (tail -20 $(FLOW_BUILD)/final.report.log; exit 1)

$(FLOW_BUILD)/final.gds: $(call sources,flow/stream.py) $(FLOW_BUILD)/final.def $(FLOW_BUILD)/kit/$(FLOW_SRAM).lef
	$(BACKEND_TIME) klayout -zz -r flow/stream.py \
	  -rd technology=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd lefs="$(abspath $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(FLOW_BUILD)/kit/$(FLOW_SRAM).lef)" \
	  -rd gds="$(FLOW_CELL_GDS) $(FLOW_SRAM_GDS)" \
	  -rd design=$(FLOW_BUILD)/final.def -rd top=$(FLOW_TOP) -rd output=$@ \
	  > $(FLOW_BUILD)/final.stream.log 2>&1 || (tail -20 $(FLOW_BUILD)/final.stream.log; exit 1)

$(FLOW_BUILD)/final.png: $(call sources,flow/route_image.tcl) $(FLOW_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/route_image.tcl > $(FLOW_BUILD)/final.image.log 2>&1
	test -s $@

backend-clean:
	rm -f $(FLOW_BUILD)/cts.* $(FLOW_BUILD)/route_global.* $(FLOW_BUILD)/route_detail.* $(FLOW_BUILD)/route_repair.* $(FLOW_BUILD)/route_fix.* $(FLOW_BUILD)/route_clean.* $(FLOW_BUILD)/final.*
