# Trestle-DDS build: every stage from RTL to the hand-off views
.DEFAULT_GOAL := help

SHELL := /bin/bash
BUILD := build
THREADS ?= 8

-include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: $(sort $(HELP_TARGETS))"
