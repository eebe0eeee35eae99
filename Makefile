# ======================================================================
# Makefile    Build, test and sign-off entry points of Ischitella-LL
# ======================================================================

SHELL := /bin/bash
export ROOT := $(CURDIR)

.PHONY: all
all: check

include $(sort $(wildcard mk/*.mk))
