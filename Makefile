# Muskingum-MCS build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all bench lint synth place flow signoff-early signoff clean help

all: flow

help:
	@echo "make bench          testbench runs on the RTL"
	@echo "make synth          synthesis of the tile and the top"
	@echo "make place          floorplan and placement of the tile and the top"
	@echo "make signoff-early  sign-off's early checks on both levels"
	@echo "make signoff        every level to GDS, then sign-off"

# Tool commands and their rules
include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk

clean:
	rm -rf $(BUILD)/*
