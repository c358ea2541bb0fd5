# Sutlej-HBU

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

include $(wildcard mk/*.mk)

.PHONY: help
help:
	@echo "make test      bench, design and lock checks as CI runs them"
	@echo "make model     protocol model checks (rumur)"
	@echo "make place     synthesis through detailed placement"
	@echo "make signoff   full build to GDS and sign-off"
