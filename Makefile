# Malaga-DJE

.PHONY: help
help:
	@echo "make ci       checks that CI runs on every landing"
	@echo "make model    Murphi protocol models (needs the Debian package rumur)"
	@echo "make test     the testbench on the RTL under signoff"
	@echo "make slice-place, make top-place   the flow through placement"
	@echo "make signoff  every level to GDS, sign-off, the project's own checks and the hand-off views"
	@echo "make signoff-selftest   the stage runner of make signoff on a small project of its own"
	@echo "make handoff  the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) from the last sign-off runs"

include model/murphi/model.mk
include scripts/checks.mk
include scripts/flat.mk
include flow/handoff.mk
include eco/eco.mk

.PHONY: ci test slice-place top-place signoff signoff-selftest
ci:
	bash scripts/ci.sh

test:
	signoff run signoff/malaga_dje.toml --only lock,design,bench

slice-place:
	$(MAKE) -f flow/flow.mk slice-place

top-place:
	$(MAKE) -f flow/top.mk top-abstract top-place

signoff:
	bash scripts/signoff.sh

signoff-selftest:
	bash scripts/stage_selftest.sh
