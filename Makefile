# Malaga-DJE

include model/murphi/model.mk

.PHONY: help
help:
	@echo "make ci       checks that CI runs on every landing"
	@echo "make model    Murphi protocol models (needs the Debian package rumur)"
