# Token search engine: build, flow and checks
SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all ci test model signoff clean-build
all: top-place

-include flow/bank.mk
-include flow/top.mk
-include model/model.mk
-include flow/signoff.mk
-include flow/handoff.mk

# Checks that CI runs on every landing
ci:
	bash scripts/ci.sh

test: ci
