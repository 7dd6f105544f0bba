export TMPDIR := /tmp

.PHONY: all model

all:

include flow/common.mk
include flow/detector.mk
include flow/top.mk
include flow/checks.mk
include flow/crosslevel.mk

model:
	$(MAKE) -C formal

.PHONY: ci
ci:
	scripts/ci.sh
