# Own sign-off checks, included by the top Makefile

SIGNOFF_OWN_ODB ?= build/flow/results/ihp-sg13g2/hornshark_fca/base/6_final.odb

.PHONY: signoff-own signoff-own-fault

signoff-own:
	CHECK_SPEF_DIR=$(BUILD)/signoff/full/parasitics \
	  bash scripts/signoff_own.sh --odb $(SIGNOFF_OWN_ODB) --out build/checks/signoff_own

# The fault test plants its faults in copies of the placed database.
signoff-own-fault:
	bash tests/signoff_own_fault.sh
