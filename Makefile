# Cuyo-SCE build

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD ?= build

.PHONY: all model ci help

all: help

help:
	@echo "make model      protocol models (rumur)"
	@echo "make ci         checks run on every landing"

include flow/flow.mk
include murphi/model.mk
