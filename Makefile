# Tigress-STE build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
LANES ?= 4

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: all test bench
all: bench

# Run the testbench under the sign-off command
bench:
	signoff run signoff/tigress_ste.toml --only lock,design,bench --out $(BUILD)/signoff-bench
