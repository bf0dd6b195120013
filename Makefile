# Huaraz-SFU build

SHELL := /bin/bash
export TMPDIR ?= /tmp
BUILD ?= build
THREADS ?= 4

.PHONY: all test
all: test

include model/model.mk
include tb/bench.mk
include flow/flow.mk
