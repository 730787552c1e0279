# Incahuasi-KMR block build

SHELL := /bin/bash
export TMPDIR := /tmp

include flow.mk
include scan.mk
-include backend.mk
include views.mk
include eco.mk
include meco.mk

SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=

.PHONY: ci signoff model-test cases proof function bench tb

# test command of every landing
ci: model-test proof function eco-ci eco-test xcheck xcheck-bad flow-ci flow-check-bad spare-check spare-check-bad snap-check snap-check-bad

# The three revisions to GDS, the sign-off runs of every level and the
# project's own checks. The base's sign-off starts first. The cell
# revision's patch is made next, since the metal-only stage maps it to
# spares; the two ECO stages, four threads each, then run side by side, each
# revision is judged as soon as its stage ends, and each level is judged
# even when another fails.
signoff: model-test proof xcheck xcheck-bad backend route-png scan-sim scan-sim-bad spare-check
	status=0; \
	rm -f build/eco.status build/meco.status; \
	signoff run signoff/kmr.toml -j 6 $(SIGNOFF_FLAGS) > build/kmr.signoff.log 2>&1 & kmr_pid=$$!; \
	{ $(MAKE) eco-src && $(MAKE) $(ECO_BUILD)/patch.tcl; } > build/eco.make.log 2>&1 || status=1; \
	( $(MAKE) eco-layout eco-scan-sim >> build/eco.make.log 2>&1 && \
	  signoff run signoff/kmr_eco.toml -j 6 $(ECO_SIGNOFF_FLAGS) $(SIGNOFF_FLAGS) > build/eco.signoff.log 2>&1; echo $$? > build/eco.status ) & \
	( $(MAKE) eco-metal-layout eco-metal-scan-sim > build/meco.make.log 2>&1 && \
	  signoff run signoff/kmr_meco.toml -j 6 $(MECO_SIGNOFF_FLAGS) $(SIGNOFF_FLAGS) > build/meco.signoff.log 2>&1; echo $$? > build/meco.status ) & \
	wait $$kmr_pid || status=1; \
	wait; \
	cat build/kmr.signoff.log build/eco.make.log build/eco.signoff.log build/meco.make.log build/meco.signoff.log; \
	test "$$(cat build/eco.status)" = 0 || status=1; \
	test "$$(cat build/meco.status)" = 0 || status=1; \
	exit $$status

model-test:
	python3 tests/model/test_model.py

cases:
	python3 tests/cases/gen_cases.py

proof: eco-proof
	bash tests/proof/run_proof.sh
	bash tests/proof/run_gate_reset.sh

function:
	signoff run signoff/kmr.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

tb:
	bash tb/run.sh

# Clip-snap revision: the base sources with eco/*.patch applied, in a copy.
# The base files stay as they are, so the base still rebuilds unchanged.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF_FLAGS ?= -D build=$(ECO_BUILD) -D base=$(FLOW_BUILD)
MECO_SIGNOFF_FLAGS ?= -D build=$(MECO_BUILD) -D eco=$(ECO_BUILD) -D base=$(FLOW_BUILD)

.PHONY: eco-src eco-model-test eco-ci eco-function eco-proof

eco-src:
	@test -n "$(ECO_PATCHES)" || { echo "no patches in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "$$patch does not apply to the base sources"; exit 1; }; \
	done
	python3 $(ECO_SRC)/tests/cases/gen_cases.py > $(ECO_BUILD)/cases.log
	python3 eco/design_json.py $(ECO_SRC) > $(ECO_BUILD)/kmr_eco.json
	@test -f $(ECO_BUILD)/frozen.toml || printf '# no ECO stage has run: nothing is excepted\n[frozen]\nexcept = []\n' > $(ECO_BUILD)/frozen.toml

eco-model-test: eco-src
	python3 $(ECO_SRC)/tests/model/test_model.py

# what CI runs for the revision
eco-ci: eco-model-test
	signoff run signoff/kmr_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco-ci $(ECO_SIGNOFF_FLAGS)

eco-function: eco-src
	signoff run signoff/kmr_eco.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco-function $(ECO_SIGNOFF_FLAGS)

eco-proof: eco-src
	PROOF_DIR=$(abspath $(ECO_BUILD))/proof bash $(ECO_SRC)/tests/proof/run_proof.sh
	PROOF_DIR=$(abspath $(ECO_BUILD))/proof bash $(ECO_SRC)/tests/proof/run_gate_reset.sh
