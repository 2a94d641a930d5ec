.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include model/Makefile.inc

# early sign-off of the placed design
.PHONY: early
early: ci-flow
	signoff run signoff/girvan_zc.toml --early build/flow/girvan_zc.placed.def
