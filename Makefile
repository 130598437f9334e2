# llc_tag: RTL to GDS and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

BLOCK  := llc_tag
CONFIG := signoff/$(BLOCK).toml

.PHONY: all help
all: place

help:
	@echo "make test      bench, mutants and the placement checks, as CI runs them"
	@echo "make model     Murphi models of the protocol and the set pipeline"
	@echo "make synth | floorplan | place | cts | route | final"
	@echo "make signoff   the flow from a clean checkout to GDS, then signoff run and the own checks"
	@echo "make record    signoff run again, writing its figures to runs/signoff.csv"

include $(sort $(wildcard mk/*.mk))
