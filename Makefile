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
	@echo "make eco       release 1.2: the spare-cell ECO on the final database of release 1.1"
	@echo "make signoff   release 1.1 from a clean checkout to GDS, the ECO, then signoff run on both"
	@echo "make record    the sign-off runs again, writing their figures to runs/signoff.csv"

include $(sort $(wildcard mk/*.mk))
