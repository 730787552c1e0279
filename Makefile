# Incahuasi-KMR block build

SHELL := /bin/bash
export TMPDIR := /tmp

include flow.mk
include scan.mk
-include backend.mk
include views.mk

SIGNOFF_OUT ?= build/signoff

.PHONY: ci signoff model-test cases proof function bench tb

# test command of every landing
ci: model-test proof function xcheck xcheck-bad flow-ci flow-check-bad

# the whole build to GDS, the sign-off run and the project's own checks
signoff: model-test proof xcheck xcheck-bad backend route-png scan-sim scan-sim-bad
	signoff run signoff/kmr.toml -j 12

model-test:
	python3 tests/model/test_model.py

cases:
	python3 tests/cases/gen_cases.py

proof:
	bash tests/proof/run_proof.sh
	bash tests/proof/run_gate_reset.sh

function:
	signoff run signoff/kmr.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

tb:
	bash tb/run.sh
