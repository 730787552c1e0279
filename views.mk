# Hand-off views of the kmr block, for each revision, from its routed database

VIEWS_OUT ?= build/views
VIEWS_REVISIONS ?= kmr kmr_eco kmr_meco

# Each revision's final database, with its GDS beside it. The databases are
# inputs here: make backend builds the base one.
VIEWS_DB_kmr ?= $(FLOW_BUILD)/final.odb
VIEWS_DB_kmr_eco ?= build/eco/final.odb
VIEWS_DB_kmr_meco ?= build/meco/final.odb

VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES := func shift

# extraction rules by corner, as sign-off takes them
VIEWS_RCX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEWS_RULES_ss_100C_1v60 := $(VIEWS_RCX).max.calibre
VIEWS_RULES_tt_025C_1v80 := $(VIEWS_RCX).nom.calibre
VIEWS_RULES_ff_n40C_1v95 := $(VIEWS_RCX).min.calibre

export VIEWS_CORNERS

# The views keep their own content stamps, since a revision's database may
# lie in another build folder.
VIEWS_STAMPS := $(VIEWS_OUT)/stamps
views_sources = $(patsubst %,$(VIEWS_STAMPS)/%.sum,$(1))

$(VIEWS_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(VIEWS_STAMPS)/%.sum

VIEWS_KIT := $(call views_sources,$(FLOW_BUILD)/kit/$(FLOW_SRAM).lib)
VIEWS_SDC := $(call views_sources,$(FLOW_SDC) $(FLOW_SDC_HELPER))

define views_readme
Hand-off views of $(FLOW_TOP), revision $(1)

The views were written from the routed database $(VIEWS_DB_$(1)) and the GDS beside it.

| File | Contents |
|---|---|
| $(FLOW_TOP).gds | layout |
| $(FLOW_TOP).lef | abstract, with every used layer blocked over the block and VDD and VSS on met5 at the strap ends of the west and east edges |
| $(FLOW_TOP).v | netlist without fill and tap cells |
| $(FLOW_TOP).pg.v | netlist with supply pins and every cell, for LVS |
| $(FLOW_TOP).CORNER.lib | timing model at each corner, func mode |
| $(FLOW_TOP).shift.CORNER.lib | timing model at each corner, shift mode |
| $(FLOW_TOP).CORNER.spef | parasitics at each corner |
| $(FLOW_TOP).MODE.sdc | constraints of the func and shift modes |

The corners are those of the cell library: ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

Parasitics are extracted by OpenRCX with the PDK's rules, at maximum RC for ss, nominal for tt and minimum for ff, as sign-off extracts them.

Each timing model was written in its mode, in a session that loaded only its own corner's cells and parasitics. No port has a driving cell, so the arcs start at the block's ports and the chip adds its own drivers, clock and data. write_timing_model leaves out the on-chip variation derates of the constraints, so the chip's own derates apply.

In func mode the models have no arcs on scan_in, scan_en and test_mode, which the mode holds or leaves unsampled, nor on the AXI4-Lite bits that the register map never uses. The shift models time the scan ports with both clocks at 40 ns, as the shift mode sets them, so that the chip can time its scan paths to and from the block.

SRAM timing is an estimate. The SRAM has a typical-only Liberty, which is used at every corner, so the SRAM's own delays in the ss and ff models are typical figures.

The SDC files hold the project's constraints as read in each mode. Port budgets refer to the register nearest the mean clock arrival at ss and ff.
endef

# Every view is read by the tool that takes it, and each read prints a line.
# A session that fails without a line names its log.
define views_check
@mkdir -p $(VIEWS_OUT)/logs/$(1)
@echo "revision $(1) in $(VIEWS_OUT)/$(1)"
@status=0; \
logs=$(VIEWS_OUT)/logs/$(1); \
export VIEWS_DIR=$(VIEWS_OUT)/$(1); \
klayout -zz -rd folder=$(VIEWS_OUT)/$(1) -rd name=$(FLOW_TOP).gds -rd top=$(FLOW_TOP) -r flow/views/gds.py \
  > $$logs/readback.gds.log 2>&1 || status=1; \
grep '^view ' $$logs/readback.gds.log || echo "readback of the GDS failed, see $$logs/readback.gds.log"; \
for check in abstract netlist power $(VIEWS_MODES:%=sdc.%); do \
  log=$$logs/readback.$$check.log; \
  VIEWS_CHECK=$${check%.*} VIEWS_MODE=$${check#sdc.} $(OPENROAD) flow/views/readback.tcl > $$log 2>&1 || status=1; \
  grep '^view ' $$log || echo "readback $$check failed, see $$log"; \
done; \
for mode in $(VIEWS_MODES); do \
  log=$$logs/readback.liberty.$$mode.log; \
  VIEWS_MODE=$$mode sta -no_init -exit flow/views/readback_liberty.tcl > $$log 2>&1 || status=1; \
  grep '^view ' $$log || echo "readback of the $$mode Liberty files failed, see $$log"; \
done; \
exit $$status
endef

define views_revision
VIEWS_FILES_$(1) := $(addprefix $(VIEWS_OUT)/$(1)/,README $(addprefix $(FLOW_TOP),.gds .lef .v .pg.v \
  $(VIEWS_CORNERS:%=.%.spef) $(VIEWS_CORNERS:%=.%.lib) $(VIEWS_CORNERS:%=.shift.%.lib) $(VIEWS_MODES:%=.%.sdc)))

VIEWS_STAMP_$(1) := $(call views_sources,$(VIEWS_DB_$(1)))
VIEWS_RUN_$(1) := VIEWS_DB=$(VIEWS_DB_$(1)) VIEWS_DIR=$(VIEWS_OUT)/$(1)
VIEWS_LOGS_$(1) := $(VIEWS_OUT)/logs/$(1)

$(VIEWS_OUT)/$(1)/README: export VIEWS_README = $$(call views_readme,$(1))
$(VIEWS_OUT)/$(1)/README: $(call views_sources,views.mk)
	mkdir -p $$(@D)
	printenv VIEWS_README > $$@

$(VIEWS_OUT)/$(1)/$(FLOW_TOP).gds: $(call views_sources,$(VIEWS_DB_$(1):.odb=.gds))
	mkdir -p $$(@D)
	cp $(VIEWS_DB_$(1):.odb=.gds) $$@

$(VIEWS_OUT)/$(1)/$(FLOW_TOP).lef: $(call views_sources,flow/views/abstract.tcl) $$(VIEWS_STAMP_$(1))
	mkdir -p $$(@D) $$(VIEWS_LOGS_$(1))
	$$(VIEWS_RUN_$(1)) $(OPENROAD) flow/views/abstract.tcl > $$(VIEWS_LOGS_$(1))/abstract.log 2>&1 || (tail -20 $$(VIEWS_LOGS_$(1))/abstract.log; exit 1)

$(VIEWS_OUT)/$(1)/$(FLOW_TOP).v $(VIEWS_OUT)/$(1)/$(FLOW_TOP).pg.v &: $(call views_sources,flow/views/netlist.tcl) $$(VIEWS_STAMP_$(1))
	mkdir -p $$(@D) $$(VIEWS_LOGS_$(1))
	$$(VIEWS_RUN_$(1)) $(OPENROAD) flow/views/netlist.tcl > $$(VIEWS_LOGS_$(1))/netlist.log 2>&1 || (tail -20 $$(VIEWS_LOGS_$(1))/netlist.log; exit 1)

$(VIEWS_OUT)/$(1)/$(FLOW_TOP).%.spef: $(call views_sources,flow/views/spef.tcl $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_RULES_$(corner)))) $$(VIEWS_STAMP_$(1))
	mkdir -p $$(@D) $$(VIEWS_LOGS_$(1))
	$$(VIEWS_RUN_$(1)) VIEWS_CORNER=$$* VIEWS_RULES=$$(VIEWS_RULES_$$*) $(OPENROAD) flow/views/spef.tcl > $$(VIEWS_LOGS_$(1))/spef.$$*.log 2>&1 || (tail -20 $$(VIEWS_LOGS_$(1))/spef.$$*.log; exit 1)

$(VIEWS_OUT)/$(1)/$(FLOW_TOP).%.lib: $(VIEWS_OUT)/$(1)/$(FLOW_TOP).%.spef $(call views_sources,flow/views/liberty.tcl) $(VIEWS_SDC) $(VIEWS_KIT) $$(VIEWS_STAMP_$(1))
	$$(VIEWS_RUN_$(1)) VIEWS_CORNER=$$* VIEWS_MODE=func $(OPENROAD) flow/views/liberty.tcl > $$(VIEWS_LOGS_$(1))/liberty.$$*.log 2>&1 || (tail -20 $$(VIEWS_LOGS_$(1))/liberty.$$*.log; exit 1)

$(VIEWS_OUT)/$(1)/$(FLOW_TOP).shift.%.lib: $(VIEWS_OUT)/$(1)/$(FLOW_TOP).%.spef $(call views_sources,flow/views/liberty.tcl) $(VIEWS_SDC) $(VIEWS_KIT) $$(VIEWS_STAMP_$(1))
	$$(VIEWS_RUN_$(1)) VIEWS_CORNER=$$* VIEWS_MODE=shift $(OPENROAD) flow/views/liberty.tcl > $$(VIEWS_LOGS_$(1))/liberty.shift.$$*.log 2>&1 || (tail -20 $$(VIEWS_LOGS_$(1))/liberty.shift.$$*.log; exit 1)

$(VIEWS_OUT)/$(1)/$(FLOW_TOP).%.sdc: $(VIEWS_OUT)/$(1)/$(FLOW_TOP).ss_100C_1v60.spef $(VIEWS_OUT)/$(1)/$(FLOW_TOP).ff_n40C_1v95.spef \
  $(call views_sources,flow/views/sdc.tcl flow/common.tcl) $(VIEWS_SDC) $(VIEWS_KIT) $$(VIEWS_STAMP_$(1))
	$$(VIEWS_RUN_$(1)) VIEWS_MODE=$$* $(OPENROAD) flow/views/sdc.tcl > $$(VIEWS_LOGS_$(1))/sdc.$$*.log 2>&1 || (tail -20 $$(VIEWS_LOGS_$(1))/sdc.$$*.log; exit 1)

views-$(1): $$(VIEWS_FILES_$(1))
	$$(call views_check,$(1))

views-check-$(1):
	$$(call views_check,$(1))

.PHONY: views-$(1) views-check-$(1)
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_revision,$(revision))))

.PHONY: views views-check

views: $(VIEWS_REVISIONS:%=views-%)

views-check: $(VIEWS_REVISIONS:%=views-check-%)
