# hornshark-fca build and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

CONFIG := signoff/hornshark_fca.toml
BUILD := build

.PHONY: all lock bench mutants coverage ci signoff clean

all: bench

lock:
	signoff lock

# testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# the checks that run at every landing
ci:
	bash scripts/ci_checks.sh

include model/models.mk
include flow/flow.mk
include scripts/signoff_own.mk

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow $(BUILD)/model $(BUILD)/ci
