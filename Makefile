# spearmint-fpi build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all help
all: signoff

help:
	@echo "make model      Murphi models of the protocol and the slice pipeline"
	@echo "make sim        testbench runs on the RTL (Verilator)"
	@echo "make test       the checks that CI runs"
	@echo "make slice      fpi_slice through the flow"
	@echo "make top        fpi_top through the flow"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off and the hand-off views"
	@echo "make views      the hand-off views of both levels, from the signed-off layouts"

include $(wildcard mk/*.mk)
